source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CASE_INPUT)
set ::clock_tree_built 1
source $::env(HSCE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# One edge-map bank in the north row. Its clock buffer is moved 150 um south, so that the pin is clocked
# late, or its clock pin is left open, so that it has no arrival at all.
set macro [$block findInst {u_linking.u_edge_map.bank_g[31].u_port.u_ram.u_macro}]
if {$macro eq "NULL"} {
    utl::error FLW 947 "No macro for the case."
}
set clock_pin [$macro findITerm clk]
switch $::env(CASE_FAULT) {
    move {
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set buffer [$iterm getInst]
            lassign [$buffer getLocation] x y
            $buffer setLocation $x [expr {$y - 150000}]
            utl::info FLW 948 "[$buffer getName] moved from ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) 150 um south."
        }
    }
    open {
        $clock_pin disconnect
        utl::info FLW 948 "Clock pin of [$macro getName] left open."
    }
}

estimate_parasitics -placement
source $::env(HSCE_ROOT)/flow/macro_clocks.tcl
