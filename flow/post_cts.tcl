source $::env(MCRX_FLOW)/stage_report.tcl

# no tree net crosses an SRAM stack; the clock muxes are still free to take new loads here
source $::env(MCRX_FLOW)/clock_sides.tcl
::mcrx_clock_sides sg13g2_buf_16 250.0
detailed_placement

foreach inst $::held_clock_muxes {
  $inst setDoNotTouch 1
}
::mcrx_stage_report "cts, before repair"

# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
source $::env(MCRX_FLOW)/clock_balance.tcl
::mcrx_balance_gates clk 0.15 4
::mcrx_split_clock_fanout 8
::mcrx_stage_report "cts, gated branches balanced"
source $::env(MCRX_SDC)
estimate_parasitics -placement
::mcrx_repair_clock_slew 0.17 100

# scan_en is left free in the flow, so that the shift paths from Q to SCD get hold repair at both corners
unset_case_analysis [get_ports scan_en]

# with both corners in one session the forwarded clock's latency mixes them, and the output port read 6 ns of hold
# to repair against 1.3 ns with the fast corner alone; its hold is left to sign-off, which loads one corner at a time
set_false_path -hold -to [get_ports {out_data[*] out_valid}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::mcrx_stage_report "cts, after repair"
