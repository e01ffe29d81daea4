# Spare cells for the late change
# Gates, multiplexers and scan flops sit beside each of the hub's two error
# register copies, which drive stage 5 of the error loop, and beside the
# register file, every input tied. Each copy's site holds the guard's
# compare, its registers and the zeroing gate as synthesis maps them onto
# these cell types (64 cells, mostly nor2 and inverters), with room to
# spare, and the register file's the threshold, the status bit and their
# decode (62 cells). The flops are clocked
# like their neighbours and join the scan chains, so the change only rewires
# data pins.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# sites: name, cells whose place and clock the spares share, and contents
set sites {
  echo_error {u_receive.u_hub.u_echo_error.error_q*} {
    sg13g2_sdfrbpq_1 2 sg13g2_and2_1 14 sg13g2_nand2_1 14 sg13g2_nor2_1 24 sg13g2_xor2_1 5
    sg13g2_xnor2_1 4 sg13g2_a21oi_1 7 sg13g2_o21ai_1 7 sg13g2_mux2_1 2 sg13g2_inv_1 16
  }
  feedback_error {u_receive.u_hub.u_feedback_error.error_q*} {
    sg13g2_sdfrbpq_1 2 sg13g2_and2_1 14 sg13g2_nand2_1 14 sg13g2_nor2_1 24 sg13g2_xor2_1 5
    sg13g2_xnor2_1 4 sg13g2_a21oi_1 7 sg13g2_o21ai_1 7 sg13g2_mux2_1 2 sg13g2_inv_1 16
  }
  register_file {u_access.*} {
    sg13g2_sdfrbpq_1 8 sg13g2_mux2_1 8 sg13g2_and2_1 10 sg13g2_nand2_1 14 sg13g2_nor2_1 14
    sg13g2_xor2_1 2 sg13g2_xnor2_1 2 sg13g2_a21oi_1 6 sg13g2_o21ai_1 4 sg13g2_inv_1 12
  }
}

# The spares of a site share their tie cells, one of each polarity for up to
# eight inputs, the kit's fanout limit, in the order the spares are made, so
# that neighbours share one. An input that the late change rewires then frees
# its tie cell only where every input on that cell is rewired too. With a tie
# cell for each input, the guard revision freed 404 of them, which sign-off's
# frozen figures count as removed (design review K12).
set ::tie_loads 8
proc tie {site inst pin kind} {
  set block [ord::get_db_block]
  set key $site,$kind
  if {![info exists ::tie_net($key)] || $::tie_count($key) >= $::tie_loads} {
    set number [expr {[info exists ::tie_made($key)] ? $::tie_made($key) : 0}]
    set ::tie_made($key) [expr {$number + 1}]
    set name "spare_${site}_tie_${kind}_$number"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$kind] $name]
    set net [odb::dbNet_create $block $name]
    [$cell findITerm [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]] connect $net
    lassign [$inst getLocation] x y
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
    set ::tie_net($key) $net
    set ::tie_count($key) 0
  }
  [$inst findITerm $pin] connect $::tie_net($key)
  incr ::tie_count($key)
}

set untouched {}
set row_pitch [ord::microns_to_dbu 3.78]
set column_pitch [ord::microns_to_dbu 12.0]
foreach {site pattern contents} $sites {
  # neighbours by name, their mean place and most common clock
  set count 0
  set sum_x 0
  set sum_y 0
  set clocks {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
      dict incr clocks [[$clock getNet] getName]
    }
  }
  if {!$count || ![dict size $clocks]} {
    error "spares: no placed registers match $pattern"
  }
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]]
  set x0 [expr {$sum_x / $count}]
  set y0 [expr {$sum_y / $count}]

  # spares in a block of eight columns around that place
  set index 0
  dict for {cell number} $contents {
    set master [$db findMaster $cell]
    for {set copy 0} {$copy < $number} {incr copy} {
      set name "spare_${site}_[string range $cell 7 end]_$copy"
      set inst [odb::dbInst_create $block $master $name]
      set x [expr {$x0 + ($index % 8 - 4) * $column_pitch}]
      set y [expr {$y0 + ($index / 8 - 3) * $row_pitch}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {[$master isSequential]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SCE] connect $scan_enable
        tie $site $inst D lo
        tie $site $inst RESET_B hi
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            tie $site $inst [[$iterm getMTerm] getName] lo
          }
        }
        lappend untouched $inst
      }
      incr index
    }
  }
  puts "spares: $index cells at $site, flops on [$clock_net getName]"
}

# Supplies first, since global_connect skips cells marked do-not-touch.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
