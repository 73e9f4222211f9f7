# five passes on the routed database, one session each, since a session holds one mode's SDC:
# func repairs design rules, the clock trees, setup and hold; shift repairs the capture paths' hold and routes
# what both changed; hold then mends, on the routed and extracted result, the hold and removal misses that the
# route left, and routes those few nets again. The metal fill is then drawn into the database (fill_db.sh), so
# that the last two passes read its capacitance: setup reads func, and repairs the clock leaf slew, the setup
# misses that the routes, the later passes and the fill left (r13: -0.369 ns on 107 lane 0 tracker endpoints,
# behind a hold buffer of the func pass on a shared net, with the func pass's own reading at -0.120 ns) and
# func hold; close, the last pass that changes cells, repairs hold and removal in shift and in func with
# 0.05 ns of margin after a touch-up of clk's tree on the filled extraction, takes the fill out, and routes
# what both passes changed; the fill is then drawn again.
# Every pass reads its extraction at sign-off's corners (see ::mcrx_eco_parasitics).
set pass $::env(MCRX_ECO_PASS)
set sdc_file [expr { $pass in {func setup} ? "mcrx_chip.func.sdc" : "mcrx_chip.shift.sdc" }]
set start_odb [dict get {func 5_route_pre_eco.odb shift 5_4_eco_func.odb hold 5_4_eco_routed.odb
  setup 5_4_eco_filled.odb close 5_4_eco_setup.odb} $pass]

# the committed SDC, read against the built tree
set wrapper $::env(RESULTS_DIR)/5_4_eco_$pass.sdc
set handle [open $wrapper w]
puts $handle "set ::clock_tree_built 1"
puts $handle "source [file normalize $::env(MCRX_FLOW)/../constraints/$sdc_file]"
close $handle

source $::env(SCRIPTS_DIR)/load.tcl
load_design $start_odb [file tail $wrapper]
set_propagated_clock [all_clocks]
source $::env(MCRX_FLOW)/stage_report.tcl
source $::env(MCRX_FLOW)/clock_balance.tcl
source $::env(MCRX_FLOW)/eco_clock.tcl
# clock latencies as sign-off measures them, for the balancing of both passes
source /opt/signoff/sdc.tcl

# place, cell and nets of every instance, so that only what the repair changes is placed and routed again
proc ::mcrx_layout_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr { $net eq "NULL" || [$net isSpecial] ? [continue] : [$net getName] }
    }]
    dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets]
  }
  return $state
}

# cells that the repair left alone are locked while the new and resized ones are legalised among them, since a
# routed cell that moves leaves its wires behind (DRT-1010 on the next detailed route)
proc ::mcrx_legalise_changed { before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]] } {
      continue
    }
    if { [lindex [dict get $before [$inst getName]] 2] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells held in place"
}

# nets of every new, removed, moved, resized or reconnected instance lose their wires
proc ::mcrx_changed_nets { before } {
  set after [::mcrx_layout_state]
  set names [dict create]
  dict for {name state} $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $state } {
      foreach net [lindex $state 3] { dict set names $net 1 }
      if { [dict exists $before $name] } {
        foreach net [lindex [dict get $before $name] 3] { dict set names $net 1 }
      }
    }
  }
  dict for {name state} $before {
    if { ![dict exists $after $name] } {
      foreach net [lindex $state 3] { dict set names $net 1 }
    }
  }
  return [dict keys $names]
}

# signal nets with two pins or more and no wire
proc ::mcrx_unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend names [$net getName]
    }
  }
  return $names
}

# a pass that leaves its changes to the next pass's route legalises them and writes the database
proc ::mcrx_write_unrouted { pass } {
  ::mcrx_legalise_changed $::layout_before
  check_placement -verbose
  ::mcrx_stage_report "eco $pass, repaired"

  # a changed net keeps wires to pins that it no longer has, which the extraction of the next pass
  # would write as a net without connections, so they go now and are routed with the next pass's
  set block [ord::get_db_block]
  foreach name [::mcrx_changed_nets $::layout_before] {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open $::env(RESULTS_DIR)/5_4_eco_before.tcl w]
  puts $handle [list set ::layout_before $::layout_before]
  close $handle
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_$pass.odb
  exit
}

# extraction reaches the timer only through a SPEF; cells that the repair adds or moves fall back to
# the placement estimate
# it runs in a session of its own on the written database, because extract_parasitics rewrites every
# routed wire in tree order, and the detailed router then reads some of those wires back as slanted
# (DRT-1010 on nine SRAM and pad pin nets in a trial ECO on r08's routed database)
proc ::mcrx_extract { odb name } {
  # a database with the fill gets the Metal1 and Metal2 fill of the same drawing in its extraction
  if { [[ord::get_db_block] findNet metal_fill] ne "NULL" } {
    exec openroad -python -no_splash -threads $::env(NUM_CORES) -exit $::env(MCRX_FLOW)/fill_db.py --odb $odb \
      --lower $::env(RESULTS_DIR)/5_4_eco_filled.fill_lower.rects --rules $::env(RCX_RULES) \
      --spef $::env(RESULTS_DIR)/$name.spef >@ stdout 2>@ stderr
    ::mcrx_eco_parasitics $::env(RESULTS_DIR)/$name.spef
    return
  }
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/$name.spef
}
# the corners as sign-off reads them: r15's shift pass read the extraction as written, and its hold repair
# left +0.008 ns at sign-off's fast corner
set ::mcrx_eco_scale {slow 1.12 fast 0.88}
::mcrx_extract $::env(RESULTS_DIR)/$start_odb 5_4_eco_$pass
::mcrx_stage_report "eco $pass, start"
remove_fillers
if { $pass in {shift close} } {
  # the changes of the pass before are routed with this pass's, against the routed database both started from
  source $::env(RESULTS_DIR)/5_4_eco_before.tcl
} else {
  set ::layout_before [::mcrx_layout_state]
}
# design rule repair of the func SDC's session: the test controls are constant in both modes, which hides
# their nets from the repair, and the clock mux is held for the tree, and its select sits on the test_mode
# net, so both are freed for the repair alone; the limits stay set for the repairs that follow in the session
proc ::mcrx_design_rules { transition capacitance margin } {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set held [lmap inst [[ord::get_db_block] getInsts] { expr { [$inst isDoNotTouch] ? $inst : [continue] } }]
  foreach inst $held { $inst setDoNotTouch 0 }
  set_max_transition $transition [current_design]
  set_max_capacitance $capacitance [current_design]
  repair_design -slew_margin $margin -cap_margin $margin -verbose
  foreach inst $held { $inst setDoNotTouch 1 }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# signal nets over a capacitance or slew at a corner on the extraction that the pass reads, as
# {net capacitance_ff worst_slew_ns} each; clock nets are left to the clock repairs, and the nets between
# the pads and the chip's ports, which carry the board's load, to the pads
proc ::mcrx_heavy_nets { scene_name capacitance transition } {
  set scene [sta::find_scene $scene_name]
  if { $scene eq "NULL" } {
    error "eco: no scene $scene_name"
  }
  set heavy {}
  foreach net [get_nets -hierarchical *] {
    set load [$net capacitance $scene max]
    # a slew over the bound needs tens of fF behind even the weakest cell
    if { $load * 1e12 <= 0.3 * $capacitance } {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 || [llength [get_property $drivers clocks]] || [llength [get_ports -quiet -of_objects $net]]
         || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $drivers] ref_name]] } {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      set worst [expr { max($worst, [get_property $pin slew_max]) }]
    }
    if { $load * 1e12 > $capacitance || $worst > $transition } {
      lappend heavy [list [get_full_name $net] [expr { $load * 1e15 }] $worst]
    }
  }
  return $heavy
}

# a net still over the bounds gets a buf_8 halfway between its driver and its loads' centre, which drives
# all the loads, so that each of the two nets carries about half of the wire; both are routed again with the
# pass's other changes
proc ::mcrx_split_heavy_nets { scene_name capacitance transition } {
  set split 0
  foreach entry [::mcrx_heavy_nets $scene_name $capacitance $transition] {
    lassign $entry name load slew
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $loads] == 0 } {
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach pin $loads {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set xs [expr { $xs + $x }]
      set ys [expr { $ys + $y }]
    }
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
    set x [ord::dbu_to_microns [expr { round(($dx + $xs / [llength $loads]) / 2) }]]
    set y [ord::dbu_to_microns [expr { round(($dy + $ys / [llength $loads]) / 2) }]]
    puts [format "eco: %s drives %.1f fF, slew up to %.3f ns, to %d pins: split at (%.1f, %.1f)" $name $load $slew \
      [llength $loads] $x $y]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x $y] -buffer_name heavy_split \
      -net_name heavy_split_net
    incr split
  }
  puts "eco: $split nets over $capacitance pF or $transition ns at the $scene_name corner split"
}

if { $pass eq "hold" } {
  # clk's tree read on the extracted route (r12, before this: registers 3.960 to 4.809 ns slow, 99.9% under
  # 4.552 ns): stages that overshot come out, and the earliest registers get a stage, to a window of 0.45 ns
  # below the latency that 99.9% of them reach; the hold rounds below then see the changed clocks. It runs
  # before the incremental global route starts, since removing a buffer there stops it on the merged net's
  # routed pins (GRT-0703); the changed nets are torn and routed with the rest.
  ::mcrx_eco_touch_up_tree clk u_pad_clk 0.999 0.45 0.1 $::env(RESULTS_DIR)/5_4_eco_hold.spef
  # shift's port registers, against the mean that the touch-up left: those beyond 0.68 ns of it (the tolerance
  # of the shift pass's early side) lose stages of their own branches
  ::mcrx_eco_late_port_registers clk {bra_data[*] bra_frame brb_data[*] brb_frame scan_en rst_n} 0.68 0.1 8 \
    $::env(RESULTS_DIR)/5_4_eco_hold.spef
}
if { $pass eq "setup" } {
  # a clock leaf net that a later pass tore and the route lengthened (r13: lane 1's filter issue registers
  # 250 um from their leaf buffer on 0.22 pF of wire, 222 ps slow and 200 ps at the typical corner against
  # 150 ps) gets a buffer beside its far loads, as in the func pass; so does a register or lockup latch on a
  # branch net (r14's first sign-off: lane 0's filter partial_last 280 um from its leaf buffer, whose net the
  # hold pass's touch-up had made a branch with a stage of its own, 182 ps at the typical corner, and
  # scan_lockup_3_3 at 193 ps)
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_setup.spef
  ::mcrx_repair_clock_slew 0.17 100
  ::mcrx_eco_branch_registers 0.17 60 {CLK GATE_N}
}
if { $pass eq "close" } {
  # the fill goes before the route, so that it neither blocks nor crowds the nets routed again; it is drawn
  # again on the routed result
  set fill [[ord::get_db_block] findNet metal_fill]
  if { $fill eq "NULL" } {
    error "eco close: $start_odb holds no metal fill"
  }
  odb::dbNet_destroy $fill
  # clk's tree read again, now on the filled extraction (r18: the hold pass's touch-up, before the fill, left
  # 3.156 to 3.606 ns; sign-off then read 3.194 to 3.741 ns slow, 0.547 ns of skew against 0.5, with lane 1's
  # filter RAM read-data registers the latest): the late lose stages and the early get them, to a window of
  # 0.42 ns, which leaves room for the route of the changed nets; before the incremental global route, as in
  # the hold pass (GRT-0703)
  ::mcrx_eco_touch_up_tree clk u_pad_clk 0.999 0.42 0.1 $::env(RESULTS_DIR)/5_4_eco_close.spef
  # the clock pads' nets around an SRAM between the pad and the tree (r18: core_tck over the loop RAM); the
  # hold rounds below see the later tck
  foreach pad {u_pad_clk u_pad_ddc_clk u_pad_tck} {
    ::mcrx_eco_detour_pad_net $pad p2c sg13g2_buf_16 $::env(RESULTS_DIR)/5_4_eco_close.spef
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if { $pass eq "func" } {
  # sign-off extracts long nets at up to three times the flow's slew, so weak drivers of long nets are
  # buffered to a tighter slew here (1.0 ns), and sign-off bounds every net at 300 fF, which the kit's cells
  # allow well beyond (three nets at up to 330 fF in r09), so repair works to 250 fF; sign-off reads the slow
  # corner at 1.12 times this extraction's capacitance: six SRAM inputs over their slew and ten SRAM outputs
  # over their load in r07 came within the margins of 20%
  ::mcrx_design_rules 1.0 0.25 20

  # again here, for a grid floorplanned before post_pdn.tcl trimmed it
  source $::env(MCRX_FLOW)/strap_trim.tcl
  ::mcrx_trim_close_straps

  ::mcrx_split_clock_fanout 8
  repair_clock_nets
  ::mcrx_repair_clock_slew 0.17 100
  ::mcrx_eco_branch_registers 0.17 60
  ::mcrx_hoist_clock_inverter [get_full_name [get_cells {u_core.u_tap.tdo*}]]

  # the trees again, against the routed wires: every register and SRAM clock pin earlier than the target
  # gets delay up to it (r09: clk 3.14 to 4.27 ns at the slow corner; SRAMs 2.35 to 3.49 ns), in two rounds,
  # the second against the delays that the first inserted; the target is the latency that 99% of clk's
  # sinks reach (97% of ddc_clk's, which met its bound in r09), so that only the latest stay above it; on
  # the trial's routed database this asked for about 300 stages for clk and 13 for ddc_clk
  set spef $::env(RESULTS_DIR)/5_4_eco_func.spef
  foreach {clock percentile} {clk 0.99 ddc_clk 0.97} {
    ::mcrx_eco_parasitics $spef
    set target [::mcrx_eco_clock_target $clock $percentile]
    for {set round 1} {$round <= 2} {incr round} {
      ::mcrx_eco_parasitics $spef
      ::mcrx_eco_balance_tree $clock $target 0.1 12
    }
  }
  ::mcrx_eco_parasitics $spef

  # scan_en and rst_n arrive at the pins with the clock's edge in shift, ahead of a clock tree of about
  # 2 ns, so delay after each pad gives their capture and removal checks hold margin; hold repair sees
  # scan_en but not a removal check, so rst_n gets its delay here, and only here: four stages leave about
  # 0.35 ns of fast-corner removal in shift and 0.9 ns of the 8 ns func budget (six gave +0.84 and -0.34 in r08)
  # the stages stand at the pad, so that each drives a short wire and only the last one the long net
  # (unplaced, in r09, each drove about 200 fF and rst_n missed recovery by 1.71 ns); five stages, with the
  # shift pass's hold repair kept off the rst_n path: a trial on r09 with four here and three more from that
  # repair read func recovery -0.05 ns and shift removal +0.93 ns at the fast corner, about 0.63 and 0.3 ns
  # a stage
  set core [[ord::get_db_block] getCoreArea]
  foreach {port stages} {scan_en 1 rst_n 5} {
    set box [[[ord::get_db_block] findInst u_pad_$port] getBBox]
    set x [ord::dbu_to_microns [expr { max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2)) }]]
    set y [ord::dbu_to_microns [expr { max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2)) }]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [get_nets -of_objects [get_pins u_pad_$port/p2c]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -location [list $x $y] \
        -buffer_name ${port}_delay -net_name ${port}_delay_net
    }
  }

  # drivers of SRAM inputs and of tdo, whose slews and output budget sign-off reads tighter than this
  # extraction, go up one drive strength
  set stronger {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend stronger [get_cells -of_objects $driver]
    }
  }
  lappend stronger [get_cells {u_core.u_tap.tdo*}]
  set upsized 0
  foreach cell [lsort -unique $stronger] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if { ![regexp {^(sg13g2_\w+)_1$} $master -> base] } {
      continue
    }
    foreach size {2 4} {
      if { [llength [get_lib_cells -quiet */${base}_$size]] } {
        replace_cell $cell ${base}_$size
        incr upsized
        break
      }
    }
  }
  puts "eco: $upsized drivers upsized"

  # an SRAM input whose driver stands far from it (lane 1's slot RAM A_ADDR[4] at 0.93 ns against 0.595 ns
  # in r09) gets a buffer 12 um outside its pin, which drives the last stretch alone
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_func.spef
  set near 0
  foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if { [get_nets -quiet -of_objects $pin] eq "" || [get_property $pin slew_max] <= 0.3 } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { [$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$box yMin] : [$box yMax] }]]
    set y [expr { $y < [ord::dbu_to_microns [expr { ([$macro yMin] + [$macro yMax]) / 2 }]] ? $y - 12.0 : $y + 12.0 }]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] -buffer_name sram_input -net_name sram_input_net
    incr near
  }
  puts "eco: $near SRAM inputs buffered at their pins"

  # sign-off's slow corner takes 1.12 times the extracted capacitance, which this extraction does not
  # hold margin 0.15: at 0.1, the reroute left SRAM data inputs of a padded SRAM clock at -0.09 ns slow
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_func.spef
  repair_timing -setup_margin 0.3 -hold_margin 0.15 -repair_tns 100 -verbose
  ::mcrx_write_unrouted func
}

# repair_timing leaves a few hold misses (RSZ-0064; a tck-to-clk synchroniser input at -0.94 ns in r08,
# -2.88 ns once the clock trees had been balanced again in r10), so each endpoint still short gets delay
# cells at its own pin, one a round, for up to eight rounds (four left ten endpoints short in r10)
proc ::mcrx_hold_rounds { rounds margin } {
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if { ![get_property $pin is_port] } {
        lappend short [get_full_name $pin]
      }
    }
    puts "hold delay round $round: [llength [lsort -unique $short]] endpoints"
    if { [llength $short] == 0 || [llength $short] > 200 } {
      break
    }
    foreach pin [lsort -unique $short] {
      if { [catch { insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
                      -buffer_name hold_delay -net_name hold_delay_net } message] } {
        puts "hold delay: $pin left as it is: $message"
      }
    }
  }
}

# hold and removal endpoints of the other mode within the margin, read in a session of its own on a written
# copy of this session's database, with the same extraction at sign-off's corners, and each given a delay cell
# here; returns the number of endpoints
proc ::mcrx_other_mode_rounds { sdc_file margin } {
  set stem 5_4_eco_$::env(MCRX_ECO_PASS).other
  set handle [open $::env(RESULTS_DIR)/$stem.sdc w]
  puts $handle "set ::clock_tree_built 1"
  puts $handle "source [file normalize $::env(MCRX_FLOW)/../constraints/$sdc_file]"
  close $handle
  orfs_write_db $::env(RESULTS_DIR)/$stem.odb
  set handle [open $::env(RESULTS_DIR)/$stem.tcl w]
  puts $handle [string map [list @ODB@ $stem.odb @SDC@ $stem.sdc @SPEF@ $::env(RESULTS_DIR)/5_4_eco_$::env(MCRX_ECO_PASS).spef \
    @MARGIN@ $margin] {
source $::env(SCRIPTS_DIR)/load.tcl
load_design @ODB@ @SDC@
set_propagated_clock [all_clocks]
source $::env(MCRX_FLOW)/eco_clock.tcl
set ::mcrx_eco_scale {slow 1.12 fast 0.88}
::mcrx_eco_parasitics @SPEF@
foreach corner {slow fast} {
  puts [format "other mode %s: setup wns %.3f, hold wns %.3f ns" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max @MARGIN@] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] } {
    puts "short endpoint [get_full_name $pin] [format %.3f [get_property $path slack]]"
  }
}
}]
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(RESULTS_DIR)/$stem.tcl \
    > $::env(RESULTS_DIR)/$stem.log 2>@1
  file delete $::env(RESULTS_DIR)/$stem.odb
  set handle [open $::env(RESULTS_DIR)/$stem.log r]
  set text [read $handle]
  close $handle
  foreach {line} [regexp -all -inline -line {^other mode .*$} $text] {
    puts "eco $::env(MCRX_ECO_PASS), $sdc_file: $line"
  }
  set short [lsort -unique [lmap {line pin} [regexp -all -inline -line {^short endpoint (\S+) \S+$} $text] { set pin }]]
  puts "eco $::env(MCRX_ECO_PASS), $sdc_file: [llength $short] hold or removal endpoints within $margin ns"
  foreach pin $short {
    if { [catch { insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
                    -buffer_name hold_delay -net_name hold_delay_net } message] } {
      puts "hold delay: $pin left as it is: $message"
    }
  }
  return [llength $short]
}

if { $pass eq "setup" } {
  # setup on the routed, filled and extracted result: sizing and buffering only, since removing a buffer
  # could take out a hold cell; the margin covers the nets that the close pass tears and routes again, which
  # this pass times on the placement estimate. The hold misses that the sizing may leave in func get delay
  # cells at their endpoints, which delay no other endpoint; the close pass routes them.
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_setup.spef

  # the tdo flop stands about 580 um from its pad and drove the wire itself in r17 (0.15 pF, 0.49 ns of slew
  # at the pad, -0.048 ns of output setup with the fill), which the repair below did not buffer: a buf_8
  # beside the flop drives the wire
  set flop [[ord::get_db_block] findInst {u_core.u_tap.tdo$_DFF_NN0_}]
  if { $flop eq "NULL" } {
    error "eco setup: no tdo flop"
  }
  set location [lmap value [$flop getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins u_pad_tdo/c2p] -location $location \
    -buffer_name tdo_drive -net_name tdo_drive_net

  # design rules again, now on the routed and filled extraction at sign-off's corners: r25's sign-off read
  # four pins over the slow corner's 2.507 ns slew limit (up to 3.0 ns) and lane 0's correlator term_valid
  # flop driving 364.5 fF against 300, which the func pass's repair, timing its own new nets on placement
  # estimates, and the passes after it had left; the limits stay set for the setup repair below, whose moves
  # then keep to them, and a net that the repair leaves over them is split
  ::mcrx_design_rules 1.5 0.25 0
  ::mcrx_split_heavy_nets slow 0.25 1.5
  repair_timing -setup -setup_margin 0.15 -skip_buffer_removal -repair_tns 100 -verbose
  ::mcrx_hold_rounds 4 0.05
  ::mcrx_write_unrouted setup
} elseif { $pass eq "close" } {
  # the branch registers' shift clock first (r17's first sign-off: shift port skew 1.614 ns), since it moves
  # their hold in shift
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_close.spef
  ::mcrx_eco_retap_test_clock clk u_core.u_clock_reset.u_ddc_clock_mux.u_cell A1 800 sg13g2_buf_8 \
    $::env(RESULTS_DIR)/5_4_eco_close.spef
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_close.spef
  ::mcrx_eco_report_test_clock clk u_core.u_clock_reset.u_ddc_clock_mux.u_cell

  # the last pass that changes cells: a net that the setup pass's changes and their route took over the
  # bounds is split, ahead of the hold repair, which then times the split nets
  ::mcrx_split_heavy_nets slow 0.25 1.5

  # hold and removal in shift here and in func from a session of its own, each with the margin that keeps
  # 0.03 ns at sign-off after the route, rounds until neither mode has an endpoint left within it
  for {set round 1} {$round <= 3} {incr round} {
    ::mcrx_hold_rounds 4 0.05
    if { [::mcrx_other_mode_rounds mcrx_chip.func.sdc 0.05] == 0 } {
      break
    }
  }
  ::mcrx_eco_drive_heavy_delay_cells slow 0.27
} elseif { $pass eq "hold" } {
  # the route moved the clock arrivals that the shift pass had repaired against (r10: shift hold -0.85 ns
  # slow and -0.49 ns fast after the route, on the tck-to-clk MBIST synchroniser and the branch capture
  # flops, and rst_n removal -0.47 ns at the ddc reset synchroniser); here they are read from the
  # extracted route, so delay cells at the endpoints, with 0.05 ns of margin, mend them where they are.
  # A removal miss gets its delay at the synchroniser's reset pin, off the path to the reset multiplexer
  # that the func budget bounds. func shares these paths (the scan inputs) at the same clock.
  # the incremental global route leaves the timer's parasitics unset for new cells (EST-0104), so the
  # estimate and the extraction are read again first
  ::mcrx_eco_parasitics $::env(RESULTS_DIR)/5_4_eco_hold.spef
  ::mcrx_hold_rounds 8 0.05
} else {
  # early port registers
  ::mcrx_balance_port_registers clk {bra_data[*] bra_frame brb_data[*] brb_frame scan_en rst_n} 0.68

  # shift: test mode clocks the branch domain from clk, so its crossings become capture paths that need hold
  # the reroute below moves the clock arrivals that this repair sizes against (shift hold went from
  # +0.10 to -0.37 ns in r07, all on scan_en and scan-in paths), so those inputs are repaired here against
  # an arrival earlier than the SDC's, in this session only; rst_n keeps the SDC's arrival, since its delay
  # stages above already set its removal margin, and more would break its func budget
  set_input_delay -clock clk -min -0.5 [get_ports scan_en]
  set_input_delay -clock clk -min -0.3 [get_ports {bra_data[*] bra_frame}]
  # branch B's 0.5 pF board net brings its pins sooner: at -0.3, a trial on r09 still read -0.08 ns fast
  set_input_delay -clock clk -min -0.5 [get_ports {brb_data[*] brb_frame}]
  # rst_n's removal margin is set by the func pass's delay stages alone; hold repair here put three more on
  # its path in that trial, and func recovery then missed
  set_false_path -hold -from [get_ports rst_n]
  repair_timing -hold -hold_margin 0.1 -verbose
  ::mcrx_hold_rounds 8 0.0

  # hold cells drive long nets too (two over 300 fF in that trial, at about 1.2 mm of wire): a hold cell of
  # this ECO whose output net spans more than 600 um gets a buf_4 beside it that drives the net; repair_design
  # cannot serve here, since in shift it also takes the clock nets, whose multiplexer is held (RSZ-3006 on
  # core_ddc_clk in a trial)
  set block [ord::get_db_block]
  set long 0
  foreach inst [$block getInsts] {
    if { [dict exists $::layout_before [$inst getName]] || ![string match hold* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set xs {}
      set ys {}
      set loads {}
      foreach other [$net getITerms] {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        if { [$other isInputSignal] } {
          lappend loads [::mcrx_eco_sta_pin $other]
        }
      }
      set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { [llength $loads] == 0 || [ord::dbu_to_microns $span] <= 600 } {
        continue
      }
      set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location -buffer_name hold_drive -net_name hold_drive_net
      incr long
    }
  }
  puts "eco: $long new cells' long output nets given a buf_4"
}
::mcrx_legalise_changed $::layout_before
check_placement -verbose
::mcrx_stage_report "eco $pass, repaired"

# only the changed nets are routed again; a reconnection marks each for the incremental global route,
# which the func pass's changes, made in another session, would otherwise miss
set block [ord::get_db_block]
set torn 0
foreach name [lsort -unique [concat [::mcrx_changed_nets $::layout_before] [::mcrx_unrouted_nets]]] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  # a held instance (a test clock mux) refuses the reconnection, so it is released for it
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    set held [$net isDoNotTouch]
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_held
    $net setDoNotTouch $held
  }
  incr torn
}
puts "eco: $torn of [llength [$block getNets]] nets to route again"

global_route -end_incremental
# no antenna repair here: on a database that holds detailed wires, repair_antennas draws global-route wires for
# every torn net that still has guides and leaves them in the database (11,687 nets in r11's shift pass), which
# the detailed router then takes as routed; antennas are repaired after the detailed route instead

# the incremental global route writes no guides to the database, and the detailed router routes a net only
# inside its guides: a torn net kept the guides of the first route, but a net that the ECO made (a buffer's or
# hold cell's output) had none and stayed open (r10: 2,398 of the func pass's hold-cell nets had no guides in
# 5_4_eco_func.odb and no wires after the shift pass). So every net that is to be routed gets fresh guides
# from a full global route of the current netlist, run in a session of its own on a copy without signal wires,
# and the routed nets keep their wires.
proc ::mcrx_fresh_guides { stem } {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      lappend names [$net getName]
    }
  }
  set unguided [llength [lmap name $names { expr { [llength [[$block findNet $name] getGuides]] ? [continue] : 1 } }]]
  puts "eco guides $stem: [llength $names] nets to route, $unguided of them without guides"
  if { [llength $names] == 0 } {
    return
  }
  set base $::env(RESULTS_DIR)/5_4_eco_${stem}_guides
  write_db $base.odb
  set handle [open $base.nets w]
  puts $handle [join $names \n]
  close $handle
  set handle [open $base.tcl w]
  puts $handle [string map [list @ODB@ $base.odb @NETS@ $base.nets @OUT@ $base.txt @FASTROUTE@ $::env(FASTROUTE_TCL) \
    @MIN@ $::env(MIN_ROUTING_LAYER) @MAX@ $::env(MAX_ROUTING_LAYER)] {
read_db @ODB@
set ::env(MIN_ROUTING_LAYER) @MIN@
set ::env(MAX_ROUTING_LAYER) @MAX@
source @FASTROUTE@
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 30 -allow_congestion -verbose
set in [open @NETS@ r]
set out [open @OUT@ w]
foreach name [split [string trim [read $in]] \n] {
  set net [$block findNet $name]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list $name [[$guide getLayer] getName] [expr { $via eq "NULL" ? "-" : [$via getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
}
close $out
close $in
}]
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.tcl > $base.log 2>@ stderr
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set tech [ord::get_db_tech]
  set handle [open $base.txt r]
  set count 0
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line name layer via x0 y0 x1 y1 term
    set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] \
      [$tech findLayer [expr { $via eq "-" ? $layer : $via }]] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm $term
    incr count
  }
  close $handle
  set left [lmap name $names { expr { [llength [[$block findNet $name] getGuides]] ? [continue] : $name } }]
  puts "eco guides $stem: $count guides from a full global route for [llength $names] nets; [llength $left] still without"
  file delete $base.odb
  if { [llength $left] } {
    error "eco guides $stem: [llength $left] nets to route have no guides, such as [lrange $left 0 4]"
  }
}

# a net is torn by removing its wires; its fresh guides come before the next route
proc ::mcrx_tear_nets { names } {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the detailed route runs in a session of its own on a written copy of the database. A route that stops
# (DRT-1231, a pin that it finds without access: 8 pins in a trial on r08's routed database, 6 to 12 in
# trials on r09's, the same pins in r10 and r11) leaves that session's database unusable: in r11, the
# retry's global route after such a stop found every signal net without wires, and the retry became a full
# reroute that lost the func pass's repair. Here the stopped session is simply dropped; this session's
# database is still the one before the route, the nets of the named pins' instances are torn in it, and the
# route runs again, up to three times; then every signal net is routed again from a fresh global route. The
# routing session also repairs antennas (up to three rounds), places the fillers and writes the result.
# Each attempt keeps a log of its own.
proc ::mcrx_route_session { stem route_args end_odb full } {
  set base $::env(RESULTS_DIR)/5_4_eco_${stem}
  write_db $base.odb
  set handle [open $base.tcl w]
  puts $handle [string map [list @ODB@ $base.odb @END@ $end_odb @ARGS@ $route_args @FULL@ $full \
    @FASTROUTE@ $::env(FASTROUTE_TCL) @MIN@ $::env(MIN_ROUTING_LAYER) @MAX@ $::env(MAX_ROUTING_LAYER) \
    @FILL@ $::env(FILL_CELLS) @ANT@ $::env(REPORTS_DIR)/5_4_eco_${stem}_antennas.log] {
read_db @ODB@
set block [ord::get_db_block]
if { @FULL@ } {
  set ::env(MIN_ROUTING_LAYER) @MIN@
  set ::env(MAX_ROUTING_LAYER) @MAX@
  source @FASTROUTE@
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -verbose
}
proc route { } {
  if { [catch { detailed_route @ARGS@ } message] } {
    puts "eco route session: $message"
    exit [expr { [string match *DRT-1231* $message] ? 3 : 4 }]
  }
}
route
# rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route
}
check_antennas -report_file @ANT@
set open {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend open [$net getName]
  }
}
if { [llength $open] } {
  puts "eco route session: [llength $open] nets without wires, such as [lrange $open 0 4]"
  exit 5
}
puts "eco route session: every signal net routed"
filler_placement {@FILL@}
global_connect
check_placement -verbose
write_db @END@
exit 0
}]
  close $handle
  set code [catch { exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.tcl > $base.log 2>@1 }]
  file delete $base.odb
  if { !$code } {
    return 0
  }
  set handle [open $base.log r]
  set text [read $handle]
  close $handle
  if { [regexp {eco route session: (.*)} $text -> line] } {
    puts "eco route $stem: $line"
  }
  return [expr { [string match "*DRT-1231*Pin*" $text] ? 3 : 1 }]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${pass}_drc.rpt -droute_end_iter 64 -verbose 1]
set end_odb [dict get {shift 5_4_eco_routed.odb hold 5_4_eco_held.odb close 5_4_eco_closed.odb} $pass]
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  ::mcrx_fresh_guides ${pass}_route_$attempt
  set code [::mcrx_route_session ${pass}_route_$attempt $route_args $::env(RESULTS_DIR)/$end_odb 0]
  if { $code == 0 } {
    puts "eco route $pass: attempt $attempt routed"
    set routed 1
    break
  }
  if { $code != 3 } {
    break
  }
  set handle [open $::env(RESULTS_DIR)/5_4_eco_${pass}_route_$attempt.log r]
  set text [read $handle]
  close $handle
  set nets [dict create]
  set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set pin }]]
  foreach pin $pins {
    # the log gives the names as the database holds them, escaped brackets included
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst eq "NULL" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "eco route $pass: attempt $attempt stopped on DRT-1231 at [llength $pins] pins; [dict size $nets] nets of their instances torn"
  if { [dict size $nets] == 0 } {
    break
  }
  ::mcrx_tear_nets [dict keys $nets]
}
if { !$routed } {
  puts "eco route $pass: every signal net routed again from a fresh global route"
  if { [::mcrx_route_session ${pass}_route_all $route_args $::env(RESULTS_DIR)/$end_odb 1] != 0 } {
    error "eco route $pass: the full reroute did not finish (log 5_4_eco_${pass}_route_all.log)"
  }
}

# the routing session wrote the routed database; the next pass (or the final stage and sign-off) reads its
# timing from there
puts "eco $pass: $end_odb written"
