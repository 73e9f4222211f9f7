# the tree builder hangs every clock gate on the macro tree at the SRAMs' early latency, so a small gated
# branch reaches its registers up to 1 ns before the lanes do; buffers ahead of such a gate bring its
# registers to the clock's mean, where port budgets and the sign-off clock check count from

proc ::mcrx_gate_of { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "sg13g2_slgcp_1" } {
      return [$inst getName]
    }
    if { ![string match sg13g2_buf_* $master] && ![string match sg13g2_clkbuf_* $master] } {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# mean slow-corner latency and count of the registers behind each gate, and of the ungated registers as the
# group "regs", in ns
proc ::mcrx_gate_latencies { clock } {
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set gate [::mcrx_gate_of $iterm]
    if { $gate eq "" } {
      set gate regs
    }
    dict incr counts $gate
    dict set sums $gate [expr { [expr { [dict exists $sums $gate] ? [dict get $sums $gate] : 0.0 }] + \
                               [sta::time_sta_ui [dict get $corners slow]] }]
  }
  set groups [dict create]
  dict for {gate sum} $sums {
    dict set groups $gate [list [expr { $sum / [dict get $counts $gate] }] [dict get $counts $gate]]
  }
  return $groups
}

# every group is brought up to the latest groups: the target is the register-weighted 90th percentile of the
# group means, and a group below it by more than the tolerance gets buf_2 stages of about 0.1 ns each ahead of
# its gate, or ahead of the register tree's root for the ungated registers
proc ::mcrx_balance_gates { clock tolerance rounds } {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [::mcrx_gate_latencies $clock]
    set total 0
    dict for {gate group} $groups {
      incr total [lindex $group 1]
    }
    set seen 0
    foreach {gate group} [lsort -stride 2 -index {1 0} -real [dict get $groups]] {
      incr seen [lindex $group 1]
      if { $seen >= 0.9 * $total } {
        set target [lindex $group 0]
        break
      }
    }
    set padded 0
    dict for {gate group} $groups {
      lassign $group latency count
      puts [format "clock balance round %d: %s, %d registers at %.3f ns, target %.3f ns" $round $gate $count $latency $target]
      if { $latency >= $target - $tolerance } {
        continue
      }
      if { $gate eq "regs" } {
        set pin [get_pins -quiet clkbuf_0_${clock}_regs/A]
        if { $pin eq "" } {
          set pin [get_pins -quiet clkbuf_0_core_${clock}_regs/A]
        }
        if { $pin eq "" } {
          puts "clock balance: no register tree root for $clock"
          continue
        }
      } else {
        set pin [get_pins $gate/CLK]
      }
      set stages [expr { max(1, int(round(($target - $latency) / 0.1))) }]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name clock_balance -net_name clock_balance_net
      }
      incr padded
    }
    if { $padded == 0 } {
      return
    }
    detailed_placement
  }
}

# a clock net over the kit's fanout limit gets its loads split, west to east, behind new buffers
proc ::mcrx_split_clock_fanout { limit } {
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      lappend loads [list [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0] $pin]
    }
    if { [llength $loads] <= $limit } {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr { ([llength $loads] + $limit - 1) / $limit }]
    set size [expr { ([llength $loads] + $groups - 1) / $groups }]
    puts "clock fanout: [$net getName] drives [llength $loads], split into $groups"
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins [lmap load [lrange $loads $first [expr { $first + $size - 1 }]] { lindex $load 1 }]
      insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clock_split -net_name clock_split_net
    }
  }
}

# a register clock pin at the end of a long clock wire breaks the specification's 150 ps clock slew at
# the typical corner (17 pins in r07, up to 550 ps, on leaves of up to 1.2 mm); the far loads of such a
# net are grouped by place and each group gets a buffer of its own beside it
proc ::mcrx_repair_clock_slew { limit radius } {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [get_pins -quiet -hierarchical {*/CLK */GATE_N */A_CLK}] {
    if { [get_property $pin slew_max] > $limit } {
      lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
  }

  # leaf nets only: a buffer here ahead of a gate or a branch would move a whole group off its balance
  set nets [lmap name [lsort -unique $nets] {
    set inner [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
    set branches [lsearch -all -inline -not -regexp [lmap pin $inner { get_property $pin lib_pin_name }] {^(CLK|GATE_N|A_CLK|A_BIST_CLK)$}]
    set gates [lsearch -all -inline -glob [lmap pin $inner { get_property [get_cells -of_objects $pin] ref_name }] sg13g2_slgcp*]
    if { [llength $branches] || [llength $gates] } {
      continue
    }
    set name
  }]
  set added 0
  foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set far {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if { [get_property $pin slew_max] > 0.8 * $limit } {
        set loc [[[sta::sta_to_db_pin $pin] getInst] getLocation]
        lappend far [list [expr { [lindex $loc 0] / 1000.0 }] [expr { [lindex $loc 1] / 1000.0 }] $pin]
      }
    }
    while { [llength $far] } {
      set seed [lindex $far 0]
      set group {}
      set rest {}
      foreach load $far {
        if { abs([lindex $load 0] - [lindex $seed 0]) + abs([lindex $load 1] - [lindex $seed 1]) <= $radius } {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group] }]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $group { lindex $load 2 }] \
        -location [list $x $y] -buffer_name clock_slew -net_name clock_slew_net
      incr added
      set far $rest
    }
  }
  puts "clock slew: $added buffers on [llength [lsort -unique $nets]] nets over $limit ns"
  return $added
}

# the falling-edge tdo flop takes tck through an inverter at a leaf of the tck tree, 0.7 ns after the tree's
# mean in r07, which its output budget into the pad's 10 pF could not spare; the inverter is fed from the
# first buffer after the tck pad instead
proc ::mcrx_hoist_clock_inverter { flop } {
  set block [ord::get_db_block]
  set inst [$block findInst $flop]
  if { $inst eq "NULL" } {
    error "clock inverter: no instance $flop"
  }
  set inverter [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    error "clock inverter: $flop is not clocked through an inverter"
  }
  set input [$inverter findITerm A]
  set net [$input getNet]
  while { 1 } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    set above [[$upstream getFirstOutput] getInst]
    if { ![string match sg13g2_buf_* [[$above getMaster] getName]] } {
      break
    }
    set net $upstream
  }
  $input disconnect
  $input connect $net
  puts "clock inverter: [$inverter getName] now on [$net getName]"
}

# registers on port paths must sit within 0.75 ns of the clock's mean arrival at every corner; early ones
# (three lane registers at 0.78 ns before the mean in shift in r07) get buf_2 stages ahead of their clock pin
proc ::mcrx_balance_port_registers { clock ports tolerance } {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set registers {}
  foreach path [find_timing_paths -from [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach path [find_timing_paths -to [get_ports $ports] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend registers [get_full_name [get_cells -of_objects $pin]]
  }
  set padded 0
  dict for {pin corners} $pins {
    if { ![dict exists $corners slow] } {
      continue
    }
    set register [get_full_name [$pin instance]]
    if { $register ni $registers } {
      continue
    }
    set latency [sta::time_sta_ui [dict get $corners slow]]
    if { $latency < $mean - $tolerance } {
      set stages [expr { int(ceil(($mean - $tolerance - $latency) / 0.1)) }]
      puts [format "port register %s at %.3f ns, %s mean %.3f ns: %d stages" $register $latency $clock $mean $stages]
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [sta::get_full_name $pin]] \
          -buffer_name clock_port -net_name clock_port_net
      }
      incr padded
    }
  }
  puts "port registers: $padded of [llength [lsort -unique $registers]] padded"
}
