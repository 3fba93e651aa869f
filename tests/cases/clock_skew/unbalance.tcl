read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first register behind the port, through its input buffers.
set nets [list [[$block findBTerm s_pix_tvalid] getNet]]
set register ""
while {$register eq "" && [llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
            set register $inst
            break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {$register eq ""} {
    utl::error FLW 940 "No register found behind s_pix_tvalid."
}

# The register leaves its tree leaf for the clk port's own net, so that it is clocked some hundreds of
# picoseconds before the rest.
set clock_pin [$register findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk] getNet]
utl::info FLW 941 "[$register getName] now clocked from the clk port."
write_db $::env(CASE_OUTPUT)
