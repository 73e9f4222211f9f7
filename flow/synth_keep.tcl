# Sourced by the flow's synthesis right after the sources are read (SYNTH_CANONICALIZE_TCL).
# Each lane keeps its own copy of the lane registers, next to the logic that reads them. The two copies
# take the same writes, so synthesis would otherwise merge them into one set of flops that serves both
# lanes across the die (lane 1's pattern_short reaching lane 0's tracker missed setup by 1.05 ns at the
# slow corner in run r07). A kept flop is not merged.
setattr -set keep 1 {mcrx_lane_registers*/t:$aldff} {mcrx_lane_registers*/t:$adff} {mcrx_lane_registers*/t:$dff}
select -assert-count 36 {mcrx_lane_registers*/a:keep}
