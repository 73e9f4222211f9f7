r09: gate copies by place, pins at the SRAMs, fixed outline and the renewed limits
===================================================================================

A full run from synthesis to GDS with the flow of commits 05e8a2a to ea2eb70
and the locked limits of commit d043b54: the outline fixed at the r08 core,
a clock gate copy for each compact register group, the SRAM read-data flops
and data-input drivers at their pins, the forwarded clock's divider feeding
its chain from Q_N, four ``rst_n`` delay stages in the ECO and no ``rst_n``
hold margin, extraction in a session of its own, and the fill's clearance to
signal wires. It ran from an empty build folder in a copy of the tree at
NUM_CORES = 8, with the stages started by hand where the Makefile of the time
judged them by date.

First try: a region for each lane's tracker
-------------------------------------------

The first try held each lane's timing tracker in its lane strip, between the
correlator history and the filter history and out to the middle of the
channel, with an INCLUSIVE region from ``dbRegion_create`` in the floorplan
step. Global placement kept every tracker cell inside (2,319 a lane), but
the legaliser took the regions as fences for every other cell:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 257 instances:
   [INFO DPL-0035]  u_core.u_lane\[1\].u_corr_ram.rdata\[19\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

With the regions dropped again before legalisation, the placed timing showed
why the try could not stand: the region has its own placement grid, so the
tracker was spread to the placement density over the whole strip, over the
lane's other logic, and its wide select nets were buffered through chains of
sg13g2_buf_1 at 1 to 1.8 ns a stage:

.. code-block:: text

   tns max -1760.38
   wns max -5.57
   failing endpoints: 1912
   1795 u_core.u_lane[*].u_datapath.u_tracker
   timing cts, before repair slow: setup wns -5.665 tns -2434.07, hold wns -1.340 tns -28.21 ns

The tree step's repair had brought it only to -1.76 ns on 3,256 endpoints
when it was stopped. The region was taken out of the flow. The tracker is
split across the SRAM stack as in r08, and its gated branches no longer
cross the stack, since each group of its registers has a gate copy of its
own.

The run
-------

Without the region the tracker lies as in r08, about half of lane 0's south
of the SRAM stack, but each group of its registers now has a gate copy of
its own: 78 copies for the five gates (33 for lane 0's, 32 for lane 1's).
The flow's own reports, slack at both corners:

.. code-block:: text

   sram pins: 960 read-data loads and data-input drivers placed at their pins
   scan: 13140 flops in 8 chains, 10 lockup latches
   clock gates: 78 copies added
   clock balance round 1: regs, 2307 registers at 3.183 ns, target 3.706 ns
   timing cts, after repair slow: setup wns 0.073 tns 0.00, hold wns 0.024 tns 0.00 ns
   timing global route slow: setup wns -0.215 tns -0.22, hold wns 0.137 tns 0.00 ns
   timing eco func, repaired slow: setup wns 0.273 tns 0.00, hold wns 0.165 tns 0.00 ns
   timing eco shift, repaired fast: setup wns 4.139 tns 0.00, hold wns 0.003 tns 0.00 ns
   eco: 11389 of 100401 nets to route again
   eco route: DRT-1231; all 97919 routed nets routed again
   timing eco shift, routed fast: setup wns 4.120 tns 0.00, hold wns -0.197 tns -1.56 ns

Global routing had no overflow and took 14 minutes with its repair, against
46 in r08, since every ``clk`` path but ``tdo`` (-0.215 ns) closed at the
tree. Detailed routing took 40 minutes.

The ECO's extraction now runs in a session of its own, and no DRT-1010 was
seen. Its incremental route stopped on pins without access (DRT-1231), as in
the trial on r08's routed database, where tearing the nets around the named
pins found new pins in each round (8, then 4, then 11), so the ECO routed
every net again. Its antenna round that followed routed incrementally on the
fresh wires without a stop. The log of the first route was overwritten by
that round's, so the pins of this run are not recorded.

Sign-off
--------

Sign-off of the r09 layout ran in two runs from the tree of commit ea2eb70
with the limits of d043b54: every check but DRC with ``--record``, and DRC on
its own. The first read FAIL against the pending list written for r08; the
pending list was then renewed for r09, the pad entry for the branch B pads
under ``timing.macro_pin`` put back (even at 0.5 pF their edge is 2.7 ns slow,
over their Liberty 1.2 ns), and slack, electrical and clocks were run again.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 200 s
   FAIL  slack        55 of 63 items passed, 319 s
   OPEN  clocks       26 of 30 items passed, 595 s
   PASS  lvs          27 of 27 items passed, 3229 s
   PASS  ir           2 of 2 items passed, 5177 s
   PASS  mutants      2 of 2 items passed, 5867 s
   PASS  gatesim      18 of 18 items passed, 6049 s
   SIGNOFF FAIL mcrx_chip (not signed off): 25 passed; failed: slack, electrical; open: clocks
   FAIL  drc          3 of 4 items passed, 6440 s
           fail rule/M2Fil.a1: 1 of 'Min. Metal2:filler width = 1.00' at (1296.06, 596.75) in mcrx_chip

DRC ran every deck of the kit, density included, on the filled GDS. Its one
marker is a Metal2 fill piece narrower than 1 um, drawn by the own fill with
its new clearance to signal wires, where a cut piece meets a fill square; the
density deck passes with the clearances, as it did on r08's GDS in the fill
trial. It stands in the pending list until the fill is drawn again.

.. list-table:: Slack from the sign-off timing (ns), against r08
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - r08 setup, hold
   * - func, slow
     - -1.597 / -33.15
     - 0.288
     - -9.682, -0.073
   * - func, typical
     - 2.358
     - 0.152
     - -2.504, -0.055
   * - func, fast
     - 4.165
     - 0.041
     - 1.281, -0.084
   * - shift, slow
     - -0.786 / -1.49
     - -0.004
     - -3.668, -0.073
   * - shift, typical
     - 4.367
     - -0.098 / -0.12
     - 3.266, -0.055
   * - shift, fast
     - 7.258
     - -0.170 / -0.47
     - 5.555, -0.084
   * - mbist
     - as func
     - as func
     - as func

Recovery at the slow corner: -1.711 ns in ``func`` and ``mbist`` (r08:
-0.18 ns), ``rst_n`` to eight reset synchroniser flops.

.. list-table:: Other figures, r09 against r08
   :header-rows: 1

   * - Figure
     - r09
     - r08
   * - ``clk`` skew, slow / fast (own report)
     - 1.124 / 0.788 ns
     - 2.027 / 1.271 ns
   * - ``ddc_clk`` skew, slow / fast
     - 0.348 / 0.245 ns
     - 1.539 / 0.779 ns
   * - placed cells, utilisation of the core
     - 101,480, 64.7%
     - 99,844, 64.0%
   * - workload power
     - 151.6 mW
     - 156.7 mW
   * - static drop VDD / VSS
     - 0.41% / 0.44%
     - 0.41% / 0.44%
   * - worst current density, share of 70%
     - 67.7% (Metal1)
     - 55.3% (Metal1)
   * - mutants
     - 26 of 30
     - 25 of 30
   * - SRAM data pins over their limits
     - none
     - 2 slew, 10 load

Closed against r08: the branch B pins under the old 10 pF; the forwarded
clock's scan load (clock_high to ``u_output.rest[2]``), now fed from Q_N; the
SRAM data-pin slews and loads; lane 0's late gated branch (its setup and hold
misses and the 160 ps clock pin); ``ddc_clk`` skew; the lockup latches as
late ``ddc_clk`` sinks; the mutant bar. Own checks on r09: the placement
check, the four-state simulation, the scan shift simulation (eight chains,
chain 7 inverted once), the signal layer check, current density, the
TopMetal2 spacing, the MBIST simulation of the final netlist and the pinout
(unchanged but for its commit line) pass; the clock report fails on
``clk`` skew.

New misses, each in ``signoff/pending`` with its cause: SRAM inputs, gate
copy enables and tracker paths at -1.597 ns against a macro tree ahead of the
registers; ``rst_n`` behind four delay stages placed without a location;
``scan_en`` behind hold cells on its trunk in ``shift``; branch B hold in
``shift`` now that its inputs arrive sooner; 12 clock pins over 150 ps; one
fast-corner SRAM address slew; three nets over 300 fF.

A trial ECO on a copy of r09's routed database (not signed off) balanced the
gate groups and the SRAM clocks on the extracted parasitics, placed the
``rst_n`` stages at the pad and gave branch B the shift repair's earlier
arrival. It measured the SRAM clocks at 2.35 to 3.49 ns against a register
mean of 3.90 ns and padded them by 4 to 16 buf_2 stages.
