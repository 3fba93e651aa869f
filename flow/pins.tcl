set block [ord::get_db_block]
set die [$block getDieArea]
set height [ord::dbu_to_microns [expr {[$die yMax] - [$die yMin]}]]
set line_buffers [ord::dbu_to_microns [expr {2 * [[[ord::get_db] findMaster fakeram_256x128] getHeight]}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_name $port }
}

# PIN SIDES
# Pixels enter on the west edge beside the lane strip under the line buffers, and records leave on the east edge
# below the keep-out. Everything else is on the south edge.
set_io_pin_constraint -region left:0-[expr {$height - $line_buffers - 5}] -pin_names [port_names s_pix_*]
set_io_pin_constraint -region right:0-[expr {$height * 2 / 3 - 5}] -pin_names [port_names m_rec_*]
set_io_pin_constraint -region bottom:* -pin_names [port_names {s_gauge_* ring_* scan_* clk rst_n}]
