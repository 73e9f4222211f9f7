set out $::env(CHECK_OUT)

# every port of the top, so that the model's wrapper has the chip's pin list
proc write_wrapper {master_name top path} {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no LEF macro $master_name"
  }
  set buses [dict create]
  set scalars {}
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    switch [$mterm getIoType] {
      INPUT { set direction input }
      OUTPUT { set direction output }
      default { set direction inout }
    }
    if { [regexp {^(\w+)\[(\d+)\]$} $name -> base index] } {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      lappend scalars $name
      dict set directions $name $direction
    }
  }
  set ports [concat $scalars [dict keys $buses]]
  set file [open $path w]
  puts $file "module $top ([join $ports {, }]);"
  foreach name $scalars {
    puts $file "  [dict get $directions $name] $name;"
  }
  dict for {base indices} $buses {
    set indices [lsort -integer $indices]
    puts $file "  [dict get $directions $base] \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  set pins [lmap name $ports {format ".%s(%s)" $name $name}]
  puts $file "  $master_name u_model ([join $pins {, }]);"
  puts $file "endmodule"
  close $file
}

proc capture {file header script} {
  sta::redirect_string_begin
  uplevel 1 $script
  set text [sta::redirect_string_end]
  puts $file "### $header"
  puts $file $text
}

# paths of every signal port, as JSON reports for the comparison
proc report_ports {path} {
  set file [open $path w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_name $port]
    set direction [get_property $port direction]
    if { $direction ne "output" && [lsearch -exact $clock_ports $name] < 0 } {
      foreach delay {max min} {
        capture $file "from $name both $delay" {
          report_checks -from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 4 \
            -format json
        }
      }
    }
    if { $direction ne "input" } {
      foreach transition {rise fall} {
        foreach delay {max min} {
          capture $file "to $name $transition $delay" {
            report_checks -${transition}_to $port -path_delay $delay -group_path_count 8 -endpoint_path_count 8 \
              -format json
          }
        }
      }
    }
  }

  # arrival of each generated clock at its output pin, early from setup ends and late from hold ends
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    set clock_name [get_name $clock]
    foreach delay {max min} {
      set latencies {}
      set ends [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
      foreach path_end $ends {
        if { [$path_end target_clk] ne "NULL" && [get_name [$path_end target_clk]] eq $clock_name } {
          lappend latencies [$path_end target_clk_delay]
        }
      }
      foreach source [get_property $clock sources] {
        puts $file "### clock [get_name $source] rise $delay"
        puts $file "{\"latencies\": \[[join $latencies {, }]\]}"
      }
    }
  }
  close $file
}

switch $::env(CHECK_STEP) {
  flat {
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    read_db $::env(CHECK_ODB)
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
  }
  model {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    set wrapper [file rootname $out].v
    write_wrapper $::env(CHECK_CELL) board $wrapper
    read_verilog $wrapper
    link_design board
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
  }
  default {
    error "unknown step $::env(CHECK_STEP)"
  }
}

report_ports $out
