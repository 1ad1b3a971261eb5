# clock
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so their delays get 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# mode
# scan shift is timed in the scan_shift mode. The layout flow leaves scan_en free, so that the
# shift paths get hold repair.
if {![info exists ::env(LAYOUT_SCAN_FREE)] || !$::env(LAYOUT_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# top-level channels, registered on both sides of the boundary: the top keeps 400 ps for its
# clock to output, wires and clamp, and the partition gets the rest of the period
set boundary_inputs [get_ports -filter "direction == input" {home_* ctl_* rst_n}]
set_input_delay {*}$clk_mean -max 400 $boundary_inputs
set_input_delay {*}$clk_mean -min 0 $boundary_inputs
set boundary_outputs [get_ports -filter "direction == output" {home_* sts_*}]
set_output_delay {*}$clk_mean -max 400 $boundary_outputs
set_output_delay {*}$clk_mean -min 0 $boundary_outputs

# ace port: the top's 650 ps, and 50 ps for the input buffers and wires of its south strip or
# 110 ps for the clamps, port buffers and wires behind the outputs
set ace_inputs [get_ports -filter "direction == input" ace_*]
set_input_delay {*}$clk_mean -max 700 $ace_inputs
set_input_delay {*}$clk_mean -min 0 $ace_inputs
set ace_outputs [get_ports -filter "direction == output" ace_*]
set_output_delay {*}$clk_mean -max 760 $ace_outputs
set_output_delay {*}$clk_mean -min 0 $ace_outputs

# scan: the top's 625 ps and 35 ps for its wires and clamps in the vdd band
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_mean -max 660 $scan_inputs
set_input_delay {*}$clk_mean -min 0 $scan_inputs
set_output_delay {*}$clk_mean -max 660 [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]
