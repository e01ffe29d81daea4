# Clock tree repairs ahead of the bank clocks
# The tree builder hangs a few registers straight on a branch net, beside the
# leaf buffers that it drives, where the register sees the whole branch's
# wire (166 ps of clock slew at the typical corner in R6). On a small tree
# whose sinks lie close together it also leaves out the middle levels, so that
# one buffer drives 16 others. Both are mended here: such registers move to
# the nearest leaf buffer below the branch that has room, or under a buffer of
# their own where none is near, and a net with more than eight loads is split
# under buffers of its driver's size.

set clock_fanout_limit 8

proc clock_tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] && ![[$inst getMaster] isBlock]}]
}

proc iterm_of {inst input} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock_leaves: no [expr {$input ? "input" : "output"}] on [$inst getName]"
}

proc load_iterms {net} {
  return [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf buffers below a branch net, nearest first to a point
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      if {![clock_tree_buffer $inst]} {
        continue
      }
      set below [[iterm_of $inst 0] getNet]
      if {$below eq "NULL"} {
        continue
      }
      set registers 0
      set buffers 0
      foreach load [load_iterms $below] {
        if {[clock_tree_buffer [$load getInst]]} {
          incr buffers
        } elseif {![[[$load getInst] getMaster] isBlock]} {
          incr registers
        }
      }
      if {$buffers} {
        lappend pending $below
      } elseif {$registers} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set leaf_reach 80.0
set moved 0
set added 0
foreach inst [$block getInsts] {
  if {![clock_tree_buffer $inst]} {
    continue
  }
  set net [[iterm_of $inst 0] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers {}
  set branch 0
  foreach iterm [load_iterms $net] {
    set load [$iterm getInst]
    if {[clock_tree_buffer $load]} {
      set branch 1
    } elseif {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$branch || ![llength $registers]} {
    continue
  }
  set leaves [leaves_below $net]
  foreach iterm $registers {
    lassign [inst_centre [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set leaf_net [[iterm_of $leaf 0] getNet]
      if {[llength [load_iterms $leaf_net]] >= $clock_fanout_limit} {
        continue
      }
      lassign [inst_centre $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > [ord::microns_to_dbu $leaf_reach]} {
      set register [$iterm getInst]
      set buffer [odb::dbInst_create $block [$inst getMaster] "clkbuf_register_leaf_$added"]
      $buffer setLocation {*}[inst_centre $register]
      $buffer setPlacementStatus PLACED
      set best [odb::dbNet_create $block "clknet_register_leaf_$added"]
      $best setSigType CLOCK
      [iterm_of $buffer 1] connect $net
      [iterm_of $buffer 0] connect $best
      incr added
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "clock_leaves: $moved registers moved from branch nets to leaves, $added of them under a leaf buffer of their own"

# nets over the fanout limit, split by position
set split 0
foreach inst [$block getInsts] {
  if {![clock_tree_buffer $inst]} {
    continue
  }
  set output [iterm_of $inst 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [load_iterms $net]
  set count [llength $loads]
  if {$count <= $clock_fanout_limit} {
    continue
  }
  set groups [expr {($count + $clock_fanout_limit - 1) / $clock_fanout_limit}]
  set ordered [lsort -integer -index 1 [lmap iterm $loads {list $iterm [lindex [inst_centre [$iterm getInst]] 0]}]]
  set master [$inst getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lmap entry [lrange $ordered $first $last] {lindex $entry 0}]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "[$inst getName]_split_$group"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$sum_x / [llength $members] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block "[$net getName]_split_$group"]
    $group_net setSigType CLOCK
    [iterm_of $buffer 1] connect $net
    [iterm_of $buffer 0] connect $group_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
  }
  incr split
  puts "clock_leaves: [$net getName] with $count loads split under $groups buffers"
}
puts "clock_leaves: $split clock nets split"
global_connect
