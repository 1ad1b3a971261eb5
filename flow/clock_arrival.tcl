# mean clock arrival over the registers among the cells given, midway between early and late, in
# one scene where a session has several; clock gates and memories are left out, as they are no
# registers of the tree
proc registers_mean_arrival {cells {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set total 0.0
  set count 0
  foreach cell $cells {
    if {![get_property $cell is_sequential] || [get_property $cell is_clock_gate] || [get_property $cell is_memory] || [get_property $cell is_macro]} continue
    set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $pin] != 1} continue
    with_output_to_variable text { report_arrival -digits 3 {*}$options $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  list [expr {$total / max(1, $count)}] $count
}
