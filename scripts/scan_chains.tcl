# Chain trace and netlist of a database, for scripts/scan_shift.sh

set database $::env(SCAN_DB)
set out_dir $::env(SCAN_DIR)
read_db $database
set block [ord::get_db_block]
set problems {}

# netlist and macro black boxes
# A net named like an instance is renamed in this session only, because
# Verilog keeps both in one name space and no simulator reads the clash.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
if {$renamed} {
  puts "note: $renamed nets share their name with an instance and are renamed with _net in the netlist"
}
write_verilog $out_dir/xcvr.v

proc port_declarations {master} {
  set ports {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    if {![dict exists $ports $name]} {
      dict set ports $name [list [string tolower [$mterm getIoType]] $bit]
    } else {
      lassign [dict get $ports $name] direction high
      dict set ports $name [list $direction [expr {max($high, $bit)}]]
    }
  }
  return $ports
}

set stubs [open $out_dir/macros.v w]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
    set ports [port_declarations $master]
    puts $stubs "module [$master getName] ([join [dict keys $ports] {, }]);"
    dict for {name entry} $ports {
      lassign $entry direction high
      set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
      puts $stubs "  $direction $range$name;"
      if {$direction eq "output"} {
        puts $stubs "  assign $name = '0;"
      }
    }
    # A bank must stay disabled while the chains shift.
    if {[dict exists $ports A_MEN] && [dict exists $ports A_CLK]} {
      puts $stubs "  always @(posedge A_CLK) if (A_MEN !== 1'b0) \$display(\"MEMORY ENABLED: %m has A_MEN high at a clock edge\");"
    }
    puts $stubs "endmodule"
  }
}
close $stubs

# buffers, inverters and delay cells that a chain or a clock may pass
proc pass_polarity {master_name} {
  if {[regexp {^sg13g2_(buf|dlygate4sd[0-9])_[0-9]+$} $master_name]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master_name]} {
    return 1
  }
  return -1
}

# Every SCD pin and scan_out port reached from a net through buffers and
# inverters, with the inversion on the way.
proc scan_loads {start_net start_polarity} {
  set found {}
  set queue [list [list $start_net $start_polarity]]
  set seen {}
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net polarity
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $polarity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $polarity]
        continue
      }
      set inversion [pass_polarity [[$inst getMaster] getName]]
      if {$inversion >= 0} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$polarity ^ $inversion}]]
        }
      }
    }
  }
  return $found
}

# clock port of a flop, through buffers, inverters and clock gates
array set clock_of_net {}
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  if {[info exists ::clock_of_net($net)]} {
    return $::clock_of_net($net)
  }
  set source "unknown"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq "unknown"} {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set master_name [[$inst getMaster] getName]
      set inversion [pass_polarity $master_name]
      if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master_name]} {
        set source [clock_source [$inst findITerm CLK]]
      } elseif {$inversion >= 0} {
        set source [clock_source [$inst findITerm A]]
        if {$inversion} {
          set source [expr {[string match "inverted *" $source] ? [string range $source 9 end] : "inverted $source"}]
        }
      } else {
        set source "$master_name [$inst getName]"
      }
    }
  }
  set ::clock_of_net($net) $source
  return $source
}

# chains
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}

set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set clocks {}
  set first_stages {}
  set polarity 0
  set end ""
  set net [$port getNet]
  set previous "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set loads [scan_loads $net $polarity]
    if {[llength $loads] == 0} {
      lappend problems "chain $chain breaks after $previous: its output reaches no SCD pin and no scan_out port"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
      lappend problems "chain $chain forks after $previous into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] kind target polarity
    if {$kind eq "port"} {
      set end $target
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain from scan_in\[$chain\] ends at $target"
      }
      break
    }
    if {![dict exists $scan_flops $target]} {
      lappend problems "chain $chain reaches [$target getName], which is not a scan flop"
      break
    }
    if {[dict get $scan_flops $target]} {
      lappend problems "chain $chain reaches [$target getName] a second time"
      break
    }
    dict set scan_flops $target 1
    lappend flops $target
    set previous [$target getName]
    dict incr clocks [clock_source [$target findITerm CLK]]
    if {[regexp {(^|\.)first_stage} $previous]} {
      lappend first_stages $previous
    }

    # Q carries the chain, or Q_N with one more inversion.
    set output [$target findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$target findITerm Q_N]
      set polarity [expr {!$polarity}]
    }
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
      lappend problems "chain $chain breaks at $previous, whose output is unconnected"
    }
  }
  lappend chains [dict create flops $flops clocks $clocks first_stages $first_stages polarity $polarity end $end]
}

# chain table
set table [open $out_dir/chains.txt w]
set order [open $out_dir/chain_order.txt w]
puts [format "%-6s %7s  %-9s %-9s %-12s %s" chain length clock inverted first_stage end]
set chain 0
set core_chains 0
set apb_chains 0
foreach entry $chains {
  set length [llength [dict get $entry flops]]
  set clocks [dict keys [dict get $entry clocks]]
  set clock [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join $clocks +]}]
  set first_stages [dict get $entry first_stages]
  set end [dict get $entry end]
  puts [format "%-6d %7d  %-9s %-9s %-12s %s" $chain $length $clock \
    [expr {[dict get $entry polarity] ? "yes" : "no"}] [llength $first_stages] [expr {$end eq "" ? "-" : $end}]]
  puts $table "$chain $length [string map {{ } _} $clock]"
  set position 0
  foreach inst [dict get $entry flops] {
    puts $order "$chain [incr position] [$inst getName]"
  }
  if {[llength $clocks] > 1} {
    set counts [lmap {name count} [dict get $entry clocks] {list $name $count}]
    lappend problems "chain $chain mixes clocks: [join $counts {, }] flops"
  } elseif {$clock eq "clk"} {
    incr core_chains
  } elseif {$clock eq "pclk"} {
    incr apb_chains
  } elseif {$length} {
    lappend problems "chain $chain is clocked from '$clock', not from clk or pclk"
  }
  if {$length && [llength $clocks] == 1 && $clock ne [expr {$chain < 8 ? "clk" : "pclk"}]} {
    lappend problems "chain $chain is on $clock, but chains 0 to 7 belong to clk and chain 8 to pclk"
  }
  if {[llength $first_stages]} {
    lappend problems "chain $chain passes through synchronizer first stages: [join [lrange $first_stages 0 3] {, }]"
  }
  if {[dict get $entry polarity] && $end ne ""} {
    lappend problems "chain $chain inverts its pattern"
  }
  if {$length == 0} {
    lappend problems "chain $chain holds no scan flop"
  }
  incr chain
}
close $table
close $order

# chain count and flops left out
if {[llength $chains] != 9 || $core_chains != 8 || $apb_chains != 1} {
  lappend problems "[llength $chains] chains, $core_chains on clk and $apb_chains on pclk, where 9 are expected, 8 on clk and 1 on pclk"
}
set unchained {}
dict for {inst on_chain} $scan_flops {
  if {!$on_chain} {
    lappend unchained [$inst getName]
  }
}
puts "[dict size $scan_flops] scan flops, [llength $unchained] on no chain"
if {[llength $unchained]} {
  lappend problems "[llength $unchained] scan flops are on no chain, among them [join [lrange $unchained 0 3] {, }]"
}

foreach problem $problems {
  puts "scan chains: $problem"
}
if {[llength $problems]} {
  exit 1
}
