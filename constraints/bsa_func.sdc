# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# scan shift is timed in the scan_shift mode, and pwr_iso_en stays free so that the clamp tree is timed.
# The layout flow leaves scan_en free as well, so that the shift paths get hold repair.
if {![info exists ::env(LAYOUT_SCAN_FREE)] || !$::env(LAYOUT_SCAN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [get_ports -filter "direction == output" cpu_*]
set_load 10 [get_ports -filter "direction == output" ace_*]
set_load 5 [get_ports -filter "direction == output" {cfg_* pwr_* scan_*}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set cfg_mean [at_mean_arrival cfg_clk]

# clk: cpu port, its neighbour abuts the north edge
set cpu_inputs [get_ports -filter "direction == input" cpu_*]
set_input_delay {*}$clk_mean -max 500 $cpu_inputs
set_input_delay {*}$clk_mean -min 0 $cpu_inputs
set cpu_outputs [get_ports -filter "direction == output" cpu_*]
set_output_delay {*}$clk_mean -max 500 $cpu_outputs
set_output_delay {*}$clk_mean -min 0 $cpu_outputs

# clk: ace port, the cluster sits across a channel
set ace_inputs [get_ports -filter "direction == input" ace_*]
set_input_delay {*}$clk_mean -max 650 $ace_inputs
set_input_delay {*}$clk_mean -min 0 $ace_inputs
set ace_outputs [get_ports -filter "direction == output" ace_*]
set_output_delay {*}$clk_mean -max 650 $ace_outputs
set_output_delay {*}$clk_mean -min 0 $ace_outputs

# clk: power control and reset
set control_inputs [get_ports {pwr_acc_stop pwr_iso_en pwr_acc_rst_n rst_n}]
set_input_delay {*}$clk_mean -max 600 $control_inputs
set_input_delay {*}$clk_mean -min 0 $control_inputs
set_output_delay {*}$clk_mean -max 600 [get_ports pwr_acc_idle]
set_output_delay {*}$clk_mean -min 0 [get_ports pwr_acc_idle]

# the soc raises pwr_iso_en only once pwr_acc_idle reports that no ace transfer is open, and never
# during a scan test, so the clamped ace and scan outputs may settle over a second cycle; the
# power-down simulation asserts that no ace valid, transfer or scan shift meets a pwr_iso_en edge
set clamped_outputs [get_ports -filter "direction == output" {ace_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_multicycle_path -setup 2 -from [get_ports pwr_iso_en] -to $clamped_outputs
set_multicycle_path -hold 1 -from [get_ports pwr_iso_en] -to $clamped_outputs

# clk: scan chains 0 to 6
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_mean -max 625 $clk_scan_inputs
set_input_delay {*}$clk_mean -min 0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_mean -max 625 $clk_scan_outputs
set_output_delay {*}$clk_mean -min 0 $clk_scan_outputs

# cfg_clk: register port handshake
set_input_delay {*}$cfg_mean -max 4500 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_mean -min 0 [get_ports cfg_rst_n]
set_output_delay {*}$cfg_mean -max 4500 [get_ports cfg_ack]
set_output_delay {*}$cfg_mean -min 0 [get_ports cfg_ack]

# cfg_clk: scan chain 7, scan_en reaches its flops as well
set_input_delay {*}$cfg_mean -max 5000 [get_ports scan_in[7]]
set_input_delay {*}$cfg_mean -min 0 [get_ports scan_in[7]]
set_input_delay {*}$cfg_mean -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_mean -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$cfg_mean -max 5000 [get_ports scan_out[7]]
set_output_delay {*}$cfg_mean -min 0 [get_ports scan_out[7]]
# with scan_en free in the layout flow, each of its two delays is timed at the flops of its own
# clock only, as in the scan_shift mode
if {[info exists ::env(LAYOUT_SCAN_FREE)] && $::env(LAYOUT_SCAN_FREE)} {
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks cfg_clk]
  set_false_path -from [get_clocks cfg_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# crossings
# cfg_req enters clk through a two-flop synchroniser, and the command it qualifies is held
# while cfg_req is high, so these inputs are bounded to one clk period and get no hold check
set held_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from $held_inputs -to [get_clocks clk]
set_false_path -hold -from $held_inputs -to [get_clocks clk]
# cfg_rdata is loaded before the acknowledge rises and then holds until the next request,
# so the soc samples it on cfg_clk after the synchronised cfg_ack
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_ports cfg_rdata*]
set_false_path -hold -from [get_clocks clk] -to [get_ports cfg_rdata*]
# cfg_ack gates cfg_rdata to 0 between accesses; its gate is held to one clk period, far inside
# the 5.5 ns that the register port's output budget leaves in a cfg_clk period
set_max_delay 1250 -from [get_clocks cfg_clk] -to [get_ports cfg_rdata*]
# the acknowledge enters cfg_clk through a two-flop synchroniser
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
