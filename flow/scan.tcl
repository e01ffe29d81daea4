# Full scan, sourced before the grid and again after global placement
# The first pass swaps every flop for its scan twin, except the synchronizers'
# first stages, which stay plain so that no chain passes through a crossing.
# Once the cells are placed, the second pass stitches the chains by location.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# output flops that reset to 1
# Synthesis builds such a flop from a resetting one between two inverters,
# which leaves an inverter between the flop and its pin's buffer. Once
# placed, the flop is made anew where it stands with the buffer on its
# inverted output, so that the pin is driven straight from the flop. Global
# placement thus sees the netlist as synthesized.
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL"} {
    continue
  }
  set inverter ""
  for {set depth 0} {$depth < 3 && $inverter eq ""} {incr depth} {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master_name]} {
      set inverter $driver
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set port_net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$inverter eq ""} {
    continue
  }
  set flop_net [[$inverter findITerm A] getNet]
  set flop ""
  foreach iterm [$flop_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && $master_name in {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq "" || ![$flop isPlaced] || [llength [$flop_net getITerms]] != 2} {
    continue
  }
  set name [$flop getName]
  set twin [dict get {sg13g2_dfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1} [[$flop getMaster] getName]]
  lassign [$flop getLocation] x y
  set orient [$flop getOrient]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $flop_net} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inverter
  odb::dbInst_destroy $flop
  odb::dbNet_destroy $flop_net
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm Q_N] connect $port_net
  $flop setOrient $orient
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  puts "scan: [$bterm getName] driven from the inverted output of $name"
}

# scan flops
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set first_stages 0
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match *.first_stage* $name]} {
    incr first_stages
    continue
  }
  # The twin has two more pins, so the flop is made anew under its own name.
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
if {$swapped && !$first_stages} {
  error "scan: no synchronizer first stage found by name, so none would stay out of the chains"
}
if {$swapped} {
  puts "scan: $swapped flops swapped for scan flops, $first_stages synchronizer first stages kept plain"
}

# stitching, once placed
set scan_flops {}
set placed 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    if {![$inst isPlaced]} {
      set placed 0
    }
  }
}
if {!$placed} {
  return
}

# clock of each flop, traced through buffers and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set domains {clk {} pclk {}}
foreach inst $scan_flops {
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or pclk"
  }
  dict lappend domains $port $inst
}

# chains by location
# Chains 0 to 7 take clk flops in eight strips, west to east, and chain 8 the
# pclk flops. Each chain runs north through the west half of its strip in
# 40 um bands and back south through the east half, so both of its ends are
# near the scan pins on the south edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {insts northward} {
  set band [ord::microns_to_dbu 40.0]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == ($northward ? 0 : 1) ? $x : -$x}]
    lappend keyed [list [expr {$northward ? $row : -$row}] $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
proc strip_chain {insts} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [serpentine $west 1] [serpentine $east 0]]
}
set core_flops [lsort -integer -index 0 [lmap inst [dict get $domains clk] {list [lindex [center $inst] 0] $inst}]]
set core_chains 8
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $core_chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [strip_chain [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]]
}
lappend chains [strip_chain [dict get $domains pclk]]

# Each flop's output net feeds the next flop's SCD. A scan output port loses
# the tie cell that held it low and takes the chain's last output instead.
# Both ends of a chain get a port buffer, as every other port has.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return [$iterm getNet]
}
proc port_buffer {name input port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $output
}
set chain 0
foreach insts $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    error "scan: scan_in\[$chain\] has no net"
  }
  set net [port_buffer scan_in_buffer_$chain [$port getNet] $port]
  foreach inst $insts {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set held [$port getNet]
  $port disconnect
  $port connect [port_buffer scan_out_buffer_$chain $net $port]
  foreach iterm [$held getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$held getITerms]] && ![llength [$held getBTerms]]} {
    odb::dbNet_destroy $held
  }
  puts "scan: chain $chain, [llength $insts] flops"
  incr chain
}
