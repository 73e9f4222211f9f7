# two passes on the routed database, one session each, since a session holds one mode's SDC:
# func repairs design rules, setup and hold; shift repairs the capture paths' hold and routes what both changed
set pass $::env(MCRX_ECO_PASS)
set sdc_file [expr { $pass eq "func" ? "mcrx_chip.func.sdc" : "mcrx_chip.shift.sdc" }]

# the committed SDC, read against the built tree
set wrapper $::env(RESULTS_DIR)/5_4_eco_$pass.sdc
set handle [open $wrapper w]
puts $handle "set ::clock_tree_built 1"
puts $handle "source [file normalize $::env(MCRX_FLOW)/../constraints/$sdc_file]"
close $handle

source $::env(SCRIPTS_DIR)/load.tcl
if { $pass eq "func" } {
  load_design 5_route_pre_eco.odb [file tail $wrapper]
} else {
  load_design 5_4_eco_func.odb [file tail $wrapper]
}
set_propagated_clock [all_clocks]
source $::env(MCRX_FLOW)/stage_report.tcl
source $::env(MCRX_FLOW)/clock_balance.tcl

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

# extraction reaches the timer only through a SPEF; cells that the repair adds or moves fall back to
# the placement estimate
# it runs in a session of its own on the written database, because extract_parasitics rewrites every
# routed wire in tree order, and the detailed router then reads some of those wires back as slanted
# (DRT-1010 on nine SRAM and pad pin nets in a trial ECO on r08's routed database)
proc ::mcrx_extract { odb name } {
  set script $::env(RESULTS_DIR)/$name.extract.tcl
  set handle [open $script w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $::env(RESULTS_DIR)/$name.spef"
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
::mcrx_extract $::env(RESULTS_DIR)/[expr { $pass eq "func" ? "5_route_pre_eco.odb" : "5_4_eco_func.odb" }] 5_4_eco_$pass
::mcrx_stage_report "eco $pass, start"
remove_fillers
if { $pass eq "func" } {
  set ::layout_before [::mcrx_layout_state]
} else {
  # the func pass's changes are routed with this pass's, against the routed database both started from
  source $::env(RESULTS_DIR)/5_4_eco_before.tcl
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if { $pass eq "func" } {
  # the test controls are constant in both modes, which hides their nets from the design rule repair
  # the clock mux is held for the tree, and its select sits on the test_mode net
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set held [lmap inst [[ord::get_db_block] getInsts] { expr { [$inst isDoNotTouch] ? $inst : [continue] } }]
  foreach inst $held { $inst setDoNotTouch 0 }
  # sign-off extracts long nets at up to three times the flow's slew, so weak drivers of long nets are
  # buffered to a tighter slew here
  set_max_transition 1.0 [current_design]
  # and sign-off reads the slow corner at 1.12 times this extraction's capacitance: six SRAM inputs over
  # their slew and ten SRAM outputs over their load in r07 came within these margins
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  foreach inst $held { $inst setDoNotTouch 1 }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # again here, for a grid floorplanned before post_pdn.tcl trimmed it
  source $::env(MCRX_FLOW)/strap_trim.tcl
  ::mcrx_trim_close_straps

  ::mcrx_split_clock_fanout 8
  repair_clock_nets
  ::mcrx_repair_clock_slew 0.17 100
  ::mcrx_hoist_clock_inverter [get_full_name [get_cells {u_core.u_tap.tdo*}]]

  # scan_en and rst_n arrive at the pins with the clock's edge in shift, ahead of a clock tree of about
  # 2 ns, so delay after each pad gives their capture and removal checks hold margin; hold repair sees
  # scan_en but not a removal check, so rst_n gets its delay here, and only here: four stages leave about
  # 0.35 ns of fast-corner removal in shift and 0.9 ns of the 8 ns func budget (six gave +0.84 and -0.34 in r08)
  foreach {port stages} {scan_en 1 rst_n 4} {
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [get_nets -of_objects [get_pins u_pad_$port/p2c]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -buffer_name ${port}_delay -net_name ${port}_delay_net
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

  # sign-off's slow corner takes 1.12 times the extracted capacitance, which this extraction does not
  repair_timing -setup_margin 0.3 -hold_margin 0.1 -repair_tns 100 -verbose
  ::mcrx_legalise_changed $::layout_before
  check_placement -verbose
  ::mcrx_stage_report "eco func, repaired"

  # a changed net keeps wires to pins that it no longer has, which the extraction of the next pass
  # would write as a net without connections, so they go now and are routed with the shift pass's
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
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
  exit
}

# early port registers
source /opt/signoff/sdc.tcl
::mcrx_balance_port_registers clk {bra_data[*] bra_frame brb_data[*] brb_frame scan_en rst_n} 0.68

# shift: test mode clocks the branch domain from clk, so its crossings become capture paths that need hold
# the reroute below moves the clock arrivals that this repair sizes against (shift hold went from
# +0.10 to -0.37 ns in r07, all on scan_en and scan-in paths), so those inputs are repaired here against
# an arrival earlier than the SDC's, in this session only; rst_n keeps the SDC's arrival, since its delay
# stages above already set its removal margin, and more would break its func budget
set_input_delay -clock clk -min -0.5 [get_ports scan_en]
set_input_delay -clock clk -min -0.3 [get_ports {bra_data[*] bra_frame}]
repair_timing -hold -hold_margin 0.1 -verbose

# repair_timing leaves a few hold misses (RSZ-0064; a tck-to-clk synchroniser input at -0.94 ns in r08),
# so each endpoint still short gets delay cells at its own pin
for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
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
::mcrx_legalise_changed $::layout_before
check_placement -verbose
::mcrx_stage_report "eco shift, repaired"

# only the changed nets are routed again; a reconnection marks each for the incremental global route,
# which the func pass's changes, made in another session, would otherwise miss
set block [ord::get_db_block]
set torn 0
foreach name [::mcrx_changed_nets $::layout_before] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $held
  }
  incr torn
}
puts "eco: $torn of [llength [$block getNets]] nets to route again"

global_route -end_incremental
repair_antennas -iterations 5 -ratio_margin 30

# the incremental route can stop on pins that it finds without access (DRT-1231: 8 pins in a trial on r08's
# routed database, and more in each round that also tore the nets around them), and then every signal net is
# routed again from a fresh global route, as the ECO did before
proc ::mcrx_detailed_route { route_args } {
  if { ![catch { tee -file $::env(LOG_DIR)/5_4_eco_route.log [list detailed_route {*}$route_args] } message] } {
    return
  }
  if { ![string match *DRT-1231* $message] } {
    error $message
  }
  set torn 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr torn
    }
  }
  puts "eco route: $message; all $torn routed nets routed again"
  global_route -congestion_iterations 30 -verbose
  tee -file $::env(LOG_DIR)/5_4_eco_route_all.log [list detailed_route {*}$route_args]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
::mcrx_detailed_route $route_args

# rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  ::mcrx_detailed_route $route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
::mcrx_extract $::env(RESULTS_DIR)/5_route.odb 5_4_eco_routed
::mcrx_stage_report "eco shift, routed"
