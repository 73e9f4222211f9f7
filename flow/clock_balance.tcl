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

# mean slow-corner latency of each gate's registers and of the whole clock, in ns
proc ::mcrx_gate_latencies { clock } {
  set sums [dict create]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { ![dict exists $corners slow] } {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    set total [expr { $total + $time }]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" } {
      continue
    }
    set gate [::mcrx_gate_of $iterm]
    if { $gate eq "" } {
      continue
    }
    dict incr counts $gate
    dict set sums $gate [expr { [expr { [dict exists $sums $gate] ? [dict get $sums $gate] : 0.0 }] + $time }]
  }
  set means [dict create]
  dict for {gate sum} $sums {
    dict set means $gate [expr { $sum / [dict get $counts $gate] }]
  }
  return [list [expr { $total / $count }] $means]
}

# a buf_2 stage adds about 0.1 ns at the slow corner
proc ::mcrx_balance_gates { clock tolerance rounds } {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::mcrx_gate_latencies $clock] mean gates
    set padded 0
    dict for {gate latency} $gates {
      puts [format "clock balance round %d: %s registers at %.3f ns, %s mean %.3f ns" $round $gate $latency $clock $mean]
      if { $latency < $mean - $tolerance } {
        set stages [expr { max(1, int(($mean - $latency) / 0.1)) }]
        for {set stage 0} {$stage < $stages} {incr stage} {
          insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $gate/CLK] \
            -buffer_name clock_balance -net_name clock_balance_net
        }
        incr padded
      }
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
