r13: clk's tree touched up on the extracted route
=================================================

Run r13 takes r12's build (commit 5caad55, from an empty build folder) and
runs the ECO's last pass again with the flow of commit e8dc5a1, which first
touches up ``clk``'s tree against the extracted route
(``::mcrx_eco_touch_up_tree`` in ``flow/eco_clock.tcl``), then the final
stage and the GDS. The ECO's func and shift passes were not run again: they
have the same inputs as r12's and repeat exactly (r11 and r12 gave the same
reports to the last digit), so the hold pass ran as a single ORFS ``run`` step on r12's
``5_4_eco_routed.odb`` in a copy of the build, the stamps were adopted up to
the ECO (``make adopt-stamps ADOPT_STAGES="synth floorplan place cts grt
route eco"``) and ``make gds`` built the rest, at NUM_CORES = 8.

The cause (run record r12): ``rdata[0]`` of lane 0's correlator history sat
0.26 ns after any other register, behind two balancing stages that the func
pass had put ahead of its branch buffer while it read the changed branch net
on the placement estimate; the other registers spread from 3.96 to 4.59 ns. The touch-up reads the latencies on the extracted route and
sets a high mark (the latency that 99.9% of the registers reach) and a low
mark 0.45 ns below it. Registers above the high mark lose balancing stages
on their path, and registers under the low mark get buf_2 stages of their
own, grouped by driving net within 40 um.

Three trials
------------

Each trial ran the hold pass on the same database. A first start (commit
523195a) stopped on ``GRT-0703`` when ``remove_buffers`` ran under the
incremental global route, so the touch-up now runs before it starts.

.. code-block:: text

   trial 1 (e83c3c2): 8 stages removed, 230 added for 873 early registers
      routed: clk 4.068 to 4.727 ns slow, skew 0.659; rdata[0] raised again by two stages
   trial 2 (78863b2): 8 stages removed, 244 added for 627 early registers in 240 groups
      routed: clk 3.923 to 4.493 ns slow, skew 0.570; one gate copy's 245 registers at 3.92 ns
   r13 (e8dc5a1): 3 stages removed, 244 added for 627 early registers in 240 groups
      routed: clk 4.079 to 4.536 ns slow, skew 0.458

Trial 1 raised ``rdata[0]`` again after taking its two stages out, since its
changed net read far too early on the estimate; the early registers are now
taken from the extracted latencies before any stage is removed, and those
below a removed stage are left out. It also grouped registers across a
whole leaf, and a 200 um group behind one buf_2 came out 0.45 ns late; groups
now lie within 40 um. Trial 2 took six stages off one gate copy's shared
chain, one for each of its seven late registers; a stage already taken out
now counts for every register below it.

The pass's own reports (r13):

.. code-block:: text

   clock touch-up clk: 12772 registers, 3.960 to 4.809 ns, marks 4.102 and 4.552 ns; 3 stages removed, 244 added for 627 early registers in 240 groups
   hold delay round 1: 61 endpoints
   hold delay round 3: 0 endpoints
   timing eco hold, repaired slow: setup wns 0.375 tns 0.00, hold wns 0.125 tns 0.00 ns
   timing eco hold, repaired fast: setup wns 4.127 tns 0.00, hold wns 0.050 tns 0.00 ns
   eco: 2967 of 101990 nets to route again
   eco route hold: attempt 1 routed

Own checks on the final layout
------------------------------

.. code-block:: text

   clk        fast    12772   1.855   2.010   2.487   0.632  u_core.u_lane[0].u_corr_ram.rdata[2]$_DFF_PN0_/CLK
   clk        slow    12772   4.079   4.251   4.536   0.458  u_core.u_lane[0].u_datapath.u_power.average[477]$_DFFE_PN0P_/CLK
   ddc_clk    fast      364   0.905   1.022   1.184   0.278  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   ddc_clk    slow      364   1.985   2.171   2.451   0.466  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   clk skew at the slow corner 0.458 ns against 0.500 ns: pass
   ddc_clk skew at the slow corner 0.466 ns against 0.500 ns: pass
   check_placed: 0 misses
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   scan_shift: PASS, 8 chains, 13140 flops
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit

The pinout regenerated unchanged but for its commit line.

At the fast corner ``clk`` skew fell from r12's 0.795 ns to 0.632 ns, with
lane 0's correlator-history ``rdata[2]`` latest, on the same long branch net
as ``rdata[0]``; the touch-up reads the slow corner only, which the plan
bounds, and the fast-corner spread stays open.

Sign-off (partial)
------------------

For want of time only the checks that finish in minutes ran on r13
(``--only design,placement,size,structure,crossings,equiv,parasitics,
electrical,corners,slack,clocks,sdc,constrained,exceptions,macros``), against
the pending list of r09:

.. code-block:: text

   PASS  design, size, placement, structure, crossings, equiv, macros, parasitics, corners, exceptions, constrained, sdc
   FAIL  electrical   28 of 30 items passed
           fail pending/slew/*/*: nothing fails under the pending row mcrx_chip:electrical:slew/*/*: remove the row
           fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  slack        61 of 66 items passed
           fail pending/recovery/*/slow_1p08V_125C, pending/setup/shift/slow_1p08V_125C, pending/hold/shift/*: nothing fails under the pending row: remove the row
           fail setup/func/slow_1p08V_125C: -0.36928 ns (at least 0), u_core.u_lane[0].u_datapath.u_registers.pattern_short[0]$_DFFE_PN0P_/Q
                to u_core.u_lane[0].u_datapath.u_tracker.candidate_pattern[6]$_DFFE_PN0P_/D; 107 of 27845 endpoints miss, by 11.3 ns in all
           fail setup/mbist/slow_1p08V_125C: as func
   OPEN  clocks       26 of 30 items passed
           fail slew/*/typ_1p20V_25C: 199.89 ps (at most 150), u_core.u_lane[1].u_datapath.u_filter.issue_ring[3]$_DFFE_PN0P_/CLK; 5 of 13232 pins over
           fail port_skew/shift/slow_1p08V_125C/clk: 0.75788 ns (at most 0.75), u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK at 5.127, mean 4.369
   SIGNOFF FAIL mcrx_chip (not signed off): 12 passed; failed: slack, electrical; open: clocks; not run: lock, bench, coverage, mutants,
         gatesim, rtl, frozen, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The pending list of this commit drops the rows that no longer fail. Slack
from the sign-off timing, worst per check (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (endpoints)
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - -0.369 / -11.30 (107)
     - 0.122
     - 1.059
     - 0.851
   * - func, typical
     - 3.003
     - 0.073
     - 3.779
     - 0.458
   * - func, fast
     - 4.908
     - 0.046
     - 5.307
     - 0.241
   * - shift, slow
     - 2.166
     - 0.122
     - 4.690
     - 1.018
   * - shift, typical
     - 4.434
     - 0.073
     - 6.105
     - 0.451
   * - shift, fast
     - 5.529
     - 0.040
     - 6.799
     - 0.100
   * - mbist
     - as func
     - as func
     - as func
     - as func

.. list-table:: r13 against r12 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - r13
     - r12
   * - ``clk`` skew slow / fast (own report)
     - 0.458 / 0.632 ns
     - 0.824 / 0.795 ns
   * - ``ddc_clk`` skew slow / fast
     - 0.466 / 0.278 ns
     - 0.475 / 0.284 ns
   * - func setup WNS / TNS / endpoints
     - -0.369 / -11.30 / 107
     - -0.348 / -11.09 / 104
   * - hold, worst over modes and corners
     - +0.040 (shift, fast)
     - +0.042 (shift, fast)
   * - clock pins over 150 ps, typical
     - 5 (199.89 ps)
     - 6 (199.85 ps)
   * - shift port register beyond 0.75 ns
     - 0.758 ns
     - 0.773 ns
   * - standard cells besides fill, decap, antenna diodes, pads, SRAMs
     - 102,355
     - 102,117

Reading: the touch-up brings ``clk`` within the plan's 0.5 ns at the slow
corner, at a cost of 0.021 ns on the worst setup path, whose cause (lane 0's
tracker across the SRAM stack, and no setup repair after the ECO's route)
it does not touch.

A second run on the same layout, ``--only antenna,grid,routing,power,ir``,
then passed every item:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 104 s
   PASS  grid         11 of 11 items passed, 274 s
   PASS  routing      5 of 5 items passed, 503 s
   PASS  power        5 of 5 items passed, 2019 s
   PASS  ir           2 of 2 items passed, 2215 s
   VDD: Worstcase IR drop: 4.91e-03 V, Percentage drop : 0.41 %
   VSS: Worstcase IR drop: 5.39e-03 V, Percentage drop : 0.45 %

DRC, LVS, gate simulation, the bench, coverage, the mutants and the RTL
proof were not run on r13.
