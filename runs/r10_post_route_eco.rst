r10: clock trees balanced on the routed database, and a post-route hold pass
============================================================================

Run r10 takes r09's build up to the detailed route (flow of commit ea2eb70,
whose stages up to there have the same inputs as this commit's) and runs the
ECO of this commit's flow on it, then the final stage and the GDS. It ran in
a clean checkout with ``build/`` restored from r09 and the stamps adopted up
to the route (``make adopt-stamps ADOPT_STAGES="synth floorplan place cts grt
route"``), at NUM_CORES = 8 (the hold pass at 12). The ECO ran in pieces, as
the trial found faults in it:

- func pass: commit 9e772e4 (its func part is unchanged since).
- shift pass: commit 263ca90, with four rounds of delay cells at the
  leftover hold endpoints; the flow now allows eight (76cf336), so a
  ``make`` from this commit repeats the func pass but not this shift pass
  exactly.
- hold pass: commit d5bb844, on the shift pass's routed database.

A first start of the shift pass stopped on ``RSZ-3006`` (repair_design in
``shift`` tried to buffer ``core_ddc_clk``, whose multiplexer is held); a
first start of the hold pass inserted nothing (``EST-0104``, the timer's
parasitics unset after ``global_route -start_incremental``). Both are fixed
in the flow; the runs that stopped changed nothing that the later ones used.

The trial before it
-------------------

A trial ECO on a copy of r09's routed database (not committed) balanced the
gate groups and the SRAM clocks again against the extracted wires, placed the
``rst_n`` stages at the pad and gave branch B the earlier arrival in the
shift hold repair. Its sign-off slack, clocks and electrical checks read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.643 ns, u_core.u_lane[1].u_datapath.clearing$_DFFE_PN1P_/Q
        to u_core.u_lane[1].u_filter_ram.u_macro/A_DIN[31]; 41 of 27846 endpoints miss, by 14.23 ns in all
   fail recovery/func/slow_1p08V_125C: -0.045796 ns, rst_n to u_core.u_clock_reset.u_clk_reset_sync.sync_meta
   fail hold/func/slow_1p08V_125C: -0.093372 ns, u_core.u_combiner.loop_wdata[4]$_DFF_PN0_/Q
        to u_core.u_loop_ram.u_macro/A_DIN[4]; 21 of 27782 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.077194 ns, brb_data[5] to u_core.u_capture_b.pin_data[5]$_DFF_PN0_/D
   fail slew/func/typ_1p20V_25C: 438.46 ps (at most 150), u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   clk        slow    12772   3.513   3.941   4.771   1.258

Read from its reports:

- Six of the eight SRAM clocks were not padded: the names of the lane
  macros hold escaped brackets, which the Tcl list that collected their
  clock pins quoted again, so ``insert_buffer`` got no loads
  (``RSZ-3015``). Lane 1's filter history RAM stayed at 2.27 ns and its
  ``clearing`` inputs missed by 1.64 ns; the loop-state RAM, padded by ten
  stages, then missed hold on its data inputs.
- ``rst_n`` got three hold cells from the shift pass's hold repair on top of
  the four stages, so func recovery missed by 0.05 ns and the 8 ns budget by
  0.11 ns while shift removal had 0.93 ns at the fast corner.
- ``entry[129]`` of branch B's FIFO hangs on a branch net of the ``ddc_clk``
  tree, 470 um from its driver, which the leaf-only slew repair skips.
- The incremental route stopped on ``DRT-1231`` after a minute, and every
  net was routed again, which moved the timing that the func pass had
  repaired against by up to 0.9 ns.

The ECO of this run answers each: the trees are balanced per tree cell, the
SRAM clock pins counted as sinks (``flow/eco_clock.tcl``); ``rst_n`` has
five stages at the pad and the shift hold repair is kept off its path;
branch registers over the slew limit get a buffer beside them; the route
tears the nets of the instances that ``DRT-1231`` names and tries again.

The ECO's own reports
---------------------

.. code-block:: text

   timing eco func, start slow: setup wns -2.000 tns -31.04, hold wns -0.100 tns -0.16 ns
   clock branches: 8 buffers for registers on branch nets
   clock tree clk: 12780 sinks, 2.350 to 4.208 ns, target 4.158 ns, 343 stages ahead of 221 tree cells
   clock tree clk: 12780 sinks, 3.115 to 4.302 ns, target 4.158 ns, 75 stages ahead of 61 tree cells
   clock tree ddc_clk: 364 sinks, 1.999 to 2.362 ns, target 2.361 ns, 9 stages ahead of 7 tree cells
   eco: 56 SRAM inputs buffered at their pins
   timing eco func, repaired slow: setup wns -0.120 tns -0.12, hold wns 0.153 tns 0.00 ns
   hold delay round 4: 10 endpoints
   eco: 62 new cells' long output nets given a buf_4
   eco: 16601 of 101659 nets to route again
   eco route route: attempt 1 stopped on DRT-1231; 67 nets of those pins' instances torn
   eco route route: attempt 2 routed
   timing eco shift, routed fast: setup wns 4.128 tns 0.00, hold wns -1.008 tns -22.39 ns
   timing eco hold, start fast: setup wns 4.128 tns 0.00, hold wns -0.508 tns -5.03 ns
   hold delay round 1: 49 endpoints
   hold delay round 4: 0 endpoints
   eco: 915 of 101724 nets to route again
   eco route hold_route: attempt 1 stopped on DRT-1231; 2 nets of those pins' instances torn
   eco route hold_route: attempt 2 routed
   timing eco hold, routed slow: setup wns 0.371 tns 0.00, hold wns 0.112 tns 0.00 ns
   timing eco hold, routed fast: setup wns 4.123 tns 0.00, hold wns 0.022 tns 0.00 ns

(The shift figures are read with the shift pass's earlier arrivals on
``scan_en`` and the branch pins, the hold pass's with the SDC's.) The
incremental route now routes: both passes stopped once on ``DRT-1231`` and
routed on the second attempt, once the nets of the named pins' instances
had been torn too (67 nets, then 2). The shift pass's route took 32 minutes
and each antenna round about 13; the hold pass's route of 915 nets about 15.

The shift pass's repair worked against placement estimates for the clock
buffers that the func pass had added; after the route the shift hold misses
were back at -1.0 ns (fast, with the pass's earlier arrivals), on the tck to
clk MBIST synchroniser, the branch capture flops and ``rst_n`` removal. An
earlier sign-off read of this state (slack, clocks, electrical) gave:

.. code-block:: text

   fail removal/shift/fast_1p32V_m40C: -0.40606 ns, rst_n to u_core.u_clock_reset.u_ddc_chip_reset_sync.sync_out$_DFF_PN0_/RESET_B
   fail hold/shift/slow_1p08V_125C: -0.85064 ns, u_core.u_tap.mbist_toggle$_DFFE_PN0P_/Q to u_core.u_mbist.u_toggle_sync.sync_meta$_DFF_PN0_/D
   fail hold/shift/fast_1p32V_m40C: -0.48972 ns, brb_data[5] to u_core.u_capture_b.pin_data[5]$_DFF_PN0_/D; 19 of 41050 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.025412 ns, u_core.u_disc.previous_phase[702]$_DFFE_PN0P_/Q
        to u_core.u_slot_timer.u_strobe_sync.sync_meta$_DFF_PN0_/SCD; 2 of 27782 endpoints miss
   figures: period_ns=8.6806 setup_slack_ns=0.038768 hold_slack_ns=-0.85064

with func and mbist setup, recovery, shift setup, every electrical item and
all but two clock pins' slew met. The hold pass was written for these: it
reads the extracted route and puts delay cells at the endpoints, and at the
synchronisers' reset pins for removal, off the path to the reset
multiplexer.

The hold pass and the open nets
-------------------------------

The hold pass then read, with the SDC's arrivals, -0.821 ns slow and -0.508 ns
fast in ``shift``, and mended every endpoint in three rounds of delay cells
(49, 13, then 3 endpoints). Its route finished, and sign-off was started on
the result; it showed that the layout was open:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 323 s
           fail slow_1p08V_125C: 2398 of 101676 loaded nets have no or partial parasitics (unrouted or open?):
                net43229, net43227, net43226, net43223, net43222 and 2393 more

Every one of the 2,398 nets is an output net of a hold cell that the shift
pass's ``repair_timing -hold`` had added (``hold43230`` to ``_169568_/A1``,
and so on); each has its cells placed and neither a wire nor a route guide.
The shift pass's first detailed route had stopped on ``DRT-1231`` before it
routed them, and the second incremental global route, which the retry runs
to give the torn nets guides, gave these nets none. The flow now tears the
nets that a stopped attempt left without wires together with the
``DRT-1231`` nets, and a pass stops with an error if any signal net is left
without wires. With that change the hold pass ran again on the shift pass's
database: the retry tore the 2,410 open nets with the two ``DRT-1231`` nets,
the route finished, and the final check still found the 2,398 hold-cell nets
without wires after one more incremental route of them, so the pass stopped:

.. code-block:: text

   eco route hold_route: attempt 1 stopped on DRT-1231; 2 nets of those pins' instances torn
   eco route hold_route: 2410 nets still without wires torn with them
   eco route hold_route: attempt 2 routed
   eco route hold_antenna0: attempt 1 routed
   eco: 2398 nets without wires after the route, routed again
   eco route hold_open: attempt 1 routed
   Error: eco.tcl, 487 eco: 2398 nets without wires, such as net43229 net43227 net43226 net43223 net43222

So ``global_route -start_incremental`` and ``-end_incremental`` in a later
session give no guides to these nets, although the reconnection that marks
the torn nets marks them too; why is not known. A full ``global_route`` over
the routed wires, tried next in a copy of the pass, stopped with
``vector::_M_range_check: __n (which is 0) >= this->size() (which is 0)``.
The flow now sends a pass that leaves nets open to the full reroute (every
signal wire destroyed, a fresh global route, the detailed route and its
antenna rounds), as a third ``DRT-1231`` does, and stops only if nets are
still open after it.

The final layout of r10 comes from the hold pass run once more in a copy of
the pass (not committed) that goes to the full reroute at once, without the
incremental attempts first; the committed pass tries the incremental route
first and would have reached the same full reroute after it, from the same
cells, but with the antenna diodes of those attempts.

Figures read on the open layout
-------------------------------

The sign-off run on the open layout was stopped after its first checks. Its
slack is read with the 2,398 hold-cell nets without parasitics, so it is
not a sign-off result; it shows where the rest of the ECO took the design
(ns, worst per check):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS
     - Recovery
     - Removal
   * - func, slow
     - -0.240 / -0.28 (2 endpoints)
     - 0.130
     - 1.625
     - 0.763
   * - func, typical
     - 3.288
     - 0.109
     - 4.056
     - 0.395
   * - func, fast
     - 5.174
     - 0.034
     - 5.392
     - 0.210
   * - shift, slow
     - 2.299
     - 0.130
     - 4.949
     - 0.551
   * - shift, typical
     - 4.537
     - 0.095
     - 6.125
     - 0.236
   * - shift, fast
     - 5.628
     - 0.027
     - 6.810
     - 0.056
   * - mbist
     - as func
     - as func
     - as func
     - as func

The worst setup path is lane 0's ``symbol_pending`` to its slot RAM's
``A_DIN[15]``. Electrical read one net over 300 fF (``hold43415``,
309.7 fF) and no slew over its limit. The own clock report on the shift
pass's routed database, before the hold pass, read:

.. code-block:: text

   clk        fast    12772   1.769   1.956   2.217   0.447
   clk        slow    12772   3.770   4.147   4.438   0.668
   ddc_clk    fast      364   0.982   1.094   1.255   0.273
   ddc_clk    slow      364   2.144   2.325   2.599   0.455
   clk skew at the slow corner 0.668 ns against 0.500 ns: FAIL

``clk`` skew fell from 1.124 to 0.668 ns; the earliest sinks are those
whose leaf also holds a late register, which the per-cell balancing cannot
raise without pushing that register past the target. ``ddc_clk`` rose from
0.348 to 0.455 ns, with branch B's FIFO ``entry[129]`` now behind its own
buffer as its latest sink.

The final layout: full reroute
------------------------------

With every signal net routed again from a fresh global route, the hold pass
ended with every net routed (``eco: every signal net routed``) and read
``shift`` hold at +0.004 ns slow and -0.038 ns fast. The final stage and the
GDS followed. For want of time, sign-off ran only the checks that finish in
a few minutes (DRC, LVS, macros, power, IR, gate simulation, bench,
coverage, mutants and the RTL proof were not run on this layout; bench,
coverage and the RTL proof passed in a run from the same checkout, whose
mutants were not waited for), without ``--record``, against the pending
list of r09:

.. code-block:: text

   PASS  lock, design, size, placement, structure, crossings, equiv, antenna, grid, parasitics,
         corners, exceptions, sdc, constrained, routing
   FAIL  electrical   25 of 29 items passed
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core.u_lane[0].u_filter_ram.rdata[41]$_DFF_PN0_/Q 304.5 fF (at most 300)
   FAIL  slack        58 of 64 items passed
           fail recovery/func/slow_1p08V_125C: -0.30571 ns, rst_n to u_core.u_clock_reset.u_ddc_chip_reset_sync.sync_meta$_DFF_PN0_/RESET_B; 2 of 13222 endpoints miss
           fail setup/func/slow_1p08V_125C: -0.60598 ns, u_core.u_lane[0].u_datapath.u_registers.pattern_short[0]$_DFFE_PN0P_/Q
                to u_core.u_lane[0].u_datapath.u_tracker.candidate_power_a[59]$_DFFE_PN0P_/D; 963 of 27846 endpoints miss, by 136.6 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.035142 ns, u_core.u_capture_b.u_fifo.rd_gray[2]$_DFFE_PN0P_/Q
                to u_core.u_capture_b.u_fifo.u_rd_gray_sync.sync_meta[2]$_DFF_PN0_/D; 5 of 41050 endpoints miss
   OPEN  clocks       26 of 30 items passed
           fail slew/func/typ_1p20V_25C: 266.15 ps (at most 150), scan_lockup_3_3/GATE_N; 8 of 13232 pins over
           fail port_skew/shift/slow_1p08V_125C/clk: 0.82693 ns (at most 0.75), u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   SIGNOFF FAIL mcrx_chip (not signed off): 15 passed; failed: slack, electrical, goals, record; open: clocks

(``goals`` and ``record`` fail because this run had no bench and its setup
figure is not the recorded one; mbist reads as func.) The own clock report
on the final layout:

.. code-block:: text

   clk        fast    12772   1.796   1.987   2.266   0.470
   clk        slow    12772   3.836   4.218   4.510   0.674
   ddc_clk    fast      364   1.058   1.187   1.366   0.308
   ddc_clk    slow      364   2.258   2.463   2.766   0.508
   clk skew at the slow corner 0.674 ns against 0.500 ns: FAIL
   ddc_clk skew at the slow corner 0.508 ns against 0.500 ns: FAIL

The other own checks were not run on it (make stopped at the clock report),
but the placement check of the placed database passed.

.. list-table:: r10's final layout against r09 (sign-off timing, ns, slow corner unless named)
   :header-rows: 1

   * - Figure
     - r10
     - r09
   * - func setup WNS / TNS / endpoints
     - -0.606 / -136.6 / 963
     - -1.597 / -33.15 / 114
   * - func recovery
     - -0.306 (2 endpoints)
     - -1.711 (8 endpoints)
   * - shift setup
     - met
     - -0.786
   * - shift hold, fast
     - -0.035 (5 endpoints)
     - -0.170 (6 endpoints)
   * - SRAM pin slew over its limit
     - none
     - one pin, 0.932 ns
   * - nets over 300 fF
     - 2 (304.5 fF)
     - 3 (329.7 fF)
   * - clock pins over 150 ps, typical
     - 8 (266.2 ps)
     - 12 (404.5 ps)
   * - ``clk`` skew slow / fast (own report)
     - 0.674 / 0.470
     - 1.124 / 0.788
   * - ``ddc_clk`` skew slow / fast
     - 0.508 / 0.308
     - 0.348 / 0.245

Reading: the ECO's clock balancing, the SRAM input buffers and the hold
pass did what they were written for, and the layout read before the hold
pass's reroute had func setup at -0.240 ns on two endpoints. The full
reroute of the last pass then moved the timing that the func pass had
repaired against, as r09's did: 963 endpoints, mostly lane 0's tracker
(``pattern_short`` to ``candidate_power``), miss by up to 0.606 ns, and
``rst_n``'s recovery to the ddc reset synchroniser misses by 0.306 ns. The
ECO therefore needs an incremental route that gives new nets guides, or a
setup repair after the last route, before its results can stand. r10 is not
recorded in ``runs/signoff.csv`` and the pending list stays that of r09,
the last layout through the full sign-off.
