# the last repair on the routed database, after the five ECO passes and before the metal fill is drawn again:
# a scripted change of named cells for a miss that sign-off still reads, with the path timed at sign-off's
# slow corner on an extraction of the database before and after, and only the changed nets routed again.
#
# tdo's output budget: the falling-edge tdo flop launches at tck's fall and its pad must have driven the
# board's 10 pF before the external delay of the next rise, so its path from the tck pin to the tdo pin has
# 7 ns less the 3 ns of uncertainty. r22's sign-off read -0.036 ns at the slow corner in each mode: 1.79 ns of
# tck to the flop, 0.355 ns of clock to output, a buf_16 that the placement's repair had put 80 um off the
# line (0.155 ns, with the wire there and back), the setup pass's drive buffer beside the flop (0.13 ns),
# and 4.6 ns in the output pad. The flop drives the drive buffer straight, with every buffer between the two
# taken out.
source $::env(MCRX_FLOW)/eco_clock.tcl
set ::mcrx_eco_scale {slow 1.12 fast 0.88}

set wrapper $::env(RESULTS_DIR)/5_4_eco_patch.sdc
set handle [open $wrapper w]
puts $handle "set ::clock_tree_built 1"
puts $handle "source [file normalize $::env(MCRX_FLOW)/../constraints/mcrx_chip.func.sdc]"
close $handle

# extraction of a written database, in a session of its own (extract_parasitics rewrites every routed wire
# in tree order, which the detailed router then reads as slanted), and the tdo path timed on it in a second
# session at sign-off's slow corner
proc ::mcrx_patch_time_tdo { odb stem } {
  set base $::env(RESULTS_DIR)/$stem
  set handle [open $base.extract.tcl w]
  puts $handle "read_db $odb"
  puts $handle "define_process_corner -ext_model_index 0 X"
  puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $handle "write_spef $base.spef"
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.extract.tcl > $base.extract.log 2>@1
  set handle [open $base.time.tcl w]
  puts $handle [string map [list @ODB@ [file tail $odb] @SDC@ [file tail $::env(RESULTS_DIR)/5_4_eco_patch.sdc] \
    @SPEF@ $base.spef] {
source $::env(SCRIPTS_DIR)/load.tcl
load_design @ODB@ @SDC@
set_propagated_clock [all_clocks]
source $::env(MCRX_FLOW)/eco_clock.tcl
set ::mcrx_eco_scale {slow 1.12 fast 0.88}
::mcrx_eco_parasitics @SPEF@
report_checks -corner slow -path_delay max -to [get_ports tdo] -format full_clock_expanded -fields {cap slew} -digits 4
foreach corner {slow fast} {
  set path [find_timing_paths -corner $corner -path_delay max -to [get_ports tdo]]
  puts [format "patch tdo %s: output setup slack %.4f ns" $corner [get_property $path slack]]
}
}]
  close $handle
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.time.tcl > $base.time.log 2>@1
  set handle [open $base.time.log r]
  set text [read $handle]
  close $handle
  set slacks [regexp -all -inline -line {^patch tdo .*$} $text]
  if { [llength $slacks] != 2 } {
    error "eco patch: no tdo slack in $base.time.log"
  }
  foreach line $slacks {
    puts "$stem: $line"
  }
}

::mcrx_patch_time_tdo $::env(RESULTS_DIR)/5_4_eco_closed.odb 5_4_eco_patch_before

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_closed.odb [file tail $wrapper]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# the chain from the flop's output to the pad's input, driver by driver
proc ::mcrx_patch_tdo_chain {} {
  set block [ord::get_db_block]
  set flop [$block findInst {u_core.u_tap.tdo$_DFF_NN0_}]
  if { $flop eq "NULL" } {
    error "eco patch: no tdo flop"
  }
  set chain {}
  set iterm [[$block findInst u_pad_tdo] findITerm c2p]
  while 1 {
    set drivers [lmap other [[$iterm getNet] getITerms] { expr { [$other isOutputSignal] ? $other : [continue] } }]
    if { [llength $drivers] != 1 } {
      error "eco patch: [llength $drivers] drivers on [[$iterm getNet] getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    if { $inst eq $flop } {
      return $chain
    }
    if { [llength $chain] > 4 || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] } {
      error "eco patch: [$inst getName] ([[$inst getMaster] getName]) between the tdo flop and its pad"
    }
    set chain [linsert $chain 0 $inst]
    set iterm [$inst findITerm A]
  }
}
set chain [::mcrx_patch_tdo_chain]
puts "eco patch: tdo flop to pad through [lmap inst $chain { list [$inst getName] [[$inst getMaster] getName] }]"
if { [llength $chain] < 2 } {
  error "eco patch: no buffer between the tdo flop and its drive buffer"
}
set nets_before [lsort -unique [concat {*}[lmap inst [lrange $chain 0 end-1] {
  lmap iterm [$inst getITerms] { expr { [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] ? [continue] : [[$iterm getNet] getName] } }
}]]]
# the drive buffer at the pad's end stays; those before it go (a non-empty list: remove_buffers with none
# strips every buffer)
set removed [lmap inst [lrange $chain 0 end-1] { $inst getName }]
# no incremental global route: a buffer removed inside one stops it on the merged net's routed pins
# (GRT-0703), and the torn nets take their guides from a full global route below
remove_fillers
remove_buffers {*}$removed
set chain [::mcrx_patch_tdo_chain]
if { [llength $chain] != 1 } {
  error "eco patch: [llength $chain] buffers left between the tdo flop and its pad"
}
puts "eco patch: removed $removed; the flop drives [[lindex $chain 0] getName]"

# the nets that the chain held lose their wires and are routed again
set torn {}
foreach name $nets_before {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  lappend torn $name
}
puts "eco patch: nets routed again: $torn"

# the detailed router routes a net only inside its guides, and the guides of the first route no longer fit the
# changed nets, so these get fresh guides from a full global route of the netlist in a session of its own, on a
# copy without signal wires, as in the ECO's passes
set base $::env(RESULTS_DIR)/5_4_eco_patch_guides
write_db $base.odb
set handle [open $base.tcl w]
puts $handle [string map [list @ODB@ $base.odb @NETS@ $torn @OUT@ $base.txt @FASTROUTE@ $::env(FASTROUTE_TCL) \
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
set out [open @OUT@ w]
foreach name {@NETS@} {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    puts $out [list $name [[$guide getLayer] getName] [expr { $via eq "NULL" ? "-" : [$via getName] }] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
}
close $out
}]
close $handle
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.tcl > $base.log 2>@1
file delete $base.odb
set tech [ord::get_db_tech]
foreach name $torn {
  foreach guide [[$block findNet $name] getGuides] {
    odb::dbGuide_destroy $guide
  }
}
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
foreach name $torn {
  if { [llength [[$block findNet $name] getGuides]] == 0 } {
    error "eco patch: $name has no guides"
  }
}
puts "eco patch: $count guides for [llength $torn] nets"

# the detailed route, antenna rounds and fillers in a session of its own on a written copy, as in the ECO's
# passes; a route that stops or leaves a net open stops the stage
set base $::env(RESULTS_DIR)/5_4_eco_patch_route
write_db $base.odb
set handle [open $base.tcl w]
puts $handle [string map [list @ODB@ $base.odb @END@ $::env(RESULTS_DIR)/5_4_eco_patched.odb \
  @DRC@ $::env(REPORTS_DIR)/5_4_eco_patch_drc.rpt @FILL@ $::env(FILL_CELLS) \
  @ANT@ $::env(REPORTS_DIR)/5_4_eco_patch_antennas.log] {
read_db @ODB@
set block [ord::get_db_block]
detailed_route -output_drc @DRC@ -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc @DRC@ -droute_end_iter 64 -verbose 1
}
check_antennas -report_file @ANT@
set open {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    lappend open [$net getName]
  }
}
if { [llength $open] } {
  puts "eco patch route: [llength $open] nets without wires, such as [lrange $open 0 4]"
  exit 5
}
puts "eco patch route: every signal net routed"
filler_placement {@FILL@}
global_connect
check_placement -verbose
write_db @END@
}]
close $handle
if { [catch { exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.tcl > $base.log 2>@1 }] } {
  error "eco patch: the route session stopped (log [file tail $base].log)"
}
file delete $base.odb

::mcrx_patch_time_tdo $::env(RESULTS_DIR)/5_4_eco_patched.odb 5_4_eco_patch_after
puts "eco patch: 5_4_eco_patched.odb written"
