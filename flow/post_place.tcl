# each SRAM's read-data flops and data-input drivers go beside their pins, where the plan puts them, so that
# design-rule repair at placement sees short nets (the placer put a filter-history read register on the far
# side of its macro in r08, 162 fF against the pin's 64 fF)
set block [ord::get_db_block]
set pin_gap [ord::microns_to_dbu 12.0]
set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net eq "NULL" || ![regexp {^A_(DOUT|DIN)\[} $pin -> kind] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      continue
    }
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $pin_gap }]
    } else {
      set y [expr { [$box yMax] + $pin_gap }]
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell eq $macro || [[$cell getMaster] isBlock] || [$cell isFixed] } {
        continue
      }
      if { ($kind eq "DOUT" && [$other isInputSignal]) || ($kind eq "DIN" && [$other isOutputSignal]) } {
        $cell setLocation [expr { $x - [[$cell getMaster] getWidth] / 2 }] $y
        incr moved
      }
    }
  }
}
puts "sram pins: $moved read-data loads and data-input drivers placed at their pins"

# scan chains by the placed locations
source $::env(MCRX_FLOW)/scan_stitch.tcl

# legalised at once, so that the placed database already keeps every cell on a row and out of the keep-out
detailed_placement

# buffers added by timing-driven placement, and the lockup latches and their ties, join the supply nets
global_connect
