# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, over twice the resistance of M5, which the trunks take.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers, so their clock
# pins leave their nets here and join the register tree once it is built. Each is kept with the pin that drove
# it, because the tree builder may replace the net.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || ![sta::is_clock $pin]} continue
        set source ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set source [list [[$other getInst] getName] [[$other getMTerm] getName]] }
        }
        if {$source eq ""} {
            set source [list "" [[lindex [$net getBTerms] 0] getName]]
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] {*}$source]
        $iterm disconnect
    }
}
utl::info FLW 940 "Macro clock pins taken off their nets: [llength $::macro_clock_pins]."
