# the isolation clamps are the cells that the power intent names, so no repair may resize, merge or
# rebuild them
set clamps [get_cells -hierarchical *u_clamp*]
if {[llength $clamps] == 0} {
  error "no isolation clamp found"
}

# port buffering passes over an output whose driver is kept, so each clamped ace output gets its
# buffer here, kept as well
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *u_clamp* [[$iterm getInst] getName]]} {
      set label [string map {[ _ ] {}} [$bterm getName]]
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${label}_port -net_name ${label}_clamped
      lappend clamps [get_cells ${label}_port*]
      incr port_buffers
    }
  }
}

set_dont_touch $clamps
puts "isolation clamps and their port buffers kept: [llength $clamps], port buffers added: $port_buffers"
