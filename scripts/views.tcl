source [file join [file dirname [info script]] port_paths.tcl]

set design $::env(VIEWS_DESIGN)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)

proc box_key {layer box} {
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins and obstructions of an abstract, in database units
proc read_abstract {path} {
  set pins [dict create]
  set obstructions {}
  set pin ""
  set in_obstructions 0
  set layer ""
  set units 1000
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*DATABASE\s+MICRONS\s+(\d+)} $line -> units] } {
      continue
    } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
      set pin $name
      dict set pins $pin {}
    } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
      set pin ""
    } elseif { [regexp {^\s*OBS\s*$} $line] } {
      set in_obstructions 1
    } elseif { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
      set layer $name
    } elseif { [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] } {
      set rect [list $layer]
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend rect [expr {round($value * $units)}]
      }
      if { $pin ne "" } {
        dict lappend pins $pin $rect
      } elseif { $in_obstructions } {
        lappend obstructions $rect
      }
    }
  }
  close $file
  return [list $pins $obstructions]
}

# area of box not covered by rects on the same layer
proc uncovered_area {box rects} {
  lassign $box layer bx1 by1 bx2 by2
  set clipped {}
  set xs [list $bx1 $bx2]
  set ys [list $by1 $by2]
  foreach rect $rects {
    lassign $rect rect_layer x1 y1 x2 y2
    if { $rect_layer ne $layer } {
      continue
    }
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    set x2 [expr {min($x2, $bx2)}]
    set y2 [expr {min($y2, $by2)}]
    if { $x1 < $x2 && $y1 < $y2 } {
      lappend clipped [list $x1 $y1 $x2 $y2]
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs [expr {$i - 1}]]
    set x1 [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y0 [lindex $ys [expr {$j - 1}]]
      set y1 [lindex $ys $j]
      set covered 0
      foreach rect $clipped {
        lassign $rect cx1 cy1 cx2 cy2
        if { $cx1 <= $x0 && $x1 <= $cx2 && $cy1 <= $y0 && $y1 <= $cy2 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        set open [expr {$open + ($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
  return $open
}

proc layout_views {} {
  global design results out
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # abstract of the die
  set lef $out/$design.lef
  write_abstract_lef $lef
  lassign [read_abstract $lef] pins obstructions

  # bond pads by net, and the layer that the bond wire lands on
  set pads [dict create]
  set pad_layer ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "COVER" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if { $pad_layer eq "" || [$layer getRoutingLevel] > [$pad_layer getRoutingLevel] } {
            set pad_layer $layer
          }
        }
      }
      dict lappend pads [$net getName] [$inst getBBox]
    }
  }
  if { $pad_layer eq "" } {
    error "no bond pad is connected in the database"
  }
  set pad_layer_name [$pad_layer getName]

  # every port lands on its bond pads, and a signal port nowhere else
  set signal_ports 0
  set supply_ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net_name [[$bterm getNet] getName]
    if { ![dict exists $pins $name] } {
      error "abstract has no pin $name"
    }
    if { ![dict exists $pads $net_name] } {
      error "port $name has no bond pad"
    }
    set rects [dict get $pins $name]
    foreach box [dict get $pads $net_name] {
      if { [lsearch -exact $rects [box_key $pad_layer_name $box]] < 0 } {
        error "pin $name misses its bond pad at ([$box xMin] [$box yMin]) on $pad_layer_name"
      }
    }
    if { [$bterm getSigType] in {POWER GROUND} } {
      incr supply_ports
      continue
    }
    foreach rect $rects {
      if { [lindex $rect 0] ne $pad_layer_name } {
        error "signal pin $name has a shape on [lindex $rect 0], off the bond-pad layer"
      }
    }
    incr signal_ports
  }
  puts "abstract: $signal_ports signal and $supply_ports supply pins, each on its bond pads on $pad_layer_name"

  # obstructions on every layer up to the pads, the keep-out covered whole
  set obstructed {}
  foreach rect $obstructions {
    lappend obstructed [lindex $rect 0]
  }
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$pad_layer getRoutingLevel] } {
      continue
    }
    if { [lsearch -exact $obstructed [$layer getName]] < 0 } {
      error "abstract has no obstruction on [$layer getName]"
    }
  }
  set keepout_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set open [uncovered_area [box_key $layer $box] $obstructions]
    if { $open > 0 } {
      error "abstract leaves [expr {$open / 1e6}] um2 of the keep-out open on $layer"
    }
    lappend keepout_layers $layer
  }
  if { [llength $keepout_layers] == 0 } {
    error "the database has no keep-out obstruction"
  }
  puts "abstract: [llength $obstructions] obstruction rectangles, keep-out covered on [join $keepout_layers {, }]"

  # netlists
  write_verilog $out/$design.physical.v

  # fill, tap, decap (a spacer on this kit), antenna diode, I/O filler, corner and bond pad
  set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP* PAD_SPACER COVER*}
  set removed {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach type $physical_types {
      if { [string match $type [$master getType]] } {
        dict incr counts [$master getType]
        if { [lsearch -exact $removed [$master getName]] < 0 } {
          lappend removed [$master getName]
        }
        break
      }
    }
  }
  write_verilog -remove_cells $removed $out/$design.v

  set file [open $out/$design.v]
  set netlist [read $file]
  close $file
  foreach master $removed {
    if { [regexp -line "^\\s*$master\\s" $netlist] } {
      error "$master is still in $design.v"
    }
  }
  puts "netlist: left out [join [lmap {type count} $counts {list $count $type}] {, }]"

  # parasitics
  set rules $::env(VIEWS_RCX_RULES)
  set file [open $rules]
  set text [read $file]
  close $file
  set models [regexp -all -line {^DensityModel\s+\d+} $text]
  set contents {}
  foreach path [glob -directory [file dirname $rules] *.rules] {
    set file [open $path]
    lappend contents [read $file]
    close $file
  }
  set rule_sets [llength [lsort -unique $contents]]
  if { $models != 1 || $rule_sets != 1 } {
    error "the platform has $rule_sets rule sets and $rules holds $models models: map each to its corner"
  }
  puts "parasitics: the platform has extraction rules for one corner only (nominal, [file tail $rules]),\
    so one SPEF serves the slow, typical and fast corners"

  # after the abstract and the netlists, since extraction drops the router's patches from the block
  define_process_corner -ext_model_index 0 nom
  extract_parasitics -ext_model_file $rules
  write_spef $out/$design.nom.spef
}

proc model_view {} {
  global design results out
  set corner $::env(VIEWS_CORNER)
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_db $results/6_final.odb

  # every logic cell, macro and pad has a model at this corner
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] && ![$master isBlock] && ![$master isPad] } {
      continue
    }
    if { [lsearch -exact {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL PAD_SPACER} [$master getType]] >= 0 } {
      continue
    }
    if { [get_lib_cells -quiet */[$master getName]] eq "" && [lsearch -exact $missing [$master getName]] < 0 } {
      lappend missing [$master getName]
    }
  }
  if { [llength $missing] } {
    error "no Liberty cell at $corner for [join $missing {, }]"
  }

  # the branch B pads only receive in the functional mode, and write_timing_model times no inout port
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getIoType] eq "INOUT" } {
      $bterm setIoType INPUT
    }
  }

  # write_timing_model adds the input driver's delay to every arc, clock ports included, so
  # the models are written from the mode's constraints without set_driving_cell
  set sdc $::env(VIEWS_WORK)/$corner.sdc
  set file [open $sdc w]
  foreach path $::env(VIEWS_SDC) {
    set source [open $path]
    foreach line [split [read $source] "\n"] {
      if { ![regexp {^\s*set_driving_cell\y} $line] } {
        puts $file $line
      }
    }
    close $source
  }
  close $file

  # output delays of the test-mode scan out on those pads
  suppress_message STA 440
  read_sdc $sdc
  unsuppress_message STA 440

  # a clock generated on an output port would be timed from itself, so that port is
  # timed from its master clock like the data beside it
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    foreach pin [get_property $clock sources] {
      if { [get_property $pin is_port] && [get_property $pin direction] eq "output" } {
        puts "model: [get_name $clock] timed from its master clock"
        delete_generated_clock $clock
        break
      }
    }
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_SPEF)

  write_timing_model -library_name ${design}_$corner -cell_name $design $out/$design.$corner.lib

  # write_timing_model sets the derates aside, and it takes the clock latency off paths that
  # set_max_delay -ignore_clock_latency times without it. The paths from each input are written here, with
  # the constraints back in place, and views_lib.py sets the setup and hold values from them.
  set file [open $::env(VIEWS_WORK)/$corner.paths w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      port_record $file [dict create kind source clock [get_name $clock] port [get_name $source]]
    }
  }
  set clocks [clock_ports]
  foreach port [all_inputs] {
    if { [get_name $port] ni $clocks } {
      input_paths $file $port
    }
  }
  close $file
}

# every model reads back cleanly, with a pin for each port
proc check_models {} {
  global design results out
  read_db $results/6_final.odb
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  utl::teeStringBegin
  foreach corner $::env(VIEWS_CORNERS) {
    read_liberty $out/$design.$corner.lib
  }
  set messages [utl::teeStringEnd]
  if { [regexp {\[(WARNING|ERROR) [^]]+\][^\n]*} $messages message] } {
    error "models read back with $message"
  }
  foreach corner $::env(VIEWS_CORNERS) {
    set library ${design}_$corner
    set pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
    foreach port $ports {
      if { [lsearch -exact $pins $port] < 0 } {
        error "$library has no pin $port"
      }
    }
    puts "model: $library, a pin for each of [llength $ports] ports"
  }
}

switch $::env(VIEWS_STEP) {
  layout { layout_views }
  model { model_view }
  check { check_models }
  default { error "unknown step $::env(VIEWS_STEP)" }
}
