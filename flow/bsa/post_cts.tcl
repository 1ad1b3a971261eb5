# the partition's registers on port paths are clocked through its own tree, which its view gives
# only as a range. The top's registers around the partition's pins are brought to their mean
# arrival, which the view writer measured, by delay buffers ahead of the register tree; the
# partition's own branch stays as the tree builder made it.
source $::env(PROJECT_HOME)/flow/clock_arrival.tcl
source $::env(PROJECT_HOME)/flow/clocked_sdc.tcl
estimate_parasitics -placement

set stream [open $::env(PARTITION_VIEWS)/bsa_acc_slow.arrival]
set inside [lindex [read $stream] 0]
close $stream
set block [ord::get_db_block]
with_output_to_variable text { report_arrival -digits 3 -scene slow [get_pins u_acc/clk] }
if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
  error "no clock arrival at u_acc/clk: $text"
}
set target [expr {($early + $late) / 2.0 + $inside}]
puts [format "clock balance: partition clock pin at %.1f to %.1f ps" $early $late]

set around [dict create]
foreach pin [get_pins u_acc/*] {
  if {[llength [get_property $pin clocks]] || [string match */scan_* [get_full_name $pin]]} continue
  if {[get_property $pin direction] eq "input"} {
    set cells [get_fanin -to $pin -startpoints_only -only_cells]
  } else {
    set cells [get_fanout -from $pin -endpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] ne "u_acc"} {
      dict set around [get_full_name $cell] $cell
    }
  }
}

# the tree builder may hang the partition's pin on the port net itself
set partition_branch {u_acc}
set net [[[$block findInst u_acc] findITerm clk] getNet]
while {[llength [$net getBTerms]] == 0} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lappend partition_branch [$driver getName]
  set net [[$driver findITerm A] getNet]
}

for {set stage 0} {$stage < 16} {incr stage} {
  lassign [registers_mean_arrival [dict values $around] slow] mean count
  if {$mean >= $target - 10} break
  set loads {}
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[$iterm getInst] getName] ni $partition_branch} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clk_balance -net_name clk_balance
  estimate_parasitics -placement
}
puts [format "clock balance: %d registers around the partition at %.1f ps, its boundary registers at %.1f ps, %d delay buffers" $count $mean $target $stage]

source $::env(PROJECT_HOME)/flow/post_cts.tcl

# scan shift has paths that func lacks: one clock drives both clock ports, so the register port's
# inputs and cfg_clk outputs are timed against clk. Their hold is repaired at both corners with
# func's, and the functional constraints go into a mode of that name so that scan_shift can join.
set_mode func
source $::env(PROJECT_HOME)/flow/clocked_sdc.tcl
read_sdc -mode scan_shift $::env(PROJECT_HOME)/constraints/bsa_scan_shift.sdc
define_scene scan_shift_slow -mode scan_shift -liberty $::env(SLOW_LIB_FILES)
define_scene scan_shift_fast -mode scan_shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_scene slow

# later stages time func alone, so these buffers are kept from repairs that would take them out
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added [$inst getName]
  }
}
if {[llength $added]} {
  set_dont_touch [get_cells $added]
}
puts "hold repair with scan_shift: [llength $added] cells added and kept"

detailed_placement
check_placement -verbose
