set block [ord::get_db_block]

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# a chain starts behind the port's input buffer where the flow has put one
proc input_net {name} {
  set net [port_net $name]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1} {
    set inst [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

proc remove_tie {net} {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# the scan output leaves its old driver, a tie cell in the rtl, which is removed once unused;
# where the flow has put an output buffer at the port, the chain drives that buffer
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        if {$tied ne "NULL"} {
          remove_tie $tied
        }
        $input connect $net
        return
      }
    }
    $bterm disconnect
    remove_tie $old
  }

  # without the flow's buffer the port gets one of its own, so that no flop drives it directly
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${label}_buffer"]
  set port_net [odb::dbNet_create $block "${label}_port"]
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}

# a chain ends in one more scan flop, which loads 0 whenever it is not shifting, so that scan_out is
# known from the first clock after reset even where the chain's last flop holds data with no reset
proc end_flop {index clock previous near} {
  set block [ord::get_db_block]
  set name "scan_out_${index}_end"
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "${name}_tie"]
  set low [odb::dbNet_create $block "${name}_low"]
  [$tie findITerm L] connect $low
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect [input_net $clock]
  [$flop findITerm SE] connect [input_net scan_en]
  [$flop findITerm SI] connect $previous
  lassign [centre $near] x y
  foreach inst [list $flop $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  return [output_net $flop QN]
}

# columns of flops, each walked north in bands of rows and turning at every band, so that
# a chain ends at the north edge where the scan pins are
proc walk {flops columns} {
  set band_height [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
  set size [expr {int(ceil(double([llength $sorted]) / $columns))}]
  set chains {}
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set bands [dict create]
    foreach member $members {
      dict lappend bands [expr {[lindex $member 2] / $band_height}] $member
    }
    set order {}
    set turn 0
    foreach band [lsort -integer -increasing [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $band]]
      if {$turn} {
        set row [lreverse $row]
      }
      set turn [expr {!$turn}]
      lappend order {*}[lmap member $row { lindex $member 0 }]
    }
    lappend chains $order
  }
  return $chains
}

# the partition's chains start at the top's scan inputs, whatever the partition pin was tied to
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set partition ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bsa_acc"} {
      set partition $inst
    }
  }
  foreach index $::env(SCAN_PARTITION_CHAINS) {
    set iterm [$partition findITerm "scan_in\[$index\]"]
    set wanted [input_net "scan_in\[$index\]"]
    set old [$iterm getNet]
    if {$old eq $wanted} continue
    if {$old ne "NULL"} {
      $iterm disconnect
      remove_tie $old
    }
    $iterm connect $wanted
  }
}

set by_clock [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
  }
}

set chains [dict create]
foreach {index clock} $::env(SCAN_CHAINS) {
  dict lappend chains $clock $index
}
dict for {clock flops} $by_clock {
  if {![dict exists $chains $clock]} {
    error "scan stitch: [llength $flops] scan flops on clock '$clock' have no chain"
  }
}

dict for {clock indexes} $chains {
  set groups [walk [dict get $by_clock $clock] [llength $indexes]]
  foreach index $indexes order $groups {
    set previous [input_net "scan_in\[$index\]"]
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst QN]
    }
    set previous [end_flop $index $clock $previous [lindex $order end]]
    drive_port "scan_out\[$index\]" $previous
    puts "scan chain $index on $clock: [expr {[llength $order] + 1}] flops"
  }
}
