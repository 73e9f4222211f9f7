# the tree builder splits the core by halves and sets its branch points where the halves' centres fall, so a
# branch point stood south of an SRAM stack while its loads stood north of it (r15: clkbuf_6_7_0_core_clk_regs,
# 2,086 um of net and 0.8 ns of slew across lane 0's stack), and a path to lane 0's registers crossed the stack
# four times. Here the core is cut into bands by the stacks' heights, with the channel between the stacks
# joining them. A tree cell whose registers all lie in one band stands in that band among its loads; a cell
# that serves several bands stands in the channel level with its loads, so that a path leaves the channel
# once, and drives the loads of a band far from the channel through one buffer among them; a chain of
# single-load repeaters is spread along an L-shaped path that meets no SRAM.
# Cells are taken from the leaves up, since a moved cell changes its parent's net.

# SRAM outlines, 2 um in from their edges, since their clock pins lie on the edge
proc ::mcrx_sram_boxes {} {
  set inside [ord::microns_to_dbu 2.0]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] + $inside }] [expr { [$box yMin] + $inside }] \
                          [expr { [$box xMax] - $inside }] [expr { [$box yMax] - $inside }]]
    }
  }
  return $boxes
}

# the widest vertical strip between SRAM stacks that reaches from the lowest stack to the highest, as
# {xmin xmax ymin}, with a margin on every side; ymin clears the SRAMs at the strip's foot
proc ::mcrx_channel { boxes margin } {
  set core [[ord::get_db_block] getCoreArea]
  set stacked [lmap box $boxes { expr { [lindex $box 1] > [$core yMin] + [ord::microns_to_dbu 100.0] ? $box : [continue] } }]
  set edges [lsort -integer -unique [concat [$core xMin] [$core xMax] [lmap box $stacked { lindex $box 0 }] \
                                           [lmap box $stacked { lindex $box 2 }]]]
  set best {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set free 1
    foreach box $stacked {
      if { [lindex $box 0] < $right && $left < [lindex $box 2] } {
        set free 0
      }
    }
    if { $free && $left > [$core xMin] && $right < [$core xMax] &&
         ($best eq "" || $right - $left > [lindex $best 1] - [lindex $best 0]) } {
      set best [list $left $right]
    }
  }
  if { $best eq "" } {
    error "clock sides: no channel between the SRAM stacks"
  }
  set foot [$core yMin]
  foreach box $boxes {
    if { [lindex $box 0] < [lindex $best 1] && [lindex $best 0] < [lindex $box 2] } {
      set foot [expr { max($foot, [lindex $box 3]) }]
    }
  }
  return [list [expr { [lindex $best 0] + $margin }] [expr { [lindex $best 1] - $margin }] [expr { $foot + $margin }]]
}

# whether one of the two L-shaped paths between the points meets no SRAM
proc ::mcrx_segment_clear { x0 y0 x1 y1 boxes } {
  set left [expr { min($x0, $x1) }]
  set right [expr { max($x0, $x1) }]
  set bottom [expr { min($y0, $y1) }]
  set top [expr { max($y0, $y1) }]
  foreach box $boxes {
    if { $left < [lindex $box 2] && [lindex $box 0] < $right && $bottom < [lindex $box 3] && [lindex $box 1] < $top } {
      return 0
    }
  }
  return 1
}

proc ::mcrx_reach { from to boxes } {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr { ([::mcrx_segment_clear $x0 $y0 $x1 $y0 $boxes] && [::mcrx_segment_clear $x1 $y0 $x1 $y1 $boxes]) ||
                 ([::mcrx_segment_clear $x0 $y0 $x0 $y1 $boxes] && [::mcrx_segment_clear $x0 $y1 $x1 $y1 $boxes]) }]
}

proc ::mcrx_reach_all { from points boxes } {
  foreach point $points {
    if { ![::mcrx_reach $from $point $boxes] } {
      return 0
    }
  }
  return 1
}

proc ::mcrx_pin_point { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::mcrx_mean_point { points } {
  set count [llength $points]
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count }] \
               [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count }]]
}

# the channel point level with the points, at the channel's side nearest them and above the SRAMs at the
# channel's foot
proc ::mcrx_channel_point { points channel } {
  lassign [::mcrx_mean_point $points] x y
  return [list [expr { max([lindex $channel 0], min([lindex $channel 1], $x)) }] [expr { max([lindex $channel 2], $y) }]]
}

proc ::mcrx_tree_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

proc ::mcrx_movable { inst } {
  set master [[$inst getMaster] getName]
  return [expr { ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED" &&
                 ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                  $master eq "sg13g2_slgcp_1") }]
}

proc ::mcrx_place_at { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr { [lindex $point 0] - [$master getWidth] / 2 }] [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# the band of a point: cells between the stacks' heights by index, cells level with a stack in the channel
proc ::mcrx_band { point intervals } {
  set y [lindex $point 1]
  set index 0
  foreach interval $intervals {
    lassign $interval bottom top
    if { $y > $bottom && $y < $top } {
      return channel
    }
    if { $y >= $top } {
      incr index
    }
  }
  return $index
}

# spread the chain's cells evenly along an L-shaped path from one point to the other that meets no SRAM
proc ::mcrx_spread_chain { chain from to boxes } {
  lassign $from x0 y0
  lassign $to x1 y1
  if { [::mcrx_segment_clear $x0 $y0 $x0 $y1 $boxes] && [::mcrx_segment_clear $x0 $y1 $x1 $y1 $boxes] } {
    set corner [list $x0 $y1]
  } elseif { [::mcrx_segment_clear $x0 $y0 $x1 $y0 $boxes] && [::mcrx_segment_clear $x1 $y0 $x1 $y1 $boxes] } {
    set corner [list $x1 $y0]
  } else {
    return 0
  }
  set first [expr { abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0) }]
  set total [expr { $first + abs($x1 - [lindex $corner 0]) + abs($y1 - [lindex $corner 1]) }]
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr { $total * ($index + 1) / ($count + 1) }]
    if { $distance <= $first } {
      set fraction [expr { $first > 0 ? double($distance) / $first : 0.0 }]
      set point [list [expr { round($x0 + ([lindex $corner 0] - $x0) * $fraction) }] \
                      [expr { round($y0 + ([lindex $corner 1] - $y0) * $fraction) }]]
    } else {
      set rest [expr { $total - $first }]
      set fraction [expr { $rest > 0 ? double($distance - $first) / $rest : 0.0 }]
      set point [list [expr { round([lindex $corner 0] + ($x1 - [lindex $corner 0]) * $fraction) }] \
                      [expr { round([lindex $corner 1] + ($y1 - [lindex $corner 1]) * $fraction) }]]
    }
    ::mcrx_place_at [lindex $chain $index] $point
  }
  return 1
}

proc ::mcrx_clock_sides { buffer_master far } {
  set block [ord::get_db_block]
  set buffer_type [[ord::get_db] findMaster $buffer_master]
  set far [ord::microns_to_dbu $far]
  set added 0
  set core [$block getCoreArea]
  set boxes [::mcrx_sram_boxes]
  set channel [::mcrx_channel $boxes [ord::microns_to_dbu 10.0]]

  # the stacks' heights; SRAMs on the core's lower or upper edge cut no band
  set intervals {}
  foreach box $boxes {
    if { [lindex $box 1] > [$core yMin] + [ord::microns_to_dbu 10.0] && [lindex $box 3] < [$core yMax] - [ord::microns_to_dbu 10.0] } {
      lappend intervals [list [lindex $box 1] [lindex $box 3]]
    }
  }
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if { [llength $merged] && [lindex $interval 0] <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $interval 1]) }]
    } else {
      lappend merged $interval
    }
  }

  # tree cells, each with the loads of its output net
  set cells [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [::mcrx_tree_driver $net]
    if { $driver eq "" } {
      continue
    }
    set loads [lmap iterm [$net getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    if { [llength $loads] } {
      dict set cells [[$driver getInst] getName] $loads
    }
  }

  # depth above the leaves and the bands of the registers and SRAM pins below each cell
  set depth [dict create]
  set bands [dict create]
  proc ::mcrx_cell_bands { name } {
    upvar 1 cells cells depth depth bands bands merged merged
    if { [dict exists $bands $name] } {
      return
    }
    dict set depth $name -1
    set level 0
    set found {}
    foreach iterm [dict get $cells $name] {
      set load [[$iterm getInst] getName]
      if { [dict exists $cells $load] && [dict exists $depth $load] && [dict get $depth $load] < 0 } {
        error "clock sides: the clock tree loops through $load"
      }
      if { [dict exists $cells $load] } {
        ::mcrx_cell_bands $load
        set level [expr { max($level, [dict get $depth $load] + 1) }]
        lappend found {*}[dict get $bands $load]
      } else {
        lappend found [::mcrx_band [::mcrx_pin_point $iterm] $merged]
      }
    }
    dict set depth $name $level
    dict set bands $name [lsort -unique $found]
  }
  foreach name [dict keys $cells] {
    ::mcrx_cell_bands $name
  }

  set moved 0
  foreach entry [lsort -integer -index 0 [lmap name [dict keys $cells] { list [dict get $depth $name] $name }]] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    if { ![::mcrx_movable $inst] } {
      continue
    }
    set loads [dict get $cells $name]
    set points [lmap iterm $loads { ::mcrx_pin_point $iterm }]
    set here [::mcrx_pin_point [::mcrx_tree_driver [[lindex $loads 0] getNet]]]
    set own [dict get $bands $name]
    if { [llength $own] == 1 && [lindex $own 0] ne "channel" } {
      if { [::mcrx_band $here $merged] ne [lindex $own 0] || ![::mcrx_reach_all $here $points $boxes] } {
        ::mcrx_place_at $inst [::mcrx_mean_point $points]
        incr moved
      }
    } else {
      set site [::mcrx_channel_point $points $channel]
      ::mcrx_place_at $inst $site
      incr moved

      # loads of one band far from the channel get a buffer among them, so that one wire leaves the channel
      # for that band (r15's long branch net carried 0.8 ns of slew)
      set groups [dict create]
      foreach iterm $loads point $points {
        set band [::mcrx_band $point $merged]
        if { $band ne "channel" } {
          dict lappend groups $band [list $iterm $point]
        }
      }
      set net [[lindex $loads 0] getNet]
      dict for {band members} $groups {
        set member_points [lmap member $members { lindex $member 1 }]
        set reach [tcl::mathfunc::max {*}[lmap point $member_points {
          expr { abs([lindex $point 0] - [lindex $site 0]) + abs([lindex $point 1] - [lindex $site 1]) } }]]
        if { [llength $members] < 2 || $reach < $far } {
          continue
        }
        set buffer [odb::dbInst_create $block $buffer_type "clock_side_buffer_$added"]
        set side_net [odb::dbNet_create $block "clock_side_net_$added"]
        $side_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $side_net
        foreach member $members {
          [lindex $member 0] disconnect
          [lindex $member 0] connect $side_net
        }
        ::mcrx_place_at $buffer [::mcrx_mean_point $member_points]
        dict set cells [$buffer getName] [lmap member $members { lindex $member 0 }]
        incr added
      }
      dict set cells $name [lmap iterm [$net getITerms] { expr { [$iterm getIoType] eq "INPUT" ? $iterm : [continue] } }]
    }
  }

  # chains of single-load repeaters between a branch and the next branch or register
  set spread 0
  dict for {name loads} $cells {
    if { [llength $loads] < 2 && [$block findInst $name] ne "NULL" && [::mcrx_movable [$block findInst $name]] } {
      continue
    }
    set from [::mcrx_pin_point [::mcrx_tree_driver [[lindex $loads 0] getNet]]]
    foreach iterm $loads {
      set chain {}
      set next $iterm
      while { 1 } {
        set load [[$next getInst] getName]
        if { ![dict exists $cells $load] || [llength [dict get $cells $load]] != 1 || ![::mcrx_movable [$next getInst]] } {
          break
        }
        lappend chain [$next getInst]
        set next [lindex [dict get $cells $load] 0]
      }
      if { [llength $chain] && [::mcrx_spread_chain $chain $from [::mcrx_pin_point $next] $boxes] } {
        incr spread [llength $chain]
      }
    }
  }

  set left {}
  dict for {name loads} $cells {
    set from [::mcrx_pin_point [::mcrx_tree_driver [[lindex $loads 0] getNet]]]
    if { ![::mcrx_reach_all $from [lmap iterm $loads { ::mcrx_pin_point $iterm }] $boxes] } {
      lappend left [[[lindex $loads 0] getNet] getName]
    }
  }
  puts "clock sides: channel [ord::dbu_to_microns [lindex $channel 0]] to [ord::dbu_to_microns [lindex $channel 1]] um,\
    [llength $merged] stack heights, $moved cells moved, $added band buffers added, $spread repeaters spread, [llength $left] nets still over an SRAM:\
    [lrange $left 0 9]"
}
