# Read through flow.sdc, func.sdc or shift.sdc, which set hsce_mode.
# Times in ps, capacitance in fF.

# CLOCKS
if {$hsce_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Case analysis selects the mode. The flow leaves both test inputs free so that shift paths get hold repair.
if {$hsce_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$hsce_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% on both sides.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# pixel stream
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser[*]}]
set_input_delay {*}$core_outside -max 360 $pixel_inputs
set_input_delay {*}$core_outside -min 0 $pixel_inputs
set_output_delay {*}$core_outside -max 360 [get_ports s_pix_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_pix_tready]

# gauge stream
set gauge_inputs [get_ports {s_gauge_tdata[*] s_gauge_tvalid s_gauge_tlast}]
set_input_delay {*}$core_outside -max 450 $gauge_inputs
set_input_delay {*}$core_outside -min 0 $gauge_inputs
set_output_delay {*}$core_outside -max 450 [get_ports s_gauge_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_gauge_tready]

# record stream
set record_outputs [get_ports {m_rec_tdata[*] m_rec_tvalid m_rec_tlast}]
set_input_delay {*}$core_outside -max 410 [get_ports m_rec_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_rec_tready]
set_output_delay {*}$core_outside -max 410 $record_outputs
set_output_delay {*}$core_outside -min 0 $record_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains, 0 to 15 on clk and 16 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
# The flow times the chains at the functional period, so it takes a fifth of that period in place of the 4 ns
# shift budget. The hold side is the same in every mode.
set scan_budget [expr {$hsce_mode eq "flow" ? 180 : 4000}]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports scan_in[16]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[16]]
set_output_delay {*}$ring_outside -max 4000 [get_ports scan_out[16]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[16]]
if {$hsce_mode eq "func"} {
    # The chains carry no functional data, and the scan ports are only used in shift, so their paths are not
    # timed in functional mode.
    set_false_path -from [get_ports scan_in[*]]
    set_false_path -to [get_ports scan_out[*]]
}

# RESETS
# Both resets assert asynchronously into their synchronisers and reach the logic only through them. The bound
# is one core period for rst_n and half a ring period for ring_rst_n, and hold is not checked on either, because
# the release is taken through two synchroniser stages. In scan mode the second stage loads 1 at the first edge
# after the pin rises, and the tester holds both resets high during shift.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 5000
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. The configuration handshake passes two-stage synchronisers, and the set it
# qualifies is held stable for the whole handshake, so each crossing is bounded to one core period and its
# hold check is dropped.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 909
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 909
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
