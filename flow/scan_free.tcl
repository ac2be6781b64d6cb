# SCAN CONTROLS LEFT FREE
# The flow times scan_en and scan_mode as live inputs, in place of the
# functional mode's case analysis, so that repair buffers their fanout of
# some 4,300 pins and repairs hold on the shift paths. Sign-off holds them
# by case analysis in each mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -max 4.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_en scan_mode}]
