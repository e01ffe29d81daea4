# Worst setup paths into one unit, with the wire along each
# Run as: openroad -no_init -exit scripts/lane_paths.tcl, with PATHS_DB naming
# a placed or routed database, PATHS_UNIT the unit's name prefix (default
# u_receive.gen_lane[0].), PATHS_COUNT the number of paths (default 5), and
# PATHS_SPEF a slow-corner SPEF for a routed database. Without a SPEF the
# wires are estimated from placement. Timing is the functional mode at the
# slow corner, as sign-off reads it, on data pins (the reset's recovery
# checks are left out). A net's wire is the half-perimeter of its pins'
# cells and ports, placed or routed alike, so that the two compare.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set repo [file dirname [file dirname [file normalize [info script]]]]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PATHS_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {[info exists ::env(PATHS_SPEF)]}]
read_sdc $repo/flow/xcvr.sdc
if {[info exists ::env(PATHS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
  set source "parasitics from $::env(PATHS_SPEF)"
} else {
  source $repo/flow/layer_rc_corners.tcl
  estimate_parasitics -placement
  set source "parasitics estimated from placement"
}
set unit [expr {[info exists ::env(PATHS_UNIT)] ? $::env(PATHS_UNIT) : "u_receive.gen_lane\[0\]."}]
set wanted [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 5}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc net_wire {net} {
  global dbu
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x1 < $x0} {
    return [list 0.0 half-perimeter]
  }
  return [list [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}] half-perimeter]
}

puts "lane_paths: $::env(PATHS_DB), $source"
set found 0
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string first $unit [string map {\\ ""} $endpoint]] != 0 || [regexp {/(RESET_B|SET_B)$} $endpoint]} {
    continue
  }
  set nets {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [lsearch -exact $nets [get_full_name $net]] < 0} {
      lappend nets [get_full_name $net]
    }
  }
  set length 0.0
  set kinds {}
  set longest 0.0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\[ \\[ \] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "lane_paths: net $name not in the database"
    }
    lassign [net_wire $net] wire kind
    set length [expr {$length + $wire}]
    set longest [expr {max($longest, $wire)}]
    dict set kinds $kind 1
  }
  puts [format "lane_paths: slack %.3f ns, %d nets, wire %.0f um (longest net %.0f um, %s), %s to %s" \
    [get_property $path slack] [llength $nets] $length $longest [join [dict keys $kinds] " and "] \
    [get_full_name [get_property $path startpoint]] $endpoint]
  if {[incr found] == $wanted} {
    break
  }
}
if {$found == 0} {
  error "lane_paths: no path ends in $unit"
}
