# scan clocks
# the tester drives both clock ports from one 50 ns timing set, so the two clocks are
# synchronous in shift and paths between them are timed like any other.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fabric_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test controls
# test_mode is high throughout scan, so every reset_sync passes its port reset straight
# through and both resets are timed from their ports.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high throughout shift, so every scan flip-flop takes its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk fabric_clk}]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_frame}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]

# core clock ports
# chains 0 to 14 are clocked by core_clk and chain 15 by fabric_clk
set core_in [get_ports {core_rst_n test_mode scan_en s_axis_tvalid s_axis_tlast s_axis_tdata[*] m_axis_tready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
  scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ref -max 10.0 $core_in
set_input_delay {*}$core_ref -min 0.0 $core_in
set_output_delay {*}$core_ref -max 10.0 $core_out
set_output_delay {*}$core_ref -min 0.0 $core_out

# fabric clock ports
set fabric_in [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready
  scan_in[15]}]
set fabric_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq_frame scan_out[15]}]
set_input_delay {*}$fabric_ref -max 10.0 $fabric_in
set_input_delay {*}$fabric_ref -min 0.0 $fabric_in
set_output_delay {*}$fabric_ref -max 10.0 $fabric_out
set_output_delay {*}$fabric_ref -min 0.0 $fabric_out
