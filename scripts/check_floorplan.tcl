# Placed design against the floorplan and scan targets
# Run as: openroad -no_init -exit scripts/check_floorplan.tcl, with PLACED_DB
# naming the database. Every figure is printed; any miss, or anything that
# cannot be read, ends with a non-zero exit, unless the miss stands under
# its key in signoff/pending, where it is printed as open.

set failures 0
set open_items 0
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}

proc figure {name value verdict {target ""} {key ""}} {
  global failures open_items pending
  set listed [expr {$key ne "" && $key in $pending}]
  set mark [expr {$verdict ? "ok" : ($listed ? "OPEN" : "FAIL")}]
  puts [format "%-4s %-44s %s %s" $mark $name $value $target]
  if {!$verdict && $listed} {
    incr open_items
  } elseif {!$verdict} {
    incr failures
  }
}

proc check {} {
  global failures

  # inputs
  set db_file $::env(PLACED_DB)
  read_db $db_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  }
  set handle [open flow/config.mk]
  set config [read $handle]
  close $handle
  set handle [open flow/pin_order.cfg]
  set pin_order [read $handle]
  close $handle
  set handle [open rtl/xcvr_pkg.sv]
  if {![regexp {ECHO_LANES\s*=\s*(\d+)} [read $handle] -> echo_lanes]} {
    error "ECHO_LANES not found in rtl/xcvr_pkg.sv"
  }
  close $handle

  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

  # banks by name
  set banks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {gen_lane\\?\[(\d+)\\?\]} $name -> lane]} {
      dict set banks lane$lane $inst
    } elseif {[string match u_receive.u_dfe0.* $name]} {
      dict set banks feedback0 $inst
    } elseif {[string match u_receive.u_dfe1.* $name]} {
      dict set banks feedback1 $inst
    } elseif {[string match u_transmit.*u_bank0.* $name]} {
      dict set banks precoder0 $inst
    } elseif {[string match u_transmit.*u_bank1.* $name]} {
      dict set banks precoder1 $inst
    } elseif {[string match u_decoder.* $name]} {
      dict set banks decoder $inst
    } else {
      error "bank $name belongs to no unit"
    }
  }
  figure banks [dict size $banks] [expr {[dict size $banks] == $echo_lanes + 5}] "(ECHO_LANES $echo_lanes + 5)"
  if {[dict size $banks] != $echo_lanes + 5} {
    error "cannot go on without every bank"
  }

  # utilization
  # The synthesized netlist with scan flops: every cell but the buffers, tie
  # cells and spares that the flow adds.
  set cell_area 0.0
  set bank_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set bank_area [expr {$bank_area + $area}]
    } elseif {![regexp {^sg13g2_(buf|dlygate|tie|fill|decap|antenna)} [$master getName]] && ![string match spare_* [$inst getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $bank_area) / $core_area}]
  figure "cell area, synthesized with scan (um2)" [format %.0f $cell_area] 1
  figure "starting utilization (%)" [format %.1f $utilization] [expr {abs($utilization - 52.0) <= 2.0}] "(52 +- 2)" \
    starting_utilization
  set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
  figure "core width / height" [format "%.2f (%.1f x %.1f um)" $aspect [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]] \
    [expr {$aspect >= 1.8 && $aspect <= 2.2}] "(2 +- 0.2)"

  # pairs
  # Lanes pair up within each stack, as the floorplan builds them, with whole
  # pairs in the west stack; a lane left over is a single bank like the
  # decoder's.
  set west_lanes [expr {2 * (($echo_lanes + 2) / 4)}]
  set pairs [list {precoder0 precoder1} {feedback0 feedback1}]
  foreach {first last} [list 0 [expr {$west_lanes - 1}] $west_lanes [expr {$echo_lanes - 1}]] {
    for {set lane $first} {$lane + 1 <= $last} {incr lane 2} {
      lappend pairs [list lane$lane lane[expr {$lane + 1}]]
    }
  }
  set wanted_orient {}
  foreach pair $pairs {
    dict set wanted_orient [lindex $pair 0] MX
    dict set wanted_orient [lindex $pair 1] R0
  }

  # orientation and keep-outs
  # R0 has its pins on the south edge and MX on the north. Each bank has a
  # halo, and a hard blockage at least 10 um deep along its pin edge.
  set pin_keep_out 10.0
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend hard [$blockage getBBox]
    }
  }
  set keep_outs {}
  dict for {name inst} $banks {
    set orient [$inst getOrient]
    set wanted [expr {[dict exists $wanted_orient $name] ? [dict get $wanted_orient $name] : "R0"}]
    figure "$name orientation" $orient [expr {$orient eq $wanted}] "($wanted)"
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      figure "$name halo" none 0
      continue
    }
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set pin_edge [expr {$orient eq "MX" ? [$box yMax] : [$box yMin]}]
    set depth 0.0
    foreach area $hard {
      if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= $pin_edge && [$area yMax] >= $pin_edge} {
        set depth [expr {max($depth, [um [expr {$orient eq "MX" ? [$area yMax] - $pin_edge : $pin_edge - [$area yMin]}]])}]
      }
    }
    figure "$name keep-out on pin edge (um)" [format %.1f $depth] [expr {$depth >= $pin_keep_out}] "(>= $pin_keep_out)"
    if {$orient eq "MX"} {
      set y1 [expr {max($y1, $pin_edge + round($depth * $dbu))}]
    } else {
      set y0 [expr {min($y0, $pin_edge - round($depth * $dbu))}]
    }
    dict set keep_outs $name [list $x0 $y0 $x1 $y1]
  }

  # stacks
  # West: echo lanes below ECHO_LANES / 2 and the precoder pair; east: the
  # rest, the feedback pair and the decoder's bank.
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set centre_y [expr {($core_y0 + $core_y1) / 2}]
  set stacks {west {} east {}}
  dict for {name inst} $banks {
    if {[regexp {lane(\d+)} $name -> lane]} {
      set stack [expr {$lane < $west_lanes ? "west" : "east"}]
    } else {
      set stack [expr {[string match precoder* $name] ? "west" : "east"}]
    }
    dict lappend stacks $stack $name
    set box [$inst getBBox]
    set side [expr {[um [$box xMax]] < $middle ? "west" : ([um [$box xMin]] > $middle ? "east" : "centre")}]
    figure "$name stack" $side [expr {$side eq $stack}] "($stack)"
  }
  dict for {stack names} $stacks {
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    set loop_bottom 1e9
    set other_top -1e9
    foreach name $names {
      set inst [dict get $banks $name]
      set box [$inst getBBox]
      set halo [$inst getHalo]
      set x0 [expr {min($x0, [um [expr {[$box xMin] - [$halo xMin]}]])}]
      set y0 [expr {min($y0, [um [expr {[$box yMin] - [$halo yMin]}]])}]
      set x1 [expr {max($x1, [um [expr {[$box xMax] + [$halo xMax]}]])}]
      set y1 [expr {max($y1, [um [expr {[$box yMax] + [$halo yMax]}]])}]
      if {[string match lane* $name] || [string match feedback* $name]} {
        set loop_bottom [expr {min($loop_bottom, [um [$box yMin]])}]
      } else {
        set other_top [expr {max($other_top, [um [$box yMax]])}]
      }
    }
    set inside [expr {$x0 >= $core_x0 - 1e-3 && $y0 >= $core_y0 - 1e-3 && $x1 <= $core_x1 + 1e-3 && $y1 <= $core_y1 + 1e-3}]
    figure "$stack stack with halos (um)" [format "%.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1] $inside \
      [format "(core %.1f %.1f %.1f %.1f)" $core_x0 $core_y0 $core_x1 $core_y1]
    figure "$stack loop banks above the others" [format "%.0f > %.0f um" $loop_bottom $other_top] \
      [expr {$loop_bottom > $other_top}]
  }

  # pairs and channels
  # Each pair's upper bank is R0 straight above its MX partner, with the
  # channel between their pin edges. The decoder's channel runs along the
  # south edge of the core.
  set channels {}
  foreach pair $pairs {
    lassign $pair lower_name upper_name
    set lower [[dict get $banks $lower_name] getBBox]
    set upper [[dict get $banks $upper_name] getBBox]
    set aligned [expr {[$lower xMin] == [$upper xMin] && [$lower yMax] < [$upper yMin]}]
    figure "pair $lower_name under $upper_name" [expr {$aligned ? "aligned" : "apart"}] $aligned
    lappend channels "$lower_name/$upper_name" [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
  }
  set decoder [[dict get $banks decoder] getBBox]
  set below 1
  dict for {name inst} $banks {
    if {$name ne "decoder" && [[$inst getBBox] yMin] < [$decoder yMin] && [[$inst getBBox] xMin] == [$decoder xMin]} {
      set below 0
    }
  }
  figure "decoder bank lowest in its stack" [expr {$below ? "yes" : "no"}] $below
  lappend channels decoder [list [$decoder xMin] [$core yMin] [$decoder xMax] [$decoder yMin]]

  # density in each channel, and cells in halos
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cells [$inst getBBox]
    }
  }
  foreach {name channel} $channels {
    lassign $channel x0 y0 x1 y1
    set used 0.0
    foreach box $cells {
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set used [expr {$used + double($dx) * $dy}]
      }
    }
    set density [expr {$used / (double($x1 - $x0) * ($y1 - $y0))}]
    figure "channel $name density" [format "%.2f (%.0f um high)" $density [um [expr {$y1 - $y0}]]] \
      [expr {$density <= 0.80}] "(<= 0.80)"
  }
  # units beyond their channel
  # Nothing crosses a bank north-south, so an engine's cells that lie beside
  # the stack but outside the engine's own channel route round a bank. Only
  # named cells (registers, mostly) carry their unit's name.
  set unit_channels {}
  foreach {name channel} $channels {
    foreach bank [split $name /] {
      dict set unit_channels $bank $channel
    }
  }
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_receive\.gen_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
      set unit lane$lane
    } elseif {[regexp {^u_receive\.gen_pair\\?\[(\d+)\\?\]\.} $name -> pair]} {
      set unit lane[expr {2 * $pair}]
    } elseif {[regexp {^u_receive\.u_dfe([01])\.} $name -> bank]} {
      set unit feedback$bank
    } elseif {[string match u_transmit.u_precoder.* $name]} {
      set unit precoder0
    } else {
      continue
    }
    if {![dict exists $unit_channels $unit] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [dict get $unit_channels $unit] x0 y0 x1 y1
    set box [$inst getBBox]
    set beside [expr {[$box xMax] > $x0 && [$box xMin] < $x1}]
    set inside [expr {[$box yMin] >= $y0 && [$box yMax] <= $y1}]
    if {$beside && !$inside} {
      dict incr strays $unit
      if {[info exists ::env(LIST_STRAYS)]} {
        puts "stray $unit $name [um [$box xMin]] [um [$box yMin]]"
      }
    }
  }
  foreach unit [lsort [dict keys $unit_channels]] {
    set count [expr {[dict exists $strays $unit] ? [dict get $strays $unit] : 0}]
    figure "$unit cells beside the stack outside their channel" $count [expr {$count == 0}] "(0)" unit_containment
  }

  dict for {name keep_out} $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    set intruders 0
    foreach cell $cells {
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        incr intruders
      }
    }
    figure "$name cells in keep-out" $intruders [expr {$intruders == 0}]
  }

  # pins against the pin order file
  set listed {}
  foreach line [split $pin_order "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line edge port
    dict lappend listed $edge $port
  }
  set die [$block getDieArea]
  dict for {edge ports} $listed {
    set positions {}
    set wrong {}
    foreach port $ports {
      set bterms {}
      foreach bterm [$block getBTerms] {
        if {[regexp "^[regsub -all {[][\\]} $port {\\&}](\\\[(\\d+)\\\])?$" [$bterm getName] -> - bit]} {
          lappend bterms [list [expr {$bit eq "" ? 0 : $bit}] $bterm]
        }
      }
      if {![llength $bterms]} {
        error "pin order names $port, which is no port"
      }
      foreach entry [lsort -integer -index 0 $bterms] {
        set bterm [lindex $entry 1]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set on [dict get {west xMin east xMax north yMax south yMin} $edge]
        if {[$box $on] != [$die $on]} {
          lappend wrong [$bterm getName]
        }
        lappend positions [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
      }
    }
    set ordered [expr {$positions eq [lsort -integer $positions]}]
    figure "$edge pins on their edge" "[llength $positions] pins, [llength $wrong] off" [expr {![llength $wrong]}]
    figure "$edge pins in file order" [expr {$ordered ? "yes" : "no"}] $ordered
  }

  # output ports driven from flops, across the flow's port buffers
  set outputs 0
  set gated {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    set net [$bterm getNet]
    set source none
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[$master isSequential]} {
        set source flop
        break
      } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set source [$master getName]
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$source ne "flop"} {
      lappend gated "[$bterm getName] ($source)"
    }
  }
  figure "outputs driven from a flop" "$outputs ports, [llength $gated] not [join $gated {, }]" \
    [expr {$outputs > 0 && ![llength $gated]}]

  # routing layers
  regexp {MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
  regexp {MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
  set tech [[ord::get_db] getTech]
  set db_min [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set db_max [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  figure "routing layers (config.mk)" "$min_layer $max_layer" [expr {$min_layer eq "Metal1" && $max_layer eq "Metal5"}] "(Metal1 Metal5)"
  figure "routing layers (database)" "$db_min $db_max" [expr {$db_min eq "Metal1" && $db_max eq "Metal5"}] "(Metal1 Metal5)"

  # scan chains
  # Each chain is traced from scan_in through SCD and Q pins, across any
  # buffers, to scan_out. A chain holds flops of one clock only.
  proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return none
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        return none
      }
      set iterm [$driver findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$driver findITerm A]
      }
      if {$iterm eq "NULL"} {
        return none
      }
    }
    return none
  }
  proc follow {net} {
    # next scan input or scan output port on a net, across buffers
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set output [[$iterm getInst] findITerm X]
        if {[$output getNet] ne "NULL"} {
          set found [follow [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
    return ""
  }
  set chained {}
  set chain_count 0
  for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      figure "chain $chain" "no scan_in" 0
      continue
    }
    set clocks {}
    set length 0
    set last ""
    set end [follow [$port getNet]]
    while {[lindex $end 0] eq "flop"} {
      set flop [lindex $end 1]
      if {[dict exists $chained [$flop getName]]} {
        set end loop
        break
      }
      dict set chained [$flop getName] 1
      dict incr clocks [clock_port [$flop findITerm CLK]]
      incr length
      set last [$flop getName]
      set q [[$flop findITerm Q] getNet]
      set end [expr {$q eq "NULL" ? "" : [follow $q]}]
    }
    set wanted [expr {$chain < 8 ? "clk" : "pclk"}]
    set good [expr {$end eq [list port "scan_out\[$chain\]"] && [dict keys $clocks] eq $wanted && ![string match *first_stage* $last]}]
    figure "chain $chain" "$length flops, clocks [dict keys $clocks], ends at [lindex $end 1]" $good "($wanted, scan_out\[$chain\])"
    if {$good} {
      incr chain_count
    }
  }
  figure "scan chains" $chain_count [expr {$chain_count == 9}] "(9)"
  set plain {}
  set loose 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match sg13g2_slgcp* [$master getName]] || [$master isBlock]} {
      continue
    }
    if {[$master findMTerm SCD] eq "NULL"} {
      if {![string match *first_stage* [$inst getName]]} {
        lappend plain [$inst getName]
      }
    } elseif {![dict exists $chained [$inst getName]]} {
      incr loose
    }
  }
  figure "plain flops outside synchronizer first stages" [llength $plain] [expr {![llength $plain]}]
  figure "scan flops in no chain" $loose [expr {$loose == 0}]
}

if {[catch check message]} {
  puts "FAIL cannot complete the check: $message"
  exit 1
}
puts "check_floorplan: $failures failures, $open_items open in signoff/pending"
exit [expr {$failures ? 1 : 0}]
