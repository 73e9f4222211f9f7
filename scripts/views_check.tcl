source [file join [file dirname [info script]] port_paths.tcl]

# a top with the die's pins and the model as its only instance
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

proc report_ports {path} {
  set file [open $path w]
  set clocks [clock_ports]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if { $direction ne "output" && [get_name $port] ni $clocks } {
      input_paths $file $port
    }
    if { $direction ne "input" } {
      output_paths $file $port
    }
  }
  generated_clock_paths $file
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
    # the abstract gives the model cell its LEF macro
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $::env(CHECK_LEF)
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    set wrapper [file rootname $::env(CHECK_OUT)].v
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

report_ports $::env(CHECK_OUT)
