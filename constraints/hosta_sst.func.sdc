# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan shift is off and the reset synchronizers are in the
# reset path, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers not bypassed
set_case_analysis 0 [get_ports scan_en]   ;# flops and clock gates in functional mode

# DERATES AND DESIGN RULES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# PORT DRIVERS AND LOADS
# The specification's limits fix sg13g2_buf_2 at every port, the clocks too,
# although the chip's own tree will drive the clock pins harder.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {s_axis_pix_tready scan_out[*] scan_cfg_out}]
set_load 0.030 [get_ports {m_axis_blob_tdata[*] m_axis_blob_tlast m_axis_blob_tvalid}]
set_load 0.020 [get_ports {cfg_ack cfg_rdata[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# PIXEL STREAM, CLK_CORE
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tuser[*] s_axis_pix_tlast s_axis_pix_tvalid}]
set_input_delay {*}$core_outside -max 3.3 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports s_axis_pix_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_pix_tready]

# BLOB STREAM, CLK_CORE
set blob_outputs [get_ports {m_axis_blob_tdata[*] m_axis_blob_tlast m_axis_blob_tvalid}]
set_input_delay {*}$core_outside -max 4.2 [get_ports m_axis_blob_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_blob_tready]
set_output_delay {*}$core_outside -max 4.2 $blob_outputs
set_output_delay {*}$core_outside -min 0.0 $blob_outputs

# REGISTER PORT, CLK_CFG
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 11.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 11.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# SCAN DATA
# The chains' ends are timed in this mode too, with the shift mode's
# budget, so that the last flop of a chain is never an unconstrained endpoint.
set_input_delay {*}$core_outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$cfg_outside -max 4.0 [get_ports scan_cfg_in]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports scan_cfg_in]
set_output_delay {*}$cfg_outside -max 4.0 [get_ports scan_cfg_out]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports scan_cfg_out]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer in their own domain. The port-to-synchronizer paths are bounded
# to one clk_core period, like a crossing, and have no hold relationship.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_core_n rst_cfg_n}] ;# asynchronous assertion
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]                       ;# asynchronous assertion

# CROSSINGS
# clk_core and clk_cfg are asynchronous. The request and acknowledge cross
# through synchronizers and the held address, data and read data are
# qualified by them, so every crossing path is bounded to one clk_core period
# to keep the held fields settled before the synchronized strobe, and has no
# hold relationship.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_cfg] -to [get_clocks clk_core] ;# synchronized request, held fields
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk_core] -to [get_clocks clk_cfg] ;# synchronized acknowledge, read data
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]                       ;# asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]                       ;# asynchronous clocks
