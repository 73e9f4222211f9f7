# clock tree repairs of the ECO's func pass, on the routed database with its extracted parasitics
# after the tree and routing, the register groups that the tree step balanced on placement estimates spread
# from 3.14 to 4.27 ns at the slow corner (r09), and the SRAM clocks sat 0.4 to 1.55 ns ahead of the
# registers, so the balancing is done again here, one clock buffer at a time, against extracted wires

# the timer reads the routed wires from the SPEF of the routed database; nets that the ECO adds or changes
# fall back on the placement estimate. Sign-off reads its extraction (the same rules and via resistances) with
# the capacitance unit at 1.12 pF at the slow corner and 0.88 pF at the fast one: r13's worst func path read
# -0.027 ns here and -0.369 ns at sign-off. A pass that sets ::mcrx_eco_scale reads its SPEF so too, through
# a copy whose *C_UNIT line alone differs; the others read it as extracted, with margins instead.
set ::mcrx_eco_scale {slow 1 fast 1}
proc ::mcrx_eco_corner_spef { spef corner } {
  set scale [dict get $::mcrx_eco_scale $corner]
  if { $scale == 1 } {
    return $spef
  }
  set copy [file rootname $spef].$corner.spef
  if { ![file exists $copy] || [file mtime $copy] < [file mtime $spef] } {
    exec sed -e "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $scale PF/" $spef > $copy
    set handle [open $copy r]
    set head [read $handle 2000]
    close $handle
    if { ![regexp -line "^\\*C_UNIT $scale PF\$" $head] } {
      error "eco: no *C_UNIT 1 PF line to scale in $spef"
    }
  }
  return $copy
}
proc ::mcrx_eco_parasitics { spef } {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [::mcrx_eco_corner_spef $spef $corner]
  }
}

# the timer's pin of an odb pin: the odb name escapes brackets, which the pattern then takes literally
proc ::mcrx_eco_sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# slow-corner latency in ns of every register clock pin of the clock (latches left out, as the skew report
# does) and of every SRAM clock pin, keyed by the odb instance and pin
proc ::mcrx_eco_sinks { clock } {
  set sinks [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [string match sg13g2_dl* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    dict set sinks $iterm [sta::time_sta_ui [dict get $corners slow]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set iterm [$inst findITerm A_CLK]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [::mcrx_eco_sta_pin $iterm]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $times $clock slow] } {
      dict set sinks $iterm [sta::time_sta_ui [dict get $times $clock slow]]
    }
  }
  return $sinks
}

# the target: the latency that the given share of the sinks reach at the slow corner; the later sinks
# stay where they are and set the skew with the earliest after balancing
proc ::mcrx_eco_clock_target { clock percentile } {
  set times [lsort -real [dict values [::mcrx_eco_sinks $clock]]]
  return [lindex $times [expr { int($percentile * ([llength $times] - 1)) }]]
}

# the input pin of a clock tree cell through which a delay ahead of it reaches everything it drives:
# a buffer's A or a clock gate's CLK; anything else (the clock multiplexer, pads) is a root
proc ::mcrx_eco_tree_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_buf_* $master] || [string match sg13g2_clkbuf_* $master] } {
    return [$inst findITerm A]
  }
  if { [string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master] } {
    return [$inst findITerm CLK]
  }
  return "NULL"
}

# each sink earlier than the target gets delay of buf_2 stages (about step ns each) inserted as high in
# the tree as its neighbours allow: a tree cell gets the delay that all sinks below it still need, so no
# sink is pushed past the target; a sink later than the target is left as it is. The SRAM clock pins are
# sinks like the registers, since their input and output paths are timed against the same edge.
# With dry set, only the count of stages is reported.
proc ::mcrx_eco_balance_tree { clock target step max_stages { dry 0 } } {
  set sinks [::mcrx_eco_sinks $clock]
  set times [lsort -real [dict values $sinks]]
  # need: the delay still wanted below each tree cell, as the least over its sinks
  set need [dict create]
  set parent [dict create]
  set cells {}
  dict for {iterm latency} $sinks {
    set want [expr { $target - $latency }]
    set net [$iterm getNet]
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set inst [$driver getInst]
      set input [::mcrx_eco_tree_input $inst]
      if { $input eq "NULL" } {
        break
      }
      set name [$inst getName]
      if { ![dict exists $need $name] } {
        dict set need $name $want
        lappend cells $inst
      } elseif { $want < [dict get $need $name] } {
        dict set need $name $want
      } else {
        # a cell already seen with less need above it: nothing above changes
        break
      }
      set net [$input getNet]
    }
  }
  # parent of each tree cell, and depth from the root, so that the delay is handed out from the top
  set depth [dict create]
  foreach inst $cells {
    set count 0
    set net [[::mcrx_eco_tree_input $inst] getNet]
    set above ""
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set up [$driver getInst]
      set input [::mcrx_eco_tree_input $up]
      if { $input eq "NULL" } {
        break
      }
      if { $above eq "" } {
        set above [$up getName]
      }
      incr count
      set net [$input getNet]
    }
    dict set depth [$inst getName] $count
    dict set parent [$inst getName] $above
  }
  set added [dict create]
  set total 0
  set placed 0
  set ordered [lsort -integer -index 0 [lmap inst $cells { list [dict get $depth [$inst getName]] $inst }]]
  foreach entry $ordered {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set above 0.0
    set up [dict get $parent $name]
    while { $up ne "" } {
      set above [expr { $above + [dict get $added $up] }]
      set up [expr { [dict exists $parent $up] ? [dict get $parent $up] : "" }]
    }
    set stages [expr { min($max_stages, int(floor(([dict get $need $name] - $above) / $step))) }]
    if { $stages < 1 } {
      dict set added $name 0.0
      continue
    }
    dict set added $name [expr { $stages * $step }]
    incr total $stages
    incr placed
    if { $dry } {
      continue
    }
    set pin [::mcrx_eco_sta_pin [::mcrx_eco_tree_input $inst]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
        -buffer_name clock_eco -net_name clock_eco_net
    }
  }
  puts [format "clock tree %s: %d sinks, %.3f to %.3f ns, target %.3f ns, %d stages ahead of %d tree cells" \
          $clock [llength $times] [lindex $times 0] [lindex $times end] $target $total $placed]
  return $total
}

# a register hung on a branch net, among the clock buffers that it feeds, sees that net's long wire and
# slew (capture_b's FIFO entry[129] at 438 ps at the typical corner in a trial on r09, against 150 ps),
# and the leaf slew repair leaves branch nets alone; such registers over the slew limit get a buffer of their
# own beside them. pins names the clock pins taken (the func pass takes CLK alone; the setup pass the scan
# lockup latches' GATE_N too: r14's first sign-off read 193 ps at the typical corner on scan_lockup_3_3, 850 um
# from its branch buffer on a ddc_clk branch net)
proc ::mcrx_eco_branch_registers { limit radius { pins {CLK} } } {
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [::mcrx_eco_tree_input $inst] ne "NULL" } {
        incr branches
      } elseif { [[$iterm getMTerm] getName] in $pins } {
        set pin [::mcrx_eco_sta_pin $iterm]
        if { [get_property $pin slew_max] > $limit } {
          set loc [$inst getLocation]
          lappend registers [list [ord::dbu_to_microns [lindex $loc 0]] [ord::dbu_to_microns [lindex $loc 1]] $pin]
        }
      }
    }
    if { $branches == 0 || [llength $registers] == 0 } {
      continue
    }
    while { [llength $registers] } {
      set seed [lindex $registers 0]
      set group {}
      set rest {}
      foreach load $registers {
        if { abs([lindex $load 0] - [lindex $seed 0]) + abs([lindex $load 1] - [lindex $seed 1]) <= $radius } {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list $x $y] -buffer_name clock_branch -net_name clock_branch_net
      incr added
      set registers $rest
    }
  }
  puts "clock branches: $added buffers for registers on branch nets"
  return $added
}

# the cell at the top of a sink's path up the tree (the pad or multiplexer where the walk stops), and the tree
# cells on the way, nearest first
proc ::mcrx_eco_sink_path { iterm } {
  set cells {}
  set net [$iterm getNet]
  set root ""
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [::mcrx_eco_tree_input $inst]
    if { $input eq "NULL" } {
      set root [$inst getName]
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return [list $root $cells]
}

# registers of the clock whose tree starts at the given pad, with their slow-corner latency (SRAMs and latches
# left out, as the skew report does); in shift, registers of other clocks that reach the clock through the test
# multiplexers start elsewhere and are left out too
proc ::mcrx_eco_register_sinks { clock root } {
  set found [dict create]
  dict for {iterm latency} [::mcrx_eco_sinks $clock] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [::mcrx_eco_sink_path $iterm] top cells
    if { $top eq $root } {
      dict set found $iterm [list $latency $cells]
    }
  }
  return $found
}

# after the route, the extracted tree differs from the one that the func pass balanced on estimates: a net that
# the pass changed was timed on the placement estimate, so stages it put ahead of a cell below such a net can
# overshoot (r12: lane 0's corr_ram.rdata[0] at 4.81 ns slow behind two stages ahead of its branch buffer, on a
# 500 fF branch net whose far end reads 0.92 ns of slew, against a register mean of 4.24 ns), and a few
# registers stay early (29 under 4.05 ns). With the extracted wires read:
# - late: a register above the high mark loses balancing stages on its path, nearest first, as long as no
#   register below them falls under the low mark, about step ns a stage
# - early: the registers under the low mark that share a driving net and are short of it by as many steps get
#   buf_2 stages of their own beside them, enough to reach it (at most three)
# the marks: high is the latency that the given share of the registers reach, low is high less the window
proc ::mcrx_eco_touch_up_tree { clock root share window step spef } {
  ::mcrx_eco_parasitics $spef
  set sinks [::mcrx_eco_register_sinks $clock $root]
  if { [dict size $sinks] == 0 } {
    error "clock touch-up: no register of $clock starts at $root"
  }
  set times [lsort -real [lmap {iterm value} $sinks { lindex $value 0 }]]
  set high [lindex $times [expr { int($share * ([llength $times] - 1)) }]]
  set low [expr { $high - $window }]
  # sinks below each balancing stage, and their earliest latency
  set below [dict create]
  dict for {iterm value} $sinks {
    lassign $value latency cells
    foreach inst $cells {
      if { [string match clock_eco* [$inst getName]] } {
        dict lappend below [$inst getName] $latency
      }
    }
  }
  # the early registers with the names of the tree cells above them, taken before any cell is removed; each
  # needs enough stages to reach the low mark, at most three
  set candidates {}
  dict for {iterm value} $sinks {
    lassign $value latency cells
    if { $latency < $low } {
      lappend candidates [list $iterm [expr { min(3, int(ceil(($low - $latency) / $step))) }] \
                            [lmap inst $cells { $inst getName }]]
    }
  }
  set removed {}
  set taken [dict create]
  dict for {iterm value} $sinks {
    lassign $value latency cells
    if { $latency <= $high } {
      continue
    }
    set lower 0.0
    foreach inst $cells {
      set name [$inst getName]
      if { $latency - $lower <= $high } {
        break
      }
      if { ![string match clock_eco* $name] } {
        continue
      }
      # a stage that a later register below it has already taken out counts for this one too (r12's trial
      # took six stages off the shared chain of one gate copy's tree, one for each of its seven late registers,
      # and its 245 registers fell from 4.59 to 3.92 ns)
      if { [dict exists $taken $name] } {
        set lower [expr { $lower + $step }]
        continue
      }
      if { [tcl::mathfunc::min {*}[dict get $below $name]] - $lower - $step < $low } {
        break
      }
      dict set taken $name 1
      lappend removed $name
      set lower [expr { $lower + $step }]
    }
  }
  if { [llength $removed] } {
    # remove_buffers with no argument strips every buffer: only a non-empty list reaches it
    remove_buffers {*}$removed
  }
  # early registers, read on the extracted wires before the removal: a register below a removed stage is left
  # out, since its changed net is timed on the placement estimate, which on such long branch nets read far too
  # early (a trial raised lane 0's rdata[0] again by two stages after taking out the two ahead of it)
  set gone [dict create]
  foreach name $removed {
    dict set gone $name 1
  }
  set early {}
  foreach item $candidates {
    lassign $item iterm stages names
    set touched 0
    foreach name $names {
      if { [dict exists $gone $name] } {
        set touched 1
        break
      }
    }
    if { !$touched } {
      lappend early [list $iterm $stages]
    }
  }
  # grouped by the net that drives their clock pins and by the stages they need, and within a group by place
  # (40 um of the group's first register), so that each new stage drives a short net; a leaf spread over
  # 200 um behind one buf_2 read 0.45 ns later in that trial
  set byNet [dict create]
  foreach item $early {
    lassign $item iterm stages
    dict lappend byNet [list [[$iterm getNet] getName] $stages] $iterm
  }
  set groups [dict create]
  set count 0
  dict for {key members} $byNet {
    set rest $members
    while { [llength $rest] } {
      lassign [[lindex $rest 0] getInst] seed
      lassign [$seed getLocation] sx sy
      set group {}
      set left {}
      foreach member $rest {
        lassign [[$member getInst] getLocation] x y
        if { [ord::dbu_to_microns [expr { abs($x - $sx) + abs($y - $sy) }]] <= 40.0 } {
          lappend group $member
        } else {
          lappend left $member
        }
      }
      dict set groups [list {*}$key [incr count]] $group
      set rest $left
    }
  }
  set added 0
  dict for {key members} $groups {
    set stages [lindex $key 1]
    set pins [lmap member $members { ::mcrx_eco_sta_pin $member }]
    set xs [lmap member $members { lindex [[$member getInst] getLocation] 0 }]
    set ys [lmap member $members { lindex [[$member getInst] getLocation] 1 }]
    set x [ord::dbu_to_microns [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
        -buffer_name clock_late -net_name clock_late_net
      incr added
    }
  }
  puts [format "clock touch-up %s: %d registers, %.3f to %.3f ns, marks %.3f and %.3f ns; %d stages removed, %d added for %d early registers in %d groups" \
          $clock [llength $times] [lindex $times 0] [lindex $times end] $low $high [llength $removed] $added \
          [llength $early] [dict size $groups]]
  ::mcrx_eco_parasitics $spef
  set after [lsort -real [lmap {iterm value} [::mcrx_eco_register_sinks $clock $root] { lindex $value 0 }]]
  puts [format "clock touch-up %s: %.3f to %.3f ns after, on estimates for the changed nets" $clock \
          [lindex $after 0] [lindex $after end]]
}

# a port register later than the clock's mean by more than the tolerance at the slow corner (shift's port skew
# bound is 0.75 ns; r13: branch B's FIFO entry[129] at 5.127 ns against a mean of 4.369 ns, behind a balancing
# stage that the func pass put ahead of its own branch buffer, which after the route overshot) loses
# balancing stages on its path, nearest first, about step ns each, as long as the stage serves at most
# max_below registers and none of them falls under the mean less the tolerance. Read on the extracted route
# in the hold pass, before its incremental global route (GRT-0703 on a removed buffer's merged net otherwise).
proc ::mcrx_eco_late_port_registers { clock ports tolerance step max_below spef } {
  ::mcrx_eco_parasitics $spef
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set registers [dict create]
  foreach path [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if { ![get_property $pin is_port] } {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  # every register below each removable stage, with its latency
  set sinks [::mcrx_eco_sinks $clock]
  set below [dict create]
  set paths [dict create]
  dict for {iterm latency} $sinks {
    lassign [::mcrx_eco_sink_path $iterm] top cells
    dict set paths $iterm $cells
    foreach inst $cells {
      if { [regexp {^clock_(eco|port|late)} [$inst getName]] } {
        dict lappend below [$inst getName] $latency
      }
    }
  }
  set removed {}
  set taken [dict create]
  dict for {iterm latency} $sinks {
    set register [[$iterm getInst] getName]
    # the timer's name of the register (the odb name escapes brackets)
    set full [get_full_name [get_cells -of_objects [::mcrx_eco_sta_pin $iterm]]]
    if { ![dict exists $registers $full] || $latency <= $mean + $tolerance } {
      continue
    }
    set lower 0.0
    set names {}
    foreach inst [dict get $paths $iterm] {
      set stage [$inst getName]
      if { $latency - $lower <= $mean + $tolerance } {
        break
      }
      if { ![dict exists $below $stage] } {
        continue
      }
      if { [dict exists $taken $stage] } {
        set lower [expr { $lower + $step }]
        continue
      }
      set under [dict get $below $stage]
      if { [llength $under] > $max_below || [tcl::mathfunc::min {*}$under] - $lower - $step < $mean - $tolerance } {
        break
      }
      dict set taken $stage 1
      lappend removed $stage
      lappend names $stage
      set lower [expr { $lower + $step }]
    }
    puts [format "late port register %s at %.3f ns, %s mean %.3f ns: stages %s removed" $full $latency $clock $mean \
            [expr { [llength $names] ? [join $names ,] : "none (none removable)" }]]
  }
  if { [llength $removed] } {
    remove_buffers {*}$removed
  }
  puts "late port registers: [llength $removed] stages removed"
  ::mcrx_eco_parasitics $spef
}

# in shift the branch registers take clk through the test clock multiplexer, above their own tree of about
# 2.5 ns; r17's tree fed the multiplexer from a clk leaf at 2.57 ns, which put its 364 registers at 4.8 to
# 5.1 ns against a clk mean of 3.5 ns, beyond shift's port skew bound of 0.75 ns, where no balancing stage
# could come out. The multiplexer's clk input is moved to a buffer of its own on the clk tree net whose
# arrival brings the branch registers' mean nearest to the mean of the others (a buffer and its wire taken
# at 0.2 ns), among the tree's buffers within reach of the multiplexer with no SRAM in the box between them.
proc ::mcrx_eco_test_clock_registers { clock mux_name } {
  set below {}
  set others {}
  set tree {}
  dict for {iterm latency} [::mcrx_eco_sinks $clock] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [::mcrx_eco_sink_path $iterm] top cells
    if { $top eq $mux_name } {
      lappend below $latency
    } else {
      lappend others $latency
      lappend tree {*}$cells
    }
  }
  return [list $below $others [lsort -unique $tree]]
}

proc ::mcrx_eco_mean { values } {
  return [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
}

proc ::mcrx_eco_retap_test_clock { clock mux_name pin_name reach buffer_cell spef } {
  set block [ord::get_db_block]
  set mux [$block findInst $mux_name]
  if { $mux eq "NULL" } {
    error "test clock tap: no $mux_name"
  }
  set input [$mux findITerm $pin_name]
  lassign [::mcrx_eco_test_clock_registers $clock $mux_name] below others tree
  if { [llength $below] == 0 || [llength $others] == 0 } {
    error "test clock tap: no $clock register below $mux_name, or none elsewhere"
  }
  set times [::clock_arrival::at_vertex [lindex [[::mcrx_eco_sta_pin $input] vertices] 0] rise]
  set tap [sta::time_sta_ui [dict get $times $clock slow]]
  set want [expr { $tap + [::mcrx_eco_mean $others] - [::mcrx_eco_mean $below] - 0.2 }]
  puts [format "test clock tap: %s/%s at %.3f ns, %d registers below at %.3f to %.3f ns, %d others at mean %.3f ns;\
    wanted %.3f ns at a tree buffer's output" $mux_name $pin_name $tap [llength $below] \
    [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] [llength $others] [::mcrx_eco_mean $others] $want]

  lassign [$mux getLocation] mux_x mux_y
  set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
  set best ""
  foreach inst $tree {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [ord::dbu_to_microns [expr { abs($x - $mux_x) + abs($y - $mux_y) }]] > $reach } {
      continue
    }
    set clear 1
    foreach box $macros {
      if { min($x, $mux_x) < [$box xMax] && max($x, $mux_x) > [$box xMin] &&
           min($y, $mux_y) < [$box yMax] && max($y, $mux_y) > [$box yMin] } {
        set clear 0
        break
      }
    }
    set output [$inst findITerm X]
    if { !$clear || $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set times [::clock_arrival::at_vertex [lindex [[::mcrx_eco_sta_pin $output] vertices] 0] rise]
    if { ![dict exists $times $clock slow] } {
      continue
    }
    set miss [expr { abs([sta::time_sta_ui [dict get $times $clock slow]] - $want) }]
    if { $best eq "" || $miss < [lindex $best 1] } {
      set best [list $inst $miss [sta::time_sta_ui [dict get $times $clock slow]]]
    }
  }
  if { $best eq "" } {
    error "test clock tap: no $clock tree buffer within $reach um of $mux_name"
  }
  lassign $best source miss arrival

  # the multiplexer and the nets are held for the tree, so they are released for the reconnection
  set net [[$source findITerm X] getNet]
  set held [list [$mux isDoNotTouch] [$net isDoNotTouch] [[$input getNet] isDoNotTouch]]
  set old [$input getNet]
  foreach object [list $mux $net $old] {
    $object setDoNotTouch 0
  }
  $input disconnect
  $input connect $net
  # the reconnection leaves the timer's parasitics unset for the changed nets (EST-0104 in insert_buffer)
  ::mcrx_eco_parasitics $spef
  set location [lmap value [$source getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell $buffer_cell -load_pins [::mcrx_eco_sta_pin $input] -location $location \
    -buffer_name test_clock_tap -net_name test_clock_tap_net
  foreach object [list $mux $net $old] value $held {
    $object setDoNotTouch $value
  }
  puts [format "test clock tap: %s/%s moved to a %s on %s (%s's output at %.3f ns), %.0f um away" $mux_name $pin_name \
    $buffer_cell [$net getName] [$source getName] $arrival \
    [ord::dbu_to_microns [expr { abs([lindex [$source getLocation] 0] - $mux_x) + abs([lindex [$source getLocation] 1] - $mux_y) }]]]
}

# the branch registers against the others after the move, on the placement estimate for the new nets
proc ::mcrx_eco_report_test_clock { clock mux_name } {
  lassign [::mcrx_eco_test_clock_registers $clock $mux_name] below others tree
  puts [format "test clock tap: %d registers below %s at %.3f to %.3f ns (mean %.3f), %d others at mean %.3f ns" \
    [llength $below] $mux_name [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] [::mcrx_eco_mean $below] \
    [llength $others] [::mcrx_eco_mean $others]]
}

# a delay cell whose load at sign-off's slow corner comes near its Liberty limit of 300 fF gets a buf_4 beside
# it, which drives the net (r17's first sign-off: two hold cells of the shift pass on 457 and 477 um of wire
# at 336 fF; the shift pass buffers only spans over 600 um)
proc ::mcrx_eco_drive_heavy_delay_cells { scene_name limit } {
  set scene [sta::find_scene $scene_name]
  if { $scene eq "NULL" } {
    error "eco: no scene $scene_name"
  }
  set driven 0
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *] {
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if { $net eq "" || [$net capacitance $scene max] * 1e12 <= $limit } {
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
    puts [format "eco: %s drives %.1f fF to %d pins" [get_full_name $cell] [expr { [$net capacitance $scene max] * 1e15 }] \
      [llength $loads]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location -buffer_name delay_drive \
      -net_name delay_drive_net
    incr driven
  }
  puts "eco: $driven delay cells over $limit pF at the $scene_name corner given a buf_4"
}

# a clock pad whose net reaches the tree's first buffers only over an SRAM (r18: the tck pad stands under the
# loop RAM, and core_tck ran from it to clkbuf_0_core_tck and clkbuf_regs_1_tck 250 um above it, over the macro;
# the tree builder leaves pad nets to the router) gets a buffer beside the SRAM's upper corner on the side
# nearer the pad, which then drives the net's loads: the pad reaches it along the channel under the core edge
# and up beside the macro, and it reaches the loads above the macro, so neither net has to cross it
proc ::mcrx_eco_detour_pad_net { pad_name pin_name buffer_cell spef } {
  set block [ord::get_db_block]
  set pad [$block findInst $pad_name]
  if { $pad eq "NULL" } {
    error "pad detour: no $pad_name"
  }
  set net [[$pad findITerm $pin_name] getNet]
  set pbox [$pad getBBox]
  set px [expr { ([$pbox xMin] + [$pbox xMax]) / 2 }]
  set py [expr { ([$pbox yMin] + [$pbox yMax]) / 2 }]
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  # the SRAM between the pad and its loads: one that both L-shaped paths from the pad to a load meet
  set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
  set between ""
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] lx ly
    foreach inst $macros {
      set box [$inst getBBox]
      set meets {}
      foreach {cx cy} [list $lx $py $px $ly] {
        # the L's two legs: pad to corner and corner to load
        set hit 0
        foreach {ax ay bx by} [list $px $py $cx $cy $cx $cy $lx $ly] {
          if { min($ax, $bx) < [$box xMax] && max($ax, $bx) > [$box xMin] &&
               min($ay, $by) < [$box yMax] && max($ay, $by) > [$box yMin] } {
            set hit 1
          }
        }
        lappend meets $hit
      }
      if { [lindex $meets 0] && [lindex $meets 1] } {
        set between $inst
      }
    }
  }
  if { $between eq "" } {
    puts "pad detour: [$net getName] reaches its loads beside every SRAM, left as it is"
    return 0
  }
  set box [$between getBBox]
  set ly [lindex [[[lindex $loads 0] getInst] getLocation] 1]
  # beside the macro's side nearer the pad, past its row halo, and beyond its edge that faces the loads
  set x [expr { abs($px - [$box xMin]) <= abs($px - [$box xMax]) ? [$box xMin] - [ord::microns_to_dbu 20.0] :
                                                                    [$box xMax] + [ord::microns_to_dbu 20.0] }]
  set y [expr { $ly > [$box yMax] ? [$box yMax] + [ord::microns_to_dbu 15.0] : [$box yMin] - [ord::microns_to_dbu 15.0] }]
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  ::mcrx_eco_parasitics $spef
  insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $loads { ::mcrx_eco_sta_pin $iterm }] \
    -location $location -buffer_name clock_pad_detour -net_name clock_pad_detour_net
  $net setDoNotTouch $held
  puts "pad detour: [$net getName] from $pad_name past [$between getName] through a $buffer_cell at $location,\
    driving [llength $loads] loads"
  return 1
}
