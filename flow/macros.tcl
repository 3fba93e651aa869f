set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set keepout_west [ord::dbu_to_microns [expr {[$die xMax] - ([$die xMax] - [$die xMin]) / 5}]]

# Macros are found by master and by the generate label and index in their instance path.
proc find_macros {master label} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp "${label}(?:\\\\?\\\[(\\d+)\\\\?\\\])?" [$inst getName] -> index]} {
            dict set found [expr {$index eq "" ? 0 : $index}] $inst
        }
    }
    return $found
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]
}

# Pins sit on the west edge in R0. A mirrored macro (MY) has them on the east edge.
proc place {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# The regfile's supply pins on M4 start 24 nm inside its signal pins. Where an M5 track passed over the pin
# column, the router dropped vias onto the pins whose M4 landing reached those supply pins and shorted them, so
# the pin column is moved midway between two M5 tracks.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$track_grid getGridPatternX 0] ::track_origin ::track_count ::track_step

proc place_between_tracks {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set pin [$mterm getBBox]
    set pin_center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$orient eq "MY"} { set pin_center [expr {[$master getWidth] - $pin_center}] }
    lassign [$inst getLocation] placed_x placed_y
    set offset [expr {($placed_x + $pin_center - $::track_origin - $::track_step / 2) % $::track_step}]
    if {$offset > $::track_step / 2} { set offset [expr {$offset - $::track_step}] }
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$placed_x - $offset}] $placed_y
    $inst setPlacementStatus FIRM
}

proc expect {found count what} {
    if {[dict size $found] != $count} {
        utl::error FLW 910 "Expected $count $what, found [dict size $found]."
    }
}

# An 11 um pin channel leaves room for the bank ports and for about five hold buffers on each macro input.
# Stacked macros stand 1 um apart, because the router could not reach the lowest pin of the upper one beside the
# obstruction of the lower one.
set channel 11.0
set stack_gap 1.0
lassign [size_of fakeram_256x128] row_width row_height
lassign [size_of fakeram_256x64] bank_width bank_height
lassign [size_of fakeram7_256x32] queue_width queue_height
lassign [size_of fakeregfile_128x64] stats_width stats_height
set pair_width [expr {2 * $row_width + $channel}]

# LINE BUFFERS
# Two facing pairs, two macros high, in the north-west corner. The lanes take the pin channels and the strip below.
set image [find_macros fakeram_256x128 {u_linebuf\..*image_g}]
set gradient [find_macros fakeram_256x128 {u_linebuf\..*grad_g}]
expect $image 5 "image row macros"
expect $gradient 3 "gradient row macros"
set line_buffers [concat [dict values $image] [dict values $gradient]]
foreach inst $line_buffers slot {0 1 2 3 4 5 6 7} {
    set column [expr {$slot % 4}]
    set x [expr {$core_west + ($column / 2) * (2 * $row_width + $channel) + ($column % 2) * ($row_width + $channel)}]
    set y [expr {$core_north - (1 + $slot / 4) * $row_height - ($slot / 4) * $stack_gap}]
    place $inst $x $y [expr {$column % 2 ? "R0" : "MY"}]
}
set line_buffer_east [expr {$core_west + 2 * $pair_width}]

# QUEUES
# Seed and park queues stand back to back with the line buffers, pins east towards the writer at the west end
# of the linker spine.
set queues [dict create 0 [dict get [find_macros fakeram7_256x32 u_seed_queue] 0] \
                        1 [dict get [find_macros fakeram7_256x32 u_park_queue] 0]]
set middle [expr {($core_south + $core_north) / 2}]
place [dict get $queues 0] $line_buffer_east [expr {$middle}] MY
place [dict get $queues 1] $line_buffer_east [expr {$middle - $queue_height - $stack_gap}] MY

# EDGE-MAP ARRAY
# Two halves of eight two-bank stacks, south and north of the linker spine. Each facing pair puts a mirrored
# stack and an unmirrored one across a pin channel. Banks run west to east in the south half and back east to
# west in the north half, so that consecutive rows stay near each other at the ends.
set banks [find_macros fakeram_256x64 {u_edge_map\..*bank_g}]
expect $banks 32 "edge-map banks"
set array_west [expr {$line_buffer_east + $queue_width + $channel}]
set array_east [expr {$array_west + 4 * $pair_width}]
set spine [expr {$core_north - $core_south - 4 * $bank_height - 2 * $stack_gap}]
if {$spine < 46.0} {
    utl::error FLW 911 "The linker spine is [format %.1f $spine] um high, below 46 um."
}
if {$array_east > $keepout_west - 5.0} {
    utl::error FLW 912 "The edge-map array ends at [format %.1f $array_east] um, inside the keep-out's halo."
}
dict for {bank inst} $banks {
    set half [expr {$bank / 16}]
    set stack [expr {($bank % 16) / 2}]
    if {$half} { set stack [expr {7 - $stack}] }
    set x [expr {$array_west + ($stack / 2) * $pair_width + ($stack % 2) * ($bank_width + $channel)}]
    if {$half} {
        set y [expr {$core_north - (2 - $bank % 2) * $bank_height - (1 - $bank % 2) * $stack_gap}]
    } else {
        set y [expr {$core_south + ($bank % 2) * ($bank_height + $stack_gap)}]
    }
    place $inst $x $y [expr {$stack % 2 ? "R0" : "MY"}]
}

# EPE MACROS
# Gauge buffers and statistics stand as two facing pairs at the south edge under the keep-out, the statistics on
# top of the gauges and facing the same pin channel. The output merger keeps the strip east of them.
set gauges [find_macros fakeram_256x64 {u_epe\..*gauge_buf_g}]
set stats [find_macros fakeregfile_128x64 {u_epe\..*stats_g}]
expect $gauges 2 "gauge buffers"
expect $stats 2 "statistics macros"
set epe_west [expr {$array_east + $channel / 2}]
place [dict get $gauges 0] $epe_west $core_south MY
place [dict get $gauges 1] [expr {$epe_west + $bank_width + $channel}] $core_south R0
set stats_south [expr {$core_south + $bank_height + $stack_gap}]
set epe_channel [expr {$epe_west + $bank_width}]
place_between_tracks [dict get $stats 0] [expr {$epe_channel - $stats_width}] $stats_south MY
place_between_tracks [dict get $stats 1] [expr {$epe_channel + $channel}] $stats_south R0
if {$epe_west + $pair_width > $core_east - 20.0} {
    utl::error FLW 913 "The EPE macros leave under 20 um for the output merger at the east edge."
}
