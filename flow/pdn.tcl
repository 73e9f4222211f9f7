# global connections pass over dont_touch cells, so the clock muxes are released until post_pdn.tcl
set ::held_cells [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $::held_cells { $inst setDoNotTouch 0 }

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# widths and pitches in um, derived in the specification under Power grid
# core ring on both top metals, VDD outside and VSS inside
set ring_width 10.0
# TopMetal2 lines wider than 5 um keep 5 um to any neighbour that they run beside
set ring_spacing 5.0
# clears the core edge so that the ring never covers a row
set ring_offset 4.5
# cell rails follow the rows, two rows a pitch
set rail_width 0.44
set rail_pitch 7.56
# TopMetal1 straps stay under 5 um, since the via stacks under them to the rails take Metal2 to Metal5 tracks
set tm1_strap_width 4.0
set tm1_strap_spacing 2.0
# TopMetal2 straps join only TopMetal1 and take no signal track, so they are wide and keep 5 um between them
set tm2_strap_width 10.0
set tm2_strap_spacing 5.0
# ten rail pitches, so that every strap crosses the rails at the same place in a row pair
set strap_pitch 75.6
# the northeast quarter lies farthest from the pads, so its straps come at half pitch
set dense_pitch [expr {$strap_pitch / 2.0}]
# first straps clear the ring by more than 5 um
set strap_offset 13.6
# Metal5 over the macros, one power and one ground stripe in each pitch across their Metal4 pins
set macro_stripe_width 2.0
set macro_stripe_spacing 2.0
set macro_stripe_pitch 20.0
set macro_stripe_offset 4.0

# core supply pad connections
# pdngen stops its own pad connections 2 um short of a ring on the same layer and lands none on a
# VDD pad, whose TopMetal2 is blocked except at its pin. Each core supply pad therefore gets a
# connection drawn here, away from the straps, and pdngen adds the vias to it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
# pdngen cuts its own straps back from any shape nearer than about 5 um
set clearance 5.5
set pad_clearance 2.0

# first and second ring, from the core edge outwards
set inner_ring_near $ring_offset
set inner_ring_far [expr {$ring_offset + $ring_width}]
set outer_ring_near [expr {$inner_ring_far + $ring_spacing}]
set outer_ring_far [expr {$outer_ring_near + $ring_width}]

# strap pairs across one core edge, as intervals in um from the core's lower edge
# pdngen centres a pair's first strap on its offset
proc strap_pairs {extent width spacing} {
  set low [expr {-$width / 2.0}]
  set high [expr {1.5 * $width + $spacing}]
  set pairs {}
  for {set start $::strap_offset} {$start < $extent} {set start [expr {$start + $::strap_pitch}]} {
    lappend pairs [list [expr {$start + $low}] [expr {$start + $high}]]
  }
  set start [expr {$::strap_offset + $::dense_pitch}]
  while {$start < $extent / 2.0} {
    set start [expr {$start + $::strap_pitch}]
  }
  for {} {$start < $extent} {set start [expr {$start + $::strap_pitch}]} {
    lappend pairs [list [expr {$start + $low}] [expr {$start + $high}]]
  }
  return $pairs
}

# widest stretch of [low, high] that keeps the clearance to every strap pair
proc free_span {low high pairs} {
  set best [list $low $low]
  set from $low
  foreach pair [lsort -real -index 0 [concat $pairs [list [list [expr {$high + $::clearance}] {}]]]] {
    lassign $pair start end
    set to [expr {min($high, $start - $::clearance)}]
    if {$to - $from > [lindex $best 1] - [lindex $best 0]} {
      set best [list $from $to]
    }
    if {$end ne {}} {
      set from [expr {max($from, $end + $::clearance)}]
    }
  }
  return $best
}

# box between two depths outside one core edge, over a span along that edge
proc add_edge_box {wire layer side low high near far} {
  set core [$::block getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  switch $side {
    south { set rect [list $low [expr {$y0 - $far}] $high [expr {$y0 - $near}]] }
    north { set rect [list $low [expr {$y1 + $near}] $high [expr {$y1 + $far}]] }
    west { set rect [list [expr {$x0 - $far}] $low [expr {$x0 - $near}] $high] }
    east { set rect [list [expr {$x1 + $near}] $low [expr {$x1 + $far}] $high] }
  }
  set rect [lmap value $rect { expr {round($value * $::dbu)} }]
  odb::dbSBox_create $wire [$::tech findLayer $layer] {*}$rect STRIPE
}

set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
# the ring's sides that run across the edge count as straps too
set ring_before [list [expr {-$outer_ring_far}] [expr {-$inner_ring_near}]]
set vertical_pairs [strap_pairs $core_width $tm1_strap_width $tm1_strap_spacing]
lappend vertical_pairs $ring_before [list [expr {$core_width + $inner_ring_near}] [expr {$core_width + $outer_ring_far}]]
set horizontal_pairs [strap_pairs $core_height $tm2_strap_width $tm2_strap_spacing]
lappend horizontal_pairs $ring_before [list [expr {$core_height + $inner_ring_near}] [expr {$core_height + $outer_ring_far}]]
set ::pad_feeds {}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD; set pin_name vdd; set pin_layer TopMetal2 }
    sg13g2_IOPadVss { set net_name VSS; set pin_name vss; set pin_layer TopMetal1 }
    default { continue }
  }
  set box [$inst getBBox]
  set pad_x0 [ord::dbu_to_microns [$box xMin]]
  set pad_y0 [ord::dbu_to_microns [$box yMin]]
  set pad_x1 [ord::dbu_to_microns [$box xMax]]
  set pad_y1 [ord::dbu_to_microns [$box yMax]]
  if {$pad_y1 <= $core_y0} {
    set side south
    set pad_depth [expr {$core_y0 - $pad_y1}]
  } elseif {$pad_y0 >= $core_y1} {
    set side north
    set pad_depth [expr {$pad_y0 - $core_y1}]
  } elseif {$pad_x1 <= $core_x0} {
    set side west
    set pad_depth [expr {$core_x0 - $pad_x1}]
  } else {
    set side east
    set pad_depth [expr {$pad_x0 - $core_x1}]
  }
  set vertical [expr {$side eq "south" || $side eq "north"}]

  # pdngen lands its own connections on a VSS pad of the west and east edges
  if {$net_name eq "VSS" && !$vertical} continue

  # core-facing pin of the pad's own supply, as a span along the edge and two depths from the core
  set pin {}
  foreach shape [[$inst findITerm $pin_name] getGeometries] {
    lassign $shape layer rect
    if {[$layer getName] ne $pin_layer} continue
    set x0 [ord::dbu_to_microns [$rect xMin]]
    set y0 [ord::dbu_to_microns [$rect yMin]]
    set x1 [ord::dbu_to_microns [$rect xMax]]
    set y1 [ord::dbu_to_microns [$rect yMax]]
    switch $side {
      south { set candidate [list $x0 $x1 [expr {$core_y0 - $y1}] [expr {$core_y0 - $y0}]] }
      north { set candidate [list $x0 $x1 [expr {$y0 - $core_y1}] [expr {$y1 - $core_y1}]] }
      west { set candidate [list $y0 $y1 [expr {$core_x0 - $x1}] [expr {$core_x0 - $x0}]] }
      east { set candidate [list $y0 $y1 [expr {$x0 - $core_x1}] [expr {$x1 - $core_x1}]] }
    }
    if {$pin eq {} || [lindex $candidate 2] < [lindex $pin 2]} {
      set pin $candidate
    }
  }
  if {$pin eq {}} {
    error "[$inst getName] has no $pin_layer $pin_name pin"
  }
  lassign $pin pin_low pin_high pin_near pin_far

  # span along the edge, clear of the straps that cross the ring there
  if {$vertical} {
    set origin $core_x0
    set pairs $vertical_pairs
  } else {
    set origin $core_y0
    set pairs $horizontal_pairs
  }
  set span [free_span [expr {$pin_low - $origin + $pad_clearance}] [expr {$pin_high - $origin - $pad_clearance}] $pairs]
  lassign $span low high
  if {$high - $low < 10.0} {
    error "[$inst getName] has no 10 um between straps for its ring connection"
  }
  set width [expr {min(30.0, $high - $low)}]
  set middle [expr {$origin + ($low + $high) / 2.0}]
  set low [expr {$middle - $width / 2.0}]
  set high [expr {$middle + $width / 2.0}]

  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  if {$net_name eq "VDD" && $vertical} {
    # pdngen parts its TopMetal2 ring around any TopMetal2 shape nearer than the ring spacing, so the
    # TopMetal2 piece stops short of the ring and a TopMetal1 piece under both joins them
    add_edge_box $wire TopMetal2 $side $low $high [expr {$outer_ring_far + $ring_spacing + 1.0}] $pin_far
    add_edge_box $wire TopMetal1 $side $low $high $outer_ring_near [expr {$pad_depth - $pad_clearance}]
    set feed_layer TopMetal2
  } elseif {$net_name eq "VDD"} {
    add_edge_box $wire TopMetal2 $side $low $high $outer_ring_near $pin_far
    set feed_layer TopMetal2
  } else {
    add_edge_box $wire TopMetal1 $side $low $high $inner_ring_near $pin_far
    set feed_layer TopMetal1
  }

  # feed point on the pin's middle, for the sign-off sources
  set depth [expr {($pin_near + $pin_far) / 2.0}]
  switch $side {
    south { set feed [list $middle [expr {$core_y0 - $depth}]] }
    north { set feed [list $middle [expr {$core_y1 + $depth}]] }
    west { set feed [list [expr {$core_x0 - $depth}] $middle] }
    east { set feed [list [expr {$core_x1 + $depth}] $middle] }
  }
  lappend ::pad_feeds [list [$inst getName] $net_name $feed_layer {*}$feed]
}
foreach feed $::pad_feeds {
  puts [format "pad feed %s %s %s %.2f %.2f" {*}$feed]
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring

# extra straps halfway between the others: vertical ones over the east half, horizontal ones over the north half
foreach {layer extent width spacing} [list TopMetal1 $core_width $tm1_strap_width $tm1_strap_spacing \
                                        TopMetal2 $core_height $tm2_strap_width $tm2_strap_spacing] {
  set first [expr {$strap_offset + $dense_pitch}]
  while {$first < $extent / 2.0} {
    set first [expr {$first + $strap_pitch}]
  }
  set count [expr {int(($extent - $strap_offset - $first) / $strap_pitch) + 1}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch \
    -offset $first -number_of_straps $count -extend_to_core_ring
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 stripes across the Metal4 supply pins, joined to the TopMetal1 straps above
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match {RM_IHPSG13_*} [$master getName]] } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -grid_over_boundary \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -spacing $macro_stripe_spacing \
  -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
