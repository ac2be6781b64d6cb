# CLOCKS
# Only what write_timing_model keeps: the clocks, propagated through the
# built tree, and the functional case settings. Port budgets, loads, derates
# and uncertainty belong to the chip's own constraints. A driving cell or a
# load set here would be counted into every arc of the model.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_cfg -period 25.0 [get_ports clk_cfg]
set_propagated_clock [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# reset synchronizers not bypassed
set_case_analysis 0 [get_ports scan_en]   ;# flops and clock gates in functional mode
