# Unit regions
# Nothing crosses a bank north-south, since Metal5 over the banks runs
# east-west, so a unit's cells beside the stack but outside their own channel
# route round a bank. Each channel therefore gets a region, and every cell of
# the units that it serves (echo lanes and their pair adder, a feedback bank,
# the precoder) is held inside it. Synthesis names each cell after its unit
# for this. The global placer keeps other cells out of a region, whatever
# its type. The regions are inclusive so that the detailed placer may still
# put the buffers of later stages, which join no group, into a channel.

proc unit_of {name} {
  if {[regexp {^u_receive\.gen_lane\\?\[(\d+)\\?\]\.} $name -> lane]} {
    return lane$lane
  } elseif {[regexp {^u_receive\.gen_pair\\?\[(\d+)\\?\]\.} $name -> pair]} {
    return lane[expr {2 * $pair}]
  } elseif {[regexp {^u_receive\.u_dfe([01])\.} $name -> bank]} {
    return feedback$bank
  } elseif {[string match u_transmit.u_precoder.* $name]} {
    return precoder0
  }
  return ""
}

# one region a channel, over the channel between the pin keep-outs
set block [ord::get_db_block]
set regions 0
foreach rows [list $west_rows $east_rows] channels [list $west_channels $east_channels] \
  x [list $west_x $east_x] {
  foreach row $rows channel $channels {
    if {[lindex $row 0] eq "pair"} {
      set row_banks [lrange $row 1 2]
      set keep_out_below $pin_halo
    } else {
      set row_banks [list [lindex $row 1]]
      set keep_out_below 0.0
    }
    set units [lsort -unique [lmap bank $row_banks {unit_of [$bank getName]}]]
    if {[lsearch -exact $units ""] >= 0} {
      continue
    }
    lassign $channel bottom top
    set y0 [on_row [expr {$bottom + $keep_out_below}]]
    set y1 [expr {floor(($top - $pin_halo - $core_y0) / $row_height + 1e-6) * $row_height + $core_y0}]
    set name [join $units _]
    set region [odb::dbRegion_create $block "region_$name"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x $y0 [expr {$x + $bank_width}] $y1] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region "group_$name"]
    foreach unit $units {
      dict set groups $unit $group
      dict set unit_boxes $unit [list $x $y0 [expr {$x + $bank_width}] $y1]
    }
    incr regions
  }
}

# members: every cell that carries the unit's name
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit ne "" && [dict exists $groups $unit]} {
    [dict get $groups $unit] addInst $inst
    dict incr members $unit
  }
}
dict for {unit box} $unit_boxes {
  if {![dict exists $members $unit]} {
    error "unit_regions: no cells of $unit"
  }
  puts [format "unit_regions: %s, %d cells, %.1f to %.1f um east, %.1f to %.1f um north" \
    $unit [dict get $members $unit] {*}$box]
}
