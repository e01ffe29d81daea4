# Synthesis of xcvr to the IHP SG13G2 cells, run as yosys -c from the repository root
package require json
yosys -import

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_json [setting DESIGN_JSON design.json]
set output_dir [setting SYNTH_DIR build/xcvr]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
file mkdir $output_dir

# sources
set handle [open $design_json]
set design [::json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set defines {}
if {[dict exists $design defines]} {
  foreach name [dict get $design defines] {
    lappend defines -D $name
  }
}

# The banks and the clock-gate cell stay black boxes from their Liberty views.
read_liberty -lib -overwrite $cell_lib
read_liberty -lib -overwrite $sram_lib
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$defines {*}[dict get $design files]
hierarchy -check -top $top

# coarse synthesis, hierarchy kept
# Multipliers are Booth-encoded and adders get Kogge-Stone carries. With the
# default ripple carry, a 40-bit accumulate alone takes 4 ns at the slow corner.
synth -top $top -booth -run :fine
opt -full
synth -top $top -extra-map +/choices/kogge-stone.v -run fine:check

# Flops are named after the register they hold, so that equivalence and scan
# scripts find them by their RTL names.
splitnets
yosys rename -wire {t:$_*DFF*}

# flops and latches
dfflibmap -liberty $cell_lib -dont_use sg13g2_dfrbp_2
opt -purge

# logic, mapped for delay
# The script is the flow's ABC_AREA one, which maps for delay: on this kit it
# gives faster logic than the default script for a few percent of area.
set constraints $output_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
setundef -zero
abc -liberty $cell_lib -constr $constraints -D 7272 \
  -dont_use sg13g2_lgcp_1 -dont_use sg13g2_slgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_dfrbp_2 \
  -script +strash\;dch\;map,-B,0.9\;topo\;stime,-c\;buffer,-c\;upsize,-c\;dnsize,-c
opt_clean -purge

# cells and area of each unit before flattening
# Buffers from ABC are left out of the counts, as the flow removes them, and
# each flop is counted at the area of its scan twin.
set scan_flop_area 63.504
tee -q -o $output_dir/synth_hierarchy.json stat -json -hierarchy -liberty $cell_lib -liberty $sram_lib -top $top
set handle [open $output_dir/synth_hierarchy.json]
set modules [dict get [::json::json2dict [read $handle]] modules]
close $handle
set rows {}
foreach module [dict keys $modules] {
  if {$module eq "\\$top"} {
    set unit "$top, total"
  } elseif {![regexp {^\\([^$]+)\$[^.]+\.(.+)$} $module -> type unit]} {
    continue
  } elseif {[llength [split $unit .]] > 3 || $type in {sram_64x64 clock_gate synchronizer}} {
    continue
  }
  set cells 0
  set flops 0
  set area 0.0
  set banks 0
  dict for {type entry} [dict get $modules $module num_cells_by_type] {
    set count [dict get $entry count]
    if {[string match sg13g2_buf_* $type]} {
      continue
    } elseif {[string match RM_IHPSG13_* $type]} {
      incr banks $count
    } elseif {[string match sg13g2_dfrbp* $type]} {
      incr flops $count
      incr cells $count
      set area [expr {$area + $count * $scan_flop_area}]
    } else {
      incr cells $count
      set area [expr {$area + [dict get $entry area]}]
    }
  }
  lappend rows [list $unit $cells $flops $area $banks]
}
set report [open $output_dir/synth_units.txt w]
puts $report "Cells without ABC buffers and tie cells, flops at scan-flop area, banks apart"
puts $report [format "%-40s %8s %7s %12s %5s" unit cells flops "area um2" banks]
foreach row [lsort -index 0 $rows] {
  lassign $row unit cells flops area banks
  set indent [string repeat "  " [expr {[regexp -all {(^|\.)u_} $unit] - 1}]]
  puts $report [format "%-40s %8d %7d %12.0f %5d" $indent$unit $cells $flops $area $banks]
}
close $report

# flat netlist
flatten
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
tee -q -o $output_dir/synth_stat.txt stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $output_dir/synth_check.txt check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $output_dir/synth.v
