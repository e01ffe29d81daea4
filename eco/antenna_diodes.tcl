# Antenna diodes in place of fill, sourced by eco/guard.tcl, eco/guard_timing.tcl
# and flow/antennas.tcl after detailed routing
# The router can leave a long net over the antenna ratio at a gate. Such a
# gate gets a diode from the kit in the nearest run of fill cells in its
# row wide enough for it, and the net is routed again, three rounds at most.

# Cells and messages take the prefix of the stage that sources this file.
if {![info exists eco_prefix]} {
  set eco_prefix guard
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set fill_masters [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {[ord::get_db] findMaster $name}]
# Names go on from the diodes and fill cells that an earlier stage placed.
set diodes 0
set fills 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^${eco_prefix}_antenna_(\[0-9\]+)\$" [$inst getName] -> index] && $index > $diodes} {
    set diodes $index
  } elseif {[regexp "^${eco_prefix}_fill_(\[0-9\]+)\$" [$inst getName] -> index] && $index > $fills} {
    set fills $index
  }
}

proc fill_gap {x y orient width} {
  foreach master $::fill_masters {
    while {[$master getWidth] <= $width} {
      set fill [odb::dbInst_create [ord::get_db_block] $master "${::eco_prefix}_fill_[incr ::fills]"]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      incr x [$master getWidth]
      incr width -[$master getWidth]
    }
  }
}

# Runs of abutting fill cells within 40 um of x y, as {distance x y insts}.
proc fill_runs {x y} {
  set reach [ord::microns_to_dbu 40.0]
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    if {abs($fx - $x) < $reach && abs($fy - $y) < $reach} {
      dict lappend rows $fy [list $fx $inst]
    }
  }
  set runs {}
  dict for {fy cells} $rows {
    set run {}
    set end ""
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell fx inst
      if {$end ne "" && $fx != $end} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set end [expr {$fx + [[$inst getMaster] getWidth]}]
    }
    lappend runs $run
  }
  set found {}
  foreach run $runs {
    set width 0
    set taken {}
    foreach inst $run {
      lappend taken $inst
      incr width [[$inst getMaster] getWidth]
      if {$width >= [$::diode_master getWidth]} {
        lassign [[lindex $taken 0] getLocation] rx ry
        lappend found [list [expr {abs($rx - $x) + abs($ry - $y)}] $rx $ry $taken]
        break
      }
    }
  }
  return [lsort -integer -index 0 $found]
}

proc diode_beside {iterm net} {
  set gate [$iterm getInst]
  lassign [$gate getLocation] x y
  set runs [fill_runs $x $y]
  if {![llength $runs]} {
    error "$::eco_prefix: no run of fill within 40 um of [$gate getName] for an antenna diode"
  }
  lassign [lindex $runs 0] distance rx ry taken
  set orient [[lindex $taken 0] getOrient]
  set width 0
  foreach inst $taken {
    incr width [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
  }
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "${::eco_prefix}_antenna_[incr ::diodes]"]
  $diode setOrient $orient
  $diode setLocation $rx $ry
  $diode setPlacementStatus PLACED
  fill_gap [expr {$rx + [$::diode_master getWidth]}] $ry $orient [expr {$width - [$::diode_master getWidth]}]
  [$diode findITerm A] connect $net
  puts [format "%s: %s for %s, %.1f um from %s" $::eco_prefix [$diode getName] [$net getName] \
    [expr {$distance / 1000.0}] [$gate getName]]
}

for {set round 1} {1} {incr round} {
  set report $work_dir/antennas_$round.log
  if {![check_antennas -report_file $report]} {
    break
  }
  if {$round > 3} {
    error "$eco_prefix: nets still break the antenna rule after three rounds of diodes, see $report"
  }
  global_route -start_incremental
  set handle [open $report]
  set net ""
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net [$block findNet $name]
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
      set pin [[$block findInst $inst_name] findITerm $pin_name]
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
      diode_beside $pin $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set pin ""
    }
  }
  close $handle
  global_route -end_incremental
  detailed_route -output_drc $work_dir/route_drc.rpt -output_maze $work_dir/maze.log -verbose 1
  step "antenna round $round"
  if {[file size $work_dir/route_drc.rpt] > 0} {
    error "$eco_prefix: detailed routing left violations, see $work_dir/route_drc.rpt"
  }
}
