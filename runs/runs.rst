Runs
====

Each run that decided something has a record beside this table. Slack is
at the slow corner in ``func`` unless the record says otherwise; hold is
with ideal clocks before the clock tree, and propagated after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - edfc6ee
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 66,526 cells, 1,123,380 um2 of standard cells
   * - r02
     - edfc6ee
     - global placement
     - -12.21 (-0.38 in ``clk``)
     - -111.36
     - -0.74
     - not routed
     - not routed
     - core 2,031 x 2,030 um, die 2,762 um square, 53.0%
   * - r03
     - edfc6ee
     - routed, GDS with seal ring and fill
     - -12.78 (-1.50 in ``clk``)
     - -123.8
     - -1.71 slow, -1.02 fast
     - 0
     - 0 (router); decks not run
     - 87,349 cells, 65% routed
   * - r04
     - 73e0a4a
     - routed, GDS; sign-off timing and layout checks
     - -12.79 (-1.28 in ``clk``), sign-off
     - -107.5
     - -0.050 fast (func), -0.42 (shift)
     - 0
     - LVS pass; DRC not finished
     - core 2,070 um, die 2,804 um
   * - r05
     - b136cc4
     - routed, GDS, no ECO
     - -12.73, flow's report
     - -101.3
     - -0.055 fast
     - 0
     - not run
     - as r04
   * - r06
     - b136cc4, ECO 8948792
     - ECO, GDS; sign-off but gate simulation
     - -9.74 (-0.67 in ``clk``), sign-off
     - -121.4
     - -0.023 fast (func), -0.29 fast (shift)
     - 0
     - LVS pass; router checker: minimum area (patches lost)
     - 98,340 cells, 63.6%
   * - r07
     - b136cc4, ECO 4cd6869
     - ECO, GDS; sign-off but gate simulation
     - -9.68 (-1.05 in ``clk``), sign-off
     - -331.6
     - 0.010 fast (func), -0.36 fast (shift)
     - 0
     - see the record
     - 98,383 cells, 63.7%
   * - r08
     - 445b31d, ECO db20e5c
     - full run to GDS with fill; sign-off in every mode
     - -9.68 (-0.26 in ``clk``), sign-off
     - -80.5
     - -0.084 fast, -0.073 slow
     - 0
     - see the record
     - 99,844 cells, 64.0%
   * - r09
     - ea2eb70 (flow), d043b54 (limits)
     - full run from an empty build to GDS with fill; sign-off in every mode
     - -1.60 (SRAM inputs, gate enables, tracker), sign-off
     - -33.2
     - -0.170 fast (shift)
     - 0
     - see the record
     - 101,480 cells, 64.7%
   * - r10
     - 9e772e4 to 14b0b65 (ECO) on r09's routed database
     - ECO trial: clock trees balanced on the routed database, post-route hold pass, full reroute; partial sign-off
     - -0.61 (963 endpoints, lane 0 tracker), sign-off
     - -136.6
     - -0.035 fast (shift)
     - 0
     - not run
     - not counted
   * - r11
     - 39ab760 (ECO) on r09's routed database
     - ECO with fresh guides and the route in a session of its own, GDS; sign-off lost with the machine
     - -0.011 (1 endpoint, lane 0 tracker), own extraction before the hold pass
     - --
     - +0.050 fast (shift), ECO's report
     - 0
     - not run
     - not counted
   * - r12
     - 5caad55, from an empty build folder
     - full run to GDS with fill (2 h 23 min); the whole sign-off with ``--record``, and every own check
     - -0.348 (104 endpoints, lane 0 tracker), sign-off
     - -11.09
     - +0.042 fast (shift); met everywhere
     - 0
     - see the record
     - 102,117 cells
   * - r13
     - e8dc5a1 (ECO hold pass) on r12's build
     - clk touch-up on the extracted route, GDS; sign-off of every check but DRC, LVS, gate simulation and the RTL-level checks
     - -0.369 (107 endpoints, lane 0 tracker), sign-off
     - -11.30
     - +0.040 fast (shift); met everywhere
     - 0
     - not run
     - 102,355 cells, 65.1%
   * - r14
     - b7d6304 (ECO hold and setup passes) on r13's build; checkout 1714f1e
     - setup pass at sign-off's corners, late shift port register, branch clock pin buffers, fill fix; GDS; the whole sign-off with ``--record`` and every own check: SIGNOFF PASS
     - +0.151 (lane 0 slot RAM ``A_DIN[20]``), sign-off
     - 0
     - +0.008 fast (shift); met everywhere
     - 0
     - clean (825 Pad.fR inside the kit's pad cells, not counted)
     - 102,358 cells, 65.2%
   * - r15
     - b59ba16 (release 1.0), clean clone, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--release NUM_CORES=8``: full flow to GDS (2 h 42 min) and the whole sign-off at the release bars with every own check (1 h 40 min): SIGNOFF PASS, 30 passed; layout equal to r14's
     - +0.151 (lane 0 slot RAM ``A_DIN[20]``), sign-off
     - 0
     - +0.008 fast (shift); met everywhere
     - 0
     - clean, main rules (a release leaves out the extra ones; 825 Pad.fR inside the kit's pad cells, not counted)
     - 102,358 cells, 65.2%
   * - r16
     - 0a85f8d (release 1.0's flow), empty build folder
     - GDS; release 1.0 rebuilt on this machine, then the trials of the clock report's new checks, the tree construction, the fill in the database and the hand-off view check on its layout
     - +0.130 (the ECO's setup pass at sign-off's corners; r15's sign-off read +0.151)
     - 0
     - met in the ECO
     - 0
     - not run
     - the clock report equals r15's to the last digit
   * - r17
     - 97aead7, ECO from the shift pass on 8f0adbb and from the setup pass on 03a7250, empty build folder
     - first build of the release 1.1 design, through the first sign-off; shift port skew, capacitance at two hold cells and drawing-rule DRC markers on the fill failed
     - +0.275 after the setup pass, at sign-off's corners with the fill
     - 0
     - see the record
     - 0
     - 290 drawing-rule markers on the fill
     - 159,308 cells at synthesis
   * - r18
     - r17's setup pass, close pass of 543f629, bench of 316ed95
     - close pass again, final layout and whole sign-off with ``--record``; DRC and LVS again on a GDS with the fill on the fill datatype (50bdec4, reverted)
     - +0.336 (+0.283 with the whole fill, own check)
     - 0
     - +0.052 fast
     - 0
     - drawing-rule markers on the fill (left-out fill rectangles); ``gds/wires`` with the fill moved
     - see the record
   * - r19
     - 03a7250 and 316ed95
     - bench run time, sign-off's bench check alternately on both
     - --
     - --
     - --
     - --
     - not run
     - bench sum 61.4 and 69.5 s against 52.1 and 53.6 s under load
   * - r20
     - b01de49, ECO from the hold pass on r17's build
     - snapped fill, setup and close passes (clock touch-up after the fill, ``tck`` pad detour), final layout and whole sign-off with ``--record`` (wrote ``runs/signoff.csv``): SIGNOFF PASS
     - +0.338 (+0.298 with the whole fill, own check)
     - 0
     - +0.039 fast
     - 0
     - clean, 863 rules
     - 1,760,941 um2 of standard cells, 159,280 cells at synthesis
   * - r21
     - 3d76f6e, from an empty build folder
     - global route, stopped in detailed routing on a setup miss in lane 0's timing tracker
     - -0.943 (global route)
     - -1,057.02
     - +0.048 fast
     - 0
     - not run
     - 166,861 cells at synthesis
   * - r22
     - 9407a04, from an empty build folder
     - GDS with seal ring and fill; sign-off stopped part way (crossings: one unlisted Gray pointer bit; slack: ``tdo`` output setup)
     - +0.022 (flow's extraction); ``tdo`` -0.036 at sign-off
     - 0 (register paths)
     - +0.057 fast
     - 0
     - not run
     - 166,898 cells at synthesis
   * - r23
     - e7958ac, on r22's build from the ECO's routed result
     - patch stage (``tdo`` path's stray buffer out), fill, final layout and whole sign-off with ``--record`` (wrote ``runs/signoff.csv``): SIGNOFF PASS
     - +0.133 (``tdo``); registers +0.176
     - 0
     - +0.061 fast
     - 0
     - clean, main and extra rules
     - 106,402 cells in the final layout, 166,870 at synthesis
   * - r24
     - 0f95d97, on r23's build, every stage again
     - flow from synthesis to the GDS, with the patch stage (``tdo``); sign-off not run yet
     - +0.090 (flow's final reading); ``tdo`` +0.268 after the patch
     - 0
     - +0.022 fast (flow's final reading)
     - 0
     - not run
     - 167,659 cells at synthesis
   * - r25
     - 5e38c35 (RTL), 4b11bbf (flow), on r24's build, every stage again
     - flow from synthesis to the GDS, with the patch stage (``tdo``); sign-off started, not ended when recorded
     - +0.105 (flow's final reading); ``tdo`` +0.091 after the patch
     - 0
     - +0.051 fast (flow's final reading)
     - 0 (after commit 4b11bbf; 2 edges before it)
     - not run
     - 167,967 cells in the synthesis report
   * - r26
     - 5e38c35 (RTL), f4900b8 (flow), empty build folder, every stage
     - flow from synthesis through the ECO's close pass, patch stage under way; sign-off's electrical (28 of 28 pass) and slack checks alone on the close pass's routed database
     - -0.112 (sign-off slack, close pass's database; flow read +0.237); ``tdo`` -0.054 before the patch
     - 0
     - +0.051 fast (flow, close pass)
     - 0
     - not run
     - 167,967 cells in the synthesis report
   * - r27
     - 2b66384 (flow through the close pass), empty build folder, 8 threads; patch stage of commits 4af6813 and 6343ff3 on stand-ins
     - flow from synthesis through the ECO's close pass (its route under way when recorded); the patch stage's setup repair run whole on the shift pass's routed database as a stand-in, and the sign-off's slack check on its result
     - +0.237 (flow, close pass, before its route); stand-in after the patch stage: every setup item met at sign-off, worst +0.160 (tdo)
     - 0
     - +0.051 fast (flow, close pass)
     - 0
     - not run
     - 167,967 cells in the synthesis report
   * - r28
     - 9910038 (flow), on r27's build from the ECO's close pass; sign-off on 3d69365 (pending list)
     - patch stage (setup sizing within 0.25 ns, ``tdo`` path's stray buffer out), fill, final layout and whole sign-off with ``--record`` (wrote ``runs/signoff.csv``): SIGNOFF FAIL (gate simulation's ``late_strobe`` on the final netlist: no verdict within the time-out; goal on decision cycles open); final clock report: ``clk`` skew 0.569 ns slow
     - +0.049 (``tdo``); registers +0.209
     - 0
     - +0.049 fast
     - 0
     - clean, 863 rules with density
     - 107,632 cells in the final layout, 167,967 at synthesis
