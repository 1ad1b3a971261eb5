# the tree builder leaves a clock of a few registers as a bare net, and every clock needs a tree
set block [ord::get_db_block]
foreach name {clk cfg_clk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} continue
  set net [$bterm getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_root -net_name ${name}_tree
    puts "clock $name: root buffer added"
  }
}

source $::env(PROJECT_HOME)/flow/clocked_sdc.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
