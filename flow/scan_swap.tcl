set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each plain flop becomes the scan flop of its size and threshold. Reset synchronisers and the asynchronous-clear
# handshake flops stay plain, the latter because no scan flop of the kit has a clear.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} continue
    if {[regexp {^u_rst_(core|ring)[./]} [$inst getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
utl::info FLW 901 "Scan flops swapped: $swapped."
