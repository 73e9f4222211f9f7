# the tree builder puts a buffer at each clock mux input, so the muxes are released until post_cts.tcl
set ::held_clock_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] && [[$inst getMaster] getName] eq "sg13g2_mux2_2" } {
    $inst setDoNotTouch 0
    lappend ::held_clock_muxes $inst
  }
}
puts "clock muxes released for the tree: [llength $::held_clock_muxes]"

# one clock gate for each compact group of its registers, placed among them, so that no gated branch crosses
# an SRAM stack; r08 had one gate a lane for 3,917 registers over 1.9 mm, 14 buffers deep at its far end.
# A group whose registers lie on both sides of an SRAM is split there first (r15's groups reached 400 um, which
# spans a filter RAM).
proc ::mcrx_split_sinks { sinks limit span srams } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box $srams {
    lassign $box x0 y0 x1 y1
    if { $left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top } {
      set axis [expr { $bottom < $y0 && $top > $y1 ? 1 : 0 }]
      set cut [expr { $axis ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2 }]
      set below [lmap sink $sinks { expr { [lindex $sink $axis] < $cut ? [list $sink] : [continue] } }]
      set above [lmap sink $sinks { expr { [lindex $sink $axis] >= $cut ? [list $sink] : [continue] } }]
      if { [llength $below] && [llength $above] } {
        return [concat [::mcrx_split_sinks [concat {*}$below] $limit $span $srams] \
                       [::mcrx_split_sinks [concat {*}$above] $limit $span $srams]]
      }
    }
  }
  if { [llength $sinks] <= $limit && $right - $left <= $span && $top - $bottom <= $span } {
    return [list $sinks]
  }
  set axis [expr { $right - $left >= $top - $bottom ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [::mcrx_split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit $span $srams] \
                 [::mcrx_split_sinks [lrange $sorted $half end] $limit $span $srams]]
}

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sink_limit 256
set sink_span [ord::microns_to_dbu 400.0]
set clones 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] ne $gate_master } {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if { [$iterm isInputSignal] } {
      if { [$iterm getInst] ne $gate } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x $y $iterm]
      }
    }
  }
  if { [llength $sinks] == 0 } {
    continue
  }
  set groups [::mcrx_split_sinks $sinks $sink_limit $sink_span $srams]
  set index 0
  foreach group $groups {
    set x [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / [llength $group] }]
    set y [expr { [tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group] }]
    if { $index == 0 } {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block $gate_master "clock_gate_clone_$clones"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "clock_gate_clone_${clones}_gclk"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers in [llength $groups] groups"
}
puts "clock gates: $clones copies added"
detailed_placement
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
