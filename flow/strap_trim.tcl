# the extra northeast straps are counted up to the core's edge, so on some core heights the last pair
# ends beside the ring: pdngen drops the strap that would overlap the ring and leaves its partner within
# 5 um of it; such a strap inside the core is taken out with the TopVia2 cuts under it
proc ::mcrx_trim_close_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set lines {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2" } {
          lappend lines $box
        }
      }
    }
  }
  set wide [expr { 5.0 * $dbu }]
  set run [expr { 50.0 * $dbu }]
  set removed {}
  foreach a $lines {
    foreach b $lines {
      if { $a eq $b } {
        continue
      }
      if { max(min([$a getDX], [$a getDY]), min([$b getDX], [$b getDY])) <= $wide } {
        continue
      }
      set run_x [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
      set run_y [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
      set gap_x [expr { max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]) }]
      set gap_y [expr { max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]) }]
      if { !($run_x > $run && $gap_y > 0 && $gap_y < $wide) && !($run_y > $run && $gap_x > 0 && $gap_x < $wide) } {
        continue
      }
      set x [expr { ([$a xMin] + [$a xMax]) / 2 }]
      set y [expr { ([$a yMin] + [$a yMax]) / 2 }]
      if { $x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax] && $a ni $removed } {
        lappend removed $a
      }
    }
  }
  set cuts 0
  foreach strap $removed {
    set net [[$strap getSWire] getNet]
    puts [format "strap trim: %s TopMetal2 (%.2f %.2f) (%.2f %.2f)" [$net getName] \
      [expr { [$strap xMin] / double($dbu) }] [expr { [$strap yMin] / double($dbu) }] \
      [expr { [$strap xMax] / double($dbu) }] [expr { [$strap yMax] / double($dbu) }]]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] } {
          continue
        }
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { $via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2" } {
          continue
        }
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        if { $x >= [$strap xMin] && $x <= [$strap xMax] && $y >= [$strap yMin] && $y <= [$strap yMax] } {
          odb::dbSBox_destroy $box
          incr cuts
        }
      }
    }
    odb::dbSBox_destroy $strap
  }

  # the grid's pins inside the core follow its straps, so a pin that no strap of its net overlaps goes too
  set orphans {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    set shapes {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if { ![$box isVia] } {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
          set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
          if { $x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax] } {
            continue
          }
          set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set found 0
          foreach other $shapes {
            lassign $other layer x0 y0 x1 y1
            if { $layer eq [lindex $shape 0] && $x0 < [lindex $shape 3] && $y0 < [lindex $shape 4]
                 && $x1 > [lindex $shape 1] && $y1 > [lindex $shape 2] } {
              set found 1
              break
            }
          }
          if { !$found } {
            lappend orphans $box
          }
        }
      }
    }
  }
  foreach box $orphans {
    odb::dbBox_destroy $box
  }
  set pins [llength $orphans]
  puts "strap trim: [llength $removed] straps, $cuts via arrays and $pins pins removed"
}
