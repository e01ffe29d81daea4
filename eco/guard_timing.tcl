# Setup repair of the guard revision on its routed database, after eco/guard.tcl
#
# The patch loads two base nets that sit on paths with little setup slack at
# the slow corner. On the ECO of run W5's database (run E7) the flow's final
# report read -0.05 ns, on its extraction scaled to the slow corner as
# sign-off scales it:
#
# - u_receive.u_dfe0.u_control.mem_write_data[57..62]: the register decode
#   of the patch taps access_address[5] at its flop's output (net
#   bank_word[2]), 65 um from the flop, and adds 20 fF there. The flop's
#   clock to output grows from 0.376 to 0.475 ns and the path, through two
#   buf_1 of the base (fanout35437 at 195 fF and fanout35436 at 109 fF),
#   goes from +0.111 to -0.049 ns.
# - spare_echo_error_sdfrbpq_1_1 (the echo copy's guard flop): the compare
#   starts from the slicer error before its register, and the base buffer
#   place27710, a buf_1 430 um from its two loads (174 fF, 1.01 ns), ends
#   the path at -0.030 ns.
#
# Each named buffer is sized up where it stands: the larger cell keeps the
# origin and orientation and takes the fill cells beside it on the right,
# whose rest is filled again. No cell of the base moves, and only the nets of
# the sized cells are routed again, before the antenna rounds of
# eco/antenna_diodes.tcl.

set repo [file dirname [file dirname [file normalize [info script]]]]
set input_db $::env(GUARD_TIMING_INPUT_DB)
set work_dir $::env(GUARD_WORK_DIR)
set result_db $::env(GUARD_RESULT_DB)
set started [clock seconds]
file mkdir $work_dir

proc step {message} {
  puts [format "guard_timing: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

# cell, larger master, and the path that it serves
# The cells are named in the base database that they come from, so each base
# has its list: the one below is W5's. GUARD_RESIZES names another list, a
# Tcl list of the same triples in a file, or "none" for a run without sizing,
# which shows the paths that a new base's list must serve.
set resizes {
  place27710  sg13g2_buf_2 "slicer error bit 15 to the echo copy's guard flop"
  fanout35436 sg13g2_buf_2 "access address to the first feedback bank's write data"
}
if {[info exists ::env(GUARD_RESIZES)] && $::env(GUARD_RESIZES) ne ""} {
  if {$::env(GUARD_RESIZES) eq "none"} {
    set resizes {}
  } else {
    set handle [open $::env(GUARD_RESIZES)]
    set resizes [read $handle]
    close $handle
    if {[llength $resizes] % 3} {
      error "guard_timing: $::env(GUARD_RESIZES) does not hold triples of cell, master and reason"
    }
  }
}
puts "guard_timing: [expr {[llength $resizes] / 3}] cells to size"

read_db $input_db
set db [ord::get_db]
set block [ord::get_db_block]
source $repo/flow/fastroute.tcl
step "read $input_db"

set fill_masters [lmap name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {$db findMaster $name}]
set timing_fills 0

global_route -start_incremental
set touched {}
foreach {name master_name reason} $resizes {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "guard_timing: no cell $name or master $master_name"
  }
  set old [$inst getMaster]
  set box [$inst getBBox]
  set x1 [$box xMax]
  set need [expr {[$box xMin] + [$master getWidth]}]
  # fill cells that the larger cell covers, on the right in the same row
  set covered {}
  set reach $x1
  foreach other [$block getInsts] {
    set b [$other getBBox]
    if {$other eq $inst || [$b yMin] != [$box yMin] || [$b xMax] <= $x1 || [$b xMin] >= $need} {
      continue
    }
    if {![[$other getMaster] isFiller]} {
      error "guard_timing: $name as $master_name would overlap [$other getName]"
    }
    lappend covered [list [$b xMin] $other]
  }
  foreach entry [lsort -integer -index 0 $covered] {
    lassign $entry fx fill
    if {$fx != $reach} {
      error "guard_timing: a gap at $fx beside $name"
    }
    set reach [[$fill getBBox] xMax]
  }
  if {$reach < $need} {
    error "guard_timing: only [expr {($reach - [$box xMin]) / 1000.0}] um of room for $name as $master_name"
  }
  set orient [$inst getOrient]
  set fy [$box yMin]
  set fill_orient [expr {[llength $covered] ? [[lindex $covered 0 1] getOrient] : $orient}]
  foreach entry $covered {
    odb::dbInst_destroy [lindex $entry 1]
  }
  if {![$inst swapMaster $master]} {
    error "guard_timing: $name cannot take $master_name"
  }
  # the rest of the covered fill, filled again
  set x $need
  set width [expr {$reach - $need}]
  foreach fill_master $fill_masters {
    while {[$fill_master getWidth] <= $width} {
      set fill [odb::dbInst_create $block $fill_master "guard_timing_fill_[incr timing_fills]"]
      $fill setOrient $fill_orient
      $fill setLocation $x $fy
      $fill setPlacementStatus PLACED
      incr x [$fill_master getWidth]
      incr width -[$fill_master getWidth]
    }
  }
  if {$width != 0} {
    error "guard_timing: [expr {$width / 1000.0}] um left unfilled beside $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getId] $net
    }
  }
  puts [format "guard_timing: %s %s to %s, %d fill cells taken, for the %s" $name [$old getName] $master_name \
    [llength $covered] $reason]
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
step "[dict size $touched] nets routed globally"

if {[dict size $touched]} {
  detailed_route -output_drc $work_dir/timing_route_drc.rpt -output_maze $work_dir/timing_maze.log -verbose 1
  step "detailed routing"
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
      error "guard_timing: [$net getName] is not routed"
    }
  }
  if {[file size $work_dir/timing_route_drc.rpt] > 0} {
    error "guard_timing: detailed routing left violations, see $work_dir/timing_route_drc.rpt"
  }
}

set work_dir $work_dir/timing
file mkdir $work_dir
source $repo/eco/antenna_diodes.tcl

write_db $result_db
set handle [open $::env(GUARD_WORK_DIR)/timing_nets.txt w]
foreach net [dict values $touched] {
  puts $handle [$net getName]
}
close $handle
step "wrote $result_db"
