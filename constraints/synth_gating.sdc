# Synthesis constraints of the clock-gated implementation (release 1.2). Layout and sign-off time the design
# with func.sdc and shift.sdc; this file serves synthesis alone, where it differs from func.sdc in three ways:
# - Synthesis keeps the enable multiplexer of every register that a timing exception reaches, so the bounds
#   that func.sdc sets on the crossings and on the reset ports would leave every core register ungated. Here the
#   two clocks are asynchronous groups, and the reset ports are plain inputs timed against their clock. The
#   crossing bounds of func.sdc still hold in layout and sign-off, where they are checked.
# - test_mode and scan_en get an input delay besides their case analysis. Synthesis keeps the logic of a port
#   under case analysis, and an untimed test_mode in the reset bypass would count every core reset as untimed.
# - set_clock_latency is left unset, so that synthesis estimates the clock tree itself, with the buffer level
#   behind each clock gate, and times every gate's enable against that earlier clock.

# core clock
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period 20.8333 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# test_mode is low outside test, so the reset bypass in every reset_sync is not a functional path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside test, so the scan inputs of the flip-flops and the
# test enables of the clock gates carry no functional path.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fabric_clk}]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_frame}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# input stream
set stream_in [get_ports {s_axis_tvalid s_axis_tlast s_axis_tdata[*]}]
set_input_delay {*}$core_ref -max 3.1 $stream_in
set_input_delay {*}$core_ref -min 0.0 $stream_in
set_output_delay {*}$core_ref -max 3.1 [get_ports s_axis_tready]
set_output_delay {*}$core_ref -min 0.0 [get_ports s_axis_tready]

# output stream
set stream_out [get_ports {m_axis_tvalid m_axis_tlast m_axis_tdata[*]}]
set_input_delay {*}$core_ref -max 3.5 [get_ports m_axis_tready]
set_input_delay {*}$core_ref -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_ref -max 3.5 $stream_out
set_output_delay {*}$core_ref -min 0.0 $stream_out

# registers and interrupt
set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_frame}]
set_input_delay {*}$fabric_ref -max 11.0 $bus_in
set_input_delay {*}$fabric_ref -min 0.0 $bus_in
set_output_delay {*}$fabric_ref -max 11.0 $bus_out
set_output_delay {*}$fabric_ref -min 0.0 $bus_out

# fabric reset
set_input_delay {*}$fabric_ref -max 11.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_ref -min 0.0 [get_ports fabric_rst_n]

# core reset
set_input_delay {*}$core_ref 0.0 [get_ports core_rst_n]

# scan ports
# chains 0 to 14 are clocked by core_clk and chain 15 by fabric_clk, so each port is timed
# against the clock of its own chain.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref 0.0 $core_scan_in
set_output_delay {*}$core_ref 0.0 $core_scan_out
set_input_delay {*}$fabric_ref 0.0 [get_ports scan_in[15]]
set_output_delay {*}$fabric_ref 0.0 [get_ports scan_out[15]]
# scan_in is held static outside test and reaches only the scan input of the first stage of
# a chain, so it is bounded by one period of that chain's clock rather than given a budget.
set_max_delay 7.8125 -ignore_clock_latency -from $core_scan_in
set_max_delay 20.8333 -ignore_clock_latency -from [get_ports scan_in[15]]
# a static input has no hold relation to any clock.
set_false_path -hold -from [get_ports scan_in[*]]
# scan_out follows the last stage of a chain and is read only in shift, so here it is
# bounded by one period of that chain's clock rather than given a budget.
set_max_delay 7.8125 -ignore_clock_latency -to $core_scan_out
set_max_delay 20.8333 -ignore_clock_latency -to [get_ports scan_out[15]]
# nothing outside samples scan_out in this mode, so it has no hold requirement.
set_false_path -hold -to [get_ports scan_out[*]]

# test controls, timed as static inputs (see the head of this file)
set_input_delay {*}$core_ref 0.0 [get_ports {test_mode scan_en}]

# the two clocks are asynchronous (see the head of this file)
set_clock_groups -asynchronous -group core_clk -group fabric_clk
