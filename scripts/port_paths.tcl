# figures at the pins, one JSON line each, in ns
# arrivals along a path hold the launching edge's time within the period, and no cycle shift

proc port_record {file fields} {
  set items {}
  dict for {key value} $fields {
    if { [string is double -strict $value] } {
      lappend items [format {"%s": %.6f} $key $value]
    } else {
      lappend items [format {"%s": "%s"} $key $value]
    }
  }
  puts $file "{[join $items {, }]}"
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_name $source]
    }
  }
  return $ports
}

# setup (max) and hold (min) of every clocked end of an input, against its clock's edge at the clock pin
# every set_max_delay of the constraints ignores clock latency, so such a path counts from the edge itself
proc input_paths {file port} {
  foreach transition {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${transition}_from $port -path_delay $delay -group_path_count 1000 \
        -endpoint_path_count 1]
      foreach path_end $ends {
        if { [$path_end is_output_delay] || [$path_end target_clk] eq "NULL" } {
          continue
        }
        set path [$path_end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set latency [expr {[$path_end is_path_delay] ? 0.0 : [$path_end target_clk_delay]}]
        set margin [$path_end margin]
        if { $delay eq "max" } {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency + $margin - $data}]
        }
        port_record $file [dict create kind input port [get_name $port] transition $transition delay $delay \
          clock [get_name [$path_end target_clk]] \
          edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rise" : "fall"}] \
          value [expr {$value * 1e9}]]
      }
    }
  }
}

# clock to output, from the launching edge at the clock pin
proc output_paths {file port} {
  foreach transition {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${transition}_to $port -path_delay $delay -group_path_count 8 \
        -endpoint_path_count 8]
      foreach path_end $ends {
        if { !([$path_end is_output_delay] || [$path_end is_path_delay]) } {
          continue
        }
        set path [$path_end path]
        # the path's tag names its launching clock and edge, which no other command gives
        if { ![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock_name edge] } {
          continue
        }
        set clock [get_clocks -quiet $clock_name]
        if { $clock eq "" } {
          continue
        }
        set launch [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
        port_record $file [dict create kind output port [get_name $port] transition $transition delay $delay \
          clock $clock_name edge [expr {$edge eq "^" ? "rise" : "fall"}] \
          value [expr {([$path arrival] - $launch) * 1e9}]]
      }
    }
  }
}

# latency of a clock generated on an output port, early from setup ends and late from hold ends
proc generated_clock_paths {file} {
  foreach clock [all_clocks] {
    if { ![get_property $clock is_generated] } {
      continue
    }
    foreach delay {max min} {
      set ends [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100 \
        -endpoint_path_count 1]
      foreach path_end $ends {
        if { [$path_end target_clk] eq "NULL" || [get_name [$path_end target_clk]] ne [get_name $clock] } {
          continue
        }
        foreach source [get_property $clock sources] {
          port_record $file [dict create kind clock port [get_name $source] delay $delay \
            value [expr {[$path_end target_clk_delay] * 1e9}]]
        }
      }
    }
  }
}
