set block [ord::get_db_block]
set chain_count 8
set bin_height [ord::microns_to_dbu 20.0]

proc scan_pad_net { block name pin } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 910 "scan: no pad $name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc scan_output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getId]_Q"]
    $iterm connect $net
  }
  return $net
}

# the forwarded clock's divider drives a held net that nothing may buffer, so it becomes the same flop with
# an inverted output, and the chain continues from that output instead
proc scan_inverted_output { block inst } {
  set name [$inst getName]
  set master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
  set location [$inst getLocation]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set held [lmap {pin net} $nets { expr { [$net isDoNotTouch] ? $net : [continue] } }]
  foreach net $held {
    $net setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_[$inst getId]_QN"]
  [$inst findITerm Q_N] connect $net
  return [list $inst $net]
}

proc scan_connect { iterm net } {
  if { [$net isDoNotTouch] } {
    utl::error FLW 917 "scan: [$net getName] is held and takes no scan load"
  }
  $iterm connect $net
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock domain of a flop: the pad or clock mux behind buffers, inverters and clock gates, and the edge
proc scan_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while { 1 } {
    if { $net eq "NULL" } {
      return "unclocked"
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return "net:[$net getName]"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|clkbuf)} $master] } {
      set net [[$cell findITerm A] getNet]
    } elseif { [regexp {^sg13g2_(inv|clkinv)} $master] } {
      set net [[$cell findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif { [string match {sg13g2_slgcp*} $master] || [string match {sg13g2_lgcp*} $master] } {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set root [$cell getName]
      if { [[$cell getMaster] isPad] } {
        regsub {^u_pad_} $root {} root
      } elseif { $root eq "u_core.u_clock_reset.u_ddc_clock_mux.u_cell" } {
        set root ddc_clk_int
      } elseif { $root eq "u_core.u_clock_reset.u_tap_clock_mux.u_cell" } {
        set root tck_int
      }
      return [expr {$inverted ? "$root:fall" : $root}]
    }
  }
}

# scan flops by domain; the TAP stays off the chains
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match {sg13g2_sdf*} $master] || [string match {u_core.u_tap.*} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y [scan_domain $inst]]
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 911 "scan: [llength $flops] scan flops"
}
set domains [dict create]
foreach flop $flops {
  dict incr domains [lindex $flop 3]
}
# every chain flop takes clk in test mode, directly or through a test clock mux, so that tck is held in shift
dict for {domain count} $domains {
  puts "scan: $count flops on $domain"
  if { ![regexp {^(clk|ddc_clk_int|tck_int)$} $domain] } {
    utl::error FLW 912 "scan: flops on $domain, which has no place in a chain"
  }
}

# eight strips of equal count from west to east, one chain each
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last [expr {($k + 1) * $total / $chain_count - 1}]
  lappend chains [lrange $flops $first $last]
}

# scan in arrives on branch clock pins, so a strip without a branch clock flop takes the nearest one from a strip
# that has two or more, and its chain then starts on the branch clock as every other does
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  if { [llength [lsearch -all -exact -index 3 $chain ddc_clk_int]] > 0 } {
    continue
  }
  set centre [expr {([lindex $chain 0 1] + [lindex $chain end 1]) / 2}]
  set best ""
  for {set j 0} {$j < $chain_count} {incr j} {
    # a donor keeps one branch clock flop that is not a synchroniser's first stage, to end its own segment
    set donor [lindex $chains $j]
    set found [lmap index [lsearch -all -exact -index 3 $donor ddc_clk_int] {
      expr { [string match {*sync_meta*} [[lindex $donor $index 0] getName]] ? [continue] : $index }
    }]
    if { [llength $found] < 2 } {
      continue
    }
    foreach index $found {
      set distance [expr {abs([lindex $donor $index 1] - $centre)}]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $j $index]
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 916 "scan: no branch clock flop to spare for chain $k"
  }
  lassign $best distance j index
  set moved [lindex $chains $j $index]
  lset chains $j [lreplace [lindex $chains $j] $index $index]
  lset chains $k [linsert $chain 0 $moved]
  puts "scan: chain $k borrows [[lindex $moved 0] getName] from chain $j"
}

# inside a strip: the branch clock first, since scan in arrives on its pins, then clk, and the TAP resets last,
# each domain in 20 um bands from south to north
set domain_order {ddc_clk_int clk tck_int}
set ordered {}
foreach chain $chains {
  set segments {}
  foreach domain $domain_order {
    set members [lsearch -all -inline -exact -index 3 $chain $domain]
    if { [llength $members] == 0 } {
      continue
    }
    set keyed {}
    foreach flop $members {
      lassign $flop inst x y
      set band [expr {$y / $bin_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $flop]
    }
    set segment [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lindex $item 2
    }]

    # a synchroniser's first stage must feed a flop of its own domain, so it never ends a segment
    set end [expr {[llength $segment] - 1}]
    set last $end
    while { $last >= 0 && [string match {*sync_meta*} [[lindex $segment $last 0] getName]] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 913 "scan: the $domain segment holds only synchroniser first stages"
    }
    if { $last != $end } {
      set moved [lindex $segment $last]
      set segment [linsert [lreplace $segment $last $last] end $moved]
    }
    lappend segments $segment
  }
  lappend ordered $segments
}

set scan_enable [scan_pad_net $block u_pad_scan_en p2c]
if { $scan_enable eq "NULL" } {
  utl::error FLW 914 "scan: the scan_en pad drives no net"
}
set tiehi [[ord::get_db] findMaster sg13g2_tiehi]
set latch [[ord::get_db] findMaster sg13g2_dllrq_1]

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# written by flow/scan_stitch.tcl: chain, position, element, clock domain, inverted where the scan output is Q_N"
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [scan_pad_net $block u_pad_bra_data_$k p2c]
  if { $previous eq "NULL" } {
    utl::error FLW 915 "scan: u_pad_bra_data_$k drives no net"
  }
  set position 0
  set previous_flop "NULL"
  foreach segment [lindex $ordered $k] {
    set domain [lindex $segment 0 3]

    # lockup latch where the chain changes domain: open while the launching clock is low
    if { $previous_flop ne "NULL" } {
      set name "scan_lockup_${k}_$lockups"
      set lockup [odb::dbInst_create $block $latch $name]
      set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect $tie_net
      [$lockup findITerm RESET_B] connect $tie_net
      scan_connect [$lockup findITerm D] $previous
      scan_connect [$lockup findITerm GATE_N] [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $previous
      # beside the launching flop, whose clock leaf it shares (placed at the next segment in r08, the
      # latches were the latest ddc_clk sinks by up to 1.4 ns)
      lassign [$previous_flop getLocation] x y
      foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts $report "$k - $name lockup"
      incr lockups
    }

    foreach flop $segment {
      lassign $flop inst x y
      set scd [$inst findITerm SCD]
      set sce [$inst findITerm SCE]
      $scd disconnect
      $sce disconnect
      scan_connect $scd $previous
      $sce connect $scan_enable
      set previous [scan_output_net $block $inst]
      set polarity ""
      if { [$previous isDoNotTouch] } {
        lassign [scan_inverted_output $block $inst] inst previous
        set polarity " inverted"
      }
      set previous_flop $inst
      puts $report "$k $position [$inst getName] $domain$polarity"
      incr position
    }
  }

  # scan out on the branch B pad, which the RTL ties low through the core's scan_out
  set c2p [[$block findInst u_pad_brb_data_$k] findITerm c2p]
  set old [$c2p getNet]
  $c2p disconnect
  scan_connect $c2p $previous
  if { $old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set driver [scan_driver $old]
    if { $driver ne "NULL" } {
      set tie [$driver getInst]
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $k from bra_data\[$k\] to brb_data\[$k\], $position flops"
}
close $report
puts "scan: [llength $flops] flops in $chain_count chains, $lockups lockup latches"
