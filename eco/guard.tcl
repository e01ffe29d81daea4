# Impulse-noise guard on the base revision's spare cells, a metal-only ECO of
# its final database

set repo [file dirname [file dirname [file normalize [info script]]]]
set base_db $::env(GUARD_BASE_DB)
set work_dir $::env(GUARD_WORK_DIR)
set result_db $::env(GUARD_RESULT_DB)
set started [clock seconds]
file mkdir $work_dir

proc step {message} {
  puts [format "guard: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

read_db $base_db
set db [ord::get_db]
set block [ord::get_db_block]
source $repo/flow/fastroute.tcl
step "read $base_db"

# The global router starts counting edits here, so that only the nets
# whose pins change get new guides.
global_route -start_incremental

# queries
proc unescaped {name} {
  return [string map {\\ {}} $name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]
}

# Antenna diodes do not count against the kit's fanout limit.
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [master_of $iterm] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Registers by their RTL names, from flops named name$cell or name.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [lindex [split [unescaped [$inst getName]] \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "guard: no register $name in [set ::base_db]"
  }
  return [dict get $::registers $name]
}

proc registers_matching {pattern} {
  set found [dict values [dict filter $::registers key $pattern]]
  if {![llength $found]} {
    error "guard: no register matches $pattern"
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "guard: [$inst getName] $pin has no net"
  }
  return $net
}

# Every net that carries the signal of a net through buffers: up to the
# root of its buffer tree and then all of the tree.
proc buffer_tree {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [master_of $iterm]]} {
      break
    }
    set net [pin_net [$iterm getInst] A]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [master_of $iterm]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

proc span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] px py
    lappend xs $px
    lappend ys $py
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The net of the signal's buffer tree that has room for count more loads
# and is nearest to x y, counting its own span too, or else an inverter's
# output from that tree, as {net inverted}. A tapped net is routed again
# whole, so a short one near the site costs least, and long ones risk the
# antenna rule. Loads that the patch has already claimed count too.
set claimed {}
proc tap {net x y count} {
  set best {}
  foreach inverted {0 1} {
    foreach candidate [buffer_tree $net] {
      set nets [list $candidate]
      if {$inverted} {
        set nets {}
        foreach iterm [$candidate getITerms] {
          if {[$iterm isInputSignal] && [regexp {^sg13g2_inv_[0-9]+$} [master_of $iterm]]} {
            lappend nets {*}[buffer_tree [[[$iterm getInst] findITerm Y] getNet]]
          }
        }
      }
      foreach option $nets {
        set used [expr {[loads $option] + ([dict exists $::claimed $option] ? [dict get $::claimed $option] : 0)}]
        if {$used + ($inverted ? 1 : $count) > 8} {
          continue
        }
        set d [expr {[distance $option $x $y] + [span $option]}]
        if {![llength $best] || $d < [lindex $best 2]} {
          set best [list $option $inverted $d]
        }
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    error "guard: no net of [$net getName]'s buffer tree has room for $count more loads"
  }
  lassign $best option inverted
  dict incr ::claimed $option [expr {$inverted ? 1 : $count}]
  return [list $option $inverted]
}

# The net where a bank error register's input leaves its copy: back from
# each register's D through buffers to the first gate. Every register must
# reach the same net, and its tree must feed nothing else.
proc copy_output {pattern} {
  set roots {}
  set ends {}
  foreach inst [registers_matching $pattern] {
    set net [pin_net $inst D]
    lappend ends [[$inst findITerm D] getId]
    for {set depth 0} {$depth < 64} {incr depth} {
      set iterm [driver $net]
      if {$iterm eq "" || ![is_buffer [master_of $iterm]]} {
        break
      }
      set net [pin_net [$iterm getInst] A]
    }
    lappend roots $net
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    error "guard: the registers $pattern start from [llength $roots] nets, not one"
  }
  set root [lindex $roots 0]
  foreach net [buffer_tree $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [master_of $iterm]] && [master_of $iterm] ne "sg13g2_antennanp"
          && [$iterm getId] ni $ends} {
        error "guard: [$root getName] also feeds [[$iterm getInst] getName], not only $pattern"
      }
    }
  }
  return $root
}

# free spares by site and master
# A spare is free while its inputs (a flop's D) hang on tie cells.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source ne "" && [string match sg13g2_tie* [master_of $source]]}]
}

set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp "^spare_(.+)_[string range $master 7 end]_\[0-9\]+\$" [$inst getName] -> site]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([[$inst getMaster] isSequential] ? [[$iterm getMTerm] getName] eq "D" : 1)
        && ![tied $iterm]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $site $inst
  }
}
set handle [open $work_dir/spares.txt w]
dict for {site insts} $spares {
  set counts {}
  foreach inst $insts {
    dict incr counts [[$inst getMaster] getName]
  }
  dict for {master count} $counts {
    puts $handle "$site $master $count"
  }
}
close $handle

# patch, synthesized onto the free spares' types
exec python3 $repo/eco/patch_synth.py $work_dir $work_dir/spares.txt >@ stdout 2>@ stderr
source $work_dir/patch_cells.tcl
step "patch of [llength $patch_cells] cells synthesized"

# where each patch port meets the base
# Inputs are tapped from a register's output or from its input's driver,
# and outputs take over a net from its driver, which then drives the
# patch's input of the same name with _in.
set sources {}
set splices {}
foreach copy {echo feedback} ends {
  {u_receive.gen_lane\[*\].u_lane.error_q\[BIT\]} {u_receive.u_dfe*.error_q\[BIT\]}
} {
  for {set bit 0} {$bit < 4} {incr bit} {
    dict set sources ${copy}_after_go\[$bit\] [pin_net [register u_receive.u_timer.after_go\[$bit\]] Q]
  }
  for {set bit 4} {$bit < 16} {incr bit} {
    dict set sources ${copy}_error_next\[$bit\] [pin_net [register u_receive.u_hub.u_${copy}_error.error_q\[$bit\]] D]
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    dict set splices ${copy}_scaled\[$bit\] [copy_output [string map [list BIT $bit] $ends]]
  }
}
dict set sources register_decode [pin_net [register u_access.decode] Q]
dict set sources register_access_write [pin_net [register u_access.access_write] Q]
dict set sources register_local_done [pin_net [register u_access.local_done] Q]
dict set sources register_status_select [pin_net [register u_access.register_select\[2\]] Q]
for {set bit 2} {$bit < 16} {incr bit} {
  dict set sources register_access_address\[$bit\] [pin_net [register u_access.access_address\[$bit\]] Q]
}
for {set bit 0} {$bit < 7} {incr bit} {
  dict set sources register_access_data\[$bit\] [pin_net [register u_access.access_data\[$bit\]] Q]
  dict set splices register_read_out\[$bit\] [register u_access.acknowledge_data\[$bit\]]
}

# Each flop of the patch takes its reset from the tree that resets these
# registers of its RTL neighbours.
set resets [dict create \
  echo_rst_n [pin_net [register u_receive.u_hub.u_echo_error.error_q\[0\]] RESET_B] \
  feedback_rst_n [pin_net [register u_receive.u_hub.u_feedback_error.error_q\[0\]] RESET_B] \
  register_rst_n [pin_net [register u_access.register_select\[0\]] RESET_B]]

# spare for each patch cell
# Flops go first, then gates in order, each to the free spare of its master
# nearest to the base pins that it connects to, or to its site's middle.
proc site_middle {site} {
  set xs {}
  set ys {}
  foreach inst [dict get $::spares $site] {
    lassign [location $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc target {site pins} {
  set xs {}
  set ys {}
  foreach {pin name} $pins {
    set nets {}
    if {[dict exists $::sources $name]} {
      set nets [list [dict get $::sources $name]]
    }
    foreach net $nets {
      set iterm [driver $net]
      if {$iterm ne ""} {
        lassign [location [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return [site_middle $site]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc take_spare {site master x y} {
  set best ""
  foreach inst [dict get $::spares $site] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [location $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  if {$best eq ""} {
    error "guard: no free $master left at $site"
  }
  set inst [lindex $best 0]
  dict set ::spares $site [lsearch -all -inline -not -exact [dict get $::spares $site] $inst]
  return $inst
}

set bound {}
foreach sequential {1 0} {
  foreach cell $patch_cells {
    lassign $cell site name master pins
    if {[string match *dfrbpq* $master] != $sequential} {
      continue
    }
    dict set bound $name [take_spare $site $master {*}[target $site $pins]]
  }
}

# edits, planned first
# Each edit is kept as {kind iterm net} and made later in one of two routing
# rounds, so that the long nets can be routed on their own.
set edits {}

proc plan {kind iterm {net ""}} {
  if {$kind eq "free"} {
    set net [$iterm getNet]
  }
  lappend ::edits [list $kind $iterm $net]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] "guard_[regsub -all {[^A-Za-z0-9_\[\]]} $name _]"]
  if {$net eq "NULL"} {
    error "guard: could not create a net for $name"
  }
  return $net
}

# nets of the patch
# A flop's Q keeps the net that takes it along its scan chain. Spliced
# outputs take the base net over, and their drivers move to a new one.
set patch_nets {}
foreach cell $patch_cells {
  lassign $cell site name master pins
  if {[string match *dfrbpq* $master]} {
    dict set patch_nets [dict get $pins Q] [pin_net [dict get $bound $name] Q]
  }
}
dict for {port target} $splices {
  if {[string match register_read_out* $port]} {
    set iterm [$target findITerm D]
    set net [new_net $port]
    dict set patch_nets [string map {_out _in} $port] [$iterm getNet]
    dict set patch_nets $port $net
  } else {
    set iterm [driver $target]
    set net [new_net [string map {scaled scaled_in} $port]]
    dict set patch_nets [string map {scaled scaled_in} $port] $net
    dict set patch_nets $port $target
  }
  plan disconnect $iterm [$iterm getNet]
  plan connect $iterm $net
}

# loads of each patch net, for the taps
set port_loads {}
foreach cell $patch_cells {
  lassign $cell site name master pins
  foreach {pin net_name} $pins {
    if {$pin ni {Q X Y CLK RESET_B}} {
      dict lappend port_loads $net_name [list $site [dict get $bound $name]]
    }
  }
}

# taps, with an inverter from the site's leftover spares where only the
# inverted signal has room
proc invert_at {site source name} {
  foreach master {sg13g2_inv_1 sg13g2_nor2_1 sg13g2_nand2_1} {
    if {[catch {take_spare $site $master {*}[site_middle $site]} inst]} {
      continue
    }
    $inst setDoNotTouch 0
    set net [new_net $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        plan free $iterm
        plan connect $iterm $source
      } elseif {[$iterm isOutputSignal]} {
        plan connect $iterm $net
      }
    }
    puts "guard: $name inverted again by [$inst getName]"
    return $net
  }
  error "guard: no spare left at $site to invert $name"
}

dict for {name source} $sources {
  if {![dict exists $port_loads $name]} {
    error "guard: the patch does not use $name"
  }
  set users [dict get $port_loads $name]
  lassign [location [lindex $users 0 1]] x y
  lassign [tap $source $x $y [llength $users]] net inverted
  puts [format "guard: %s from %s%s, %d loads before" $name [$net getName] [expr {$inverted ? " inverted" : ""}] \
    [loads $net]]
  if {$inverted} {
    set net [invert_at [lindex $users 0 0] $net $name]
  }
  dict set patch_nets $name $net
}

# spares rewired
proc trace_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm [driver $net]
    if {$iterm eq "" || ![is_buffer [master_of $iterm]]} {
      return ""
    }
    set net [pin_net [$iterm getInst] A]
  }
  return ""
}

set used {}
foreach cell $patch_cells {
  lassign $cell site name master pins
  set inst [dict get $bound $name]
  $inst setDoNotTouch 0
  dict incr used "$site $master"
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK"} {
      if {$net_name ne "clk" || [trace_clock [$iterm getNet]] ne "clk"} {
        error "guard: [$inst getName] is not clocked from clk through buffers alone"
      }
      continue
    }
    if {$pin eq "Q"} {
      continue
    }
    if {$pin eq "RESET_B"} {
      lassign [location $inst] x y
      lassign [tap [dict get $resets $net_name] $x $y 1] net inverted
      if {$inverted} {
        error "guard: no reset net near [$inst getName] has room for it"
      }
    } else {
      if {![dict exists $patch_nets $net_name]} {
        dict set patch_nets $net_name [new_net $net_name]
      }
      set net [dict get $patch_nets $net_name]
    }
    if {[$iterm isInputSignal]} {
      plan free $iterm
    } elseif {[$iterm getNet] ne "NULL"} {
      plan disconnect $iterm [$iterm getNet]
    }
    plan connect $iterm $net
  }
}
dict for {key count} $used {
  puts "guard: $key $count"
}

# register names
# Equivalence and the RTL comparison pair registers by instance or output
# net name. The spare flops keep their own names, so their outputs take the
# names that the guard revision's synthesis gives the same registers.
set register_names {
  echo_error/guarded u_receive.u_hub.u_echo_error.u_guard.guarded
  impulse u_receive.u_hub.u_echo_error.u_guard.impulse
  feedback_error/guarded u_receive.u_hub.u_feedback_error.u_guard.guarded
  register_file/impulse_status u_access.status[6]
  register_file/guard_select u_access.register_select[8]
  threshold[0] u_access.guard_threshold[0]
  threshold[1] u_access.guard_threshold[1]
  threshold[2] u_access.guard_threshold[2]
  threshold[3] u_access.guard_threshold[3]
  threshold[4] u_access.guard_threshold[4]
  threshold[5] u_access.guard_threshold[5]
}
set handle [open $::env(GUARD_NETLIST)]
set netlist [read $handle]
close $handle
foreach cell $patch_cells {
  lassign $cell site name master pins
  if {![string match *dfrbpq* $master]} {
    continue
  }
  set register [dict get $register_names [dict get $pins Q]]
  set pattern "\\\\[string map {[ {\[} ] {\]} . {\.}} $register]\\\$\\S* +\\((\[^;\]*)\\);"
  if {![regexp -- $pattern $netlist -> body] || ![regexp {\.Q\(\\?(\S+) ?\)} $body -> output]} {
    error "guard: no register $register in $::env(GUARD_NETLIST)"
  }
  set output [string map {[ {\[} ] {\]}} $output]
  set inst [dict get $bound $name]
  if {[$block findNet $output] ne "NULL"} {
    error "guard: the base already has a net $output"
  }
  [[$inst findITerm Q] getNet] rename $output
  puts "guard: $register on [$inst getName], output $output"
}

# long nets
# A net whose pins will span more than 150 um is routed from Metal4 up.
# Routed from Metal1, ten such nets broke the antenna rule on long Metal3
# runs, and a diode would need room that the fill holds. Routing every
# touched net from Metal4 up crowded the via stacks beside their pins
# instead (2,084 router violations, still 1,489 after three passes).
set pins_after {}
foreach edit $edits {
  lassign $edit kind iterm net
  set id [$net getId]
  if {![dict exists $pins_after $id]} {
    dict set pins_after $id {}
    foreach other [$net getITerms] {
      dict set pins_after $id [$other getId] $other
    }
  }
  if {$kind eq "connect"} {
    dict set pins_after $id [$iterm getId] $iterm
  } else {
    dict unset pins_after $id [$iterm getId]
  }
}
set long {}
set long_span [ord::microns_to_dbu 150.0]
dict for {id pins} $pins_after {
  set xs {}
  set ys {}
  foreach iterm [dict values $pins] {
    lassign [location [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $long_span} {
    dict set long $id 1
  }
}

# An edit of a pin goes to the first round when it connects the pin to a
# long net or takes it off one, and so does the pin's disconnection ahead of
# its connection to a long net.
set first {}
set count [llength $edits]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $edits $index] kind iterm net
  if {[dict exists $long [$net getId]]} {
    dict set first $index 1
    if {$kind eq "connect"} {
      for {set earlier [expr {$index - 1}]} {$earlier >= 0} {incr earlier -1} {
        if {[lindex $edits $earlier 1] eq $iterm} {
          dict set first $earlier 1
        }
      }
    }
  }
}

# Every net that an edit reaches is routed again, tie nets left empty are
# removed, and their tie cells stay in place unconnected.
set touched {}
proc apply_edits {round} {
  set count [llength $::edits]
  for {set index 0} {$index < $count} {incr index} {
    if {[dict exists $::first $index] != ($round == 1)} {
      continue
    }
    lassign [lindex $::edits $index] kind iterm net
    if {$kind eq "connect"} {
      $iterm connect $net
      dict set ::touched [$net getId] $net
    } else {
      $iterm disconnect
      if {$kind eq "free" && [llength [$net getITerms]] <= 1} {
        dict unset ::touched [$net getId]
        odb::dbNet_destroy $net
      } else {
        dict set ::touched [$net getId] $net
      }
    }
  }
}

proc destroy_wires {} {
  foreach net [dict values $::touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# routing, long nets first
set_routing_layers -signal Metal4-Metal5
apply_edits 1
destroy_wires
global_route -end_incremental
step "[dict size $long] long nets routed globally from Metal4"

global_route -start_incremental
source $repo/flow/fastroute.tcl
apply_edits 2
destroy_wires
global_route -end_incremental
step "[llength $patch_cells] spares bound, [dict size $touched] nets touched and routed globally"

# Every touched net must stay within the kit's fanout of 8.
foreach net [dict values $touched] {
  if {[loads $net] > 8} {
    error "guard: [$net getName] has [loads $net] loads after the patch"
  }
  if {[driver $net] eq ""} {
    error "guard: [$net getName] has no driver after the patch"
  }
}

detailed_route -output_drc $work_dir/route_drc.rpt -output_maze $work_dir/maze.log -verbose 1
step "detailed routing"

set unrouted 0
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "guard: [$net getName] is not routed"
    incr unrouted
  }
}
if {$unrouted} {
  error "guard: $unrouted touched nets are not routed"
}
if {[file size $work_dir/route_drc.rpt] > 0} {
  error "guard: detailed routing left violations, see $work_dir/route_drc.rpt"
}

# A copy of the routed database before any diode, to restart the antenna
# rounds from.
write_db $work_dir/routed.odb
source $repo/eco/antenna_diodes.tcl

write_db $result_db
set handle [open $work_dir/touched_nets.txt w]
foreach net [dict values $touched] {
  puts $handle [$net getName]
}
close $handle
step "wrote $result_db"
