# NEW NETLIST
# laypnr's update_netlist pairs registers, macros and ports by name, proves which nets of the two netlists are
# equal and brings in only the gates whose function is new. It removes the wires of every net that it changes
# and leaves the new cells near their neighbours, not yet on legal sites.
set changed_nets [update_netlist $::env(ECO_TARGET)]
utl::info FLW 961 "The routed design took on [file tail $::env(ECO_TARGET)]: $changed_nets nets have other pins."
