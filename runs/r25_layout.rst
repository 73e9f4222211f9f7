r25: layout of the RTL with the pass's stop following the burst's enable
=======================================================================

Run r25 is ``make gds NUM_CORES=8`` in a checkout over r24's build folder.
The RTL of commit 5e38c35 changed the combiner, so every stage ran again,
from synthesis (167,967 cells in the synthesis report) on, starting at
14:41 UTC. The global route stopped twice before the flow change of commit
4b11bbf let it through, and the GDS was written at 19:33. The sign-off run,
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=14`` at commit ea1fd4d, was
started on this build at 19:39 and had not ended when this record was
written. What it had printed by 20:06 is below.

.. figure:: r25_routed.png

   Routed layout of run r25: pads grey, SRAMs blue, logic orange, keep-out
   hatched.

Global route
------------

The first global route, with the flow unchanged since r24, stopped with
GRT-0116 after 30 congestion iterations on two edges of one unit each
(Metal2 and Metal4, vertical), at x 2,441 to 2,477 um and y 857 to
864 um. Both lie outside the core's east edge, beside the south-east
corner of lane 1's slot RAM, which stands flush with that edge. The core
ring leaves 0 to 14 vertical tracks a gcell there, and lane 1's writer and
record nets pass through the gap around the SRAM stack. A second attempt
with ``-allow_congestion`` passed the first route with the same two edges,
but the incremental route after ``repair_design``, which ORFS runs without
that flag, stopped with GRT-0232. Commit 4b11bbf drops the flag and has
Metal4, which carries 18% of its capacity over the die, give up 5% of each
edge instead of 15% (``flow/pre_grt.tcl``). Placement was unchanged, and
the global route then ended with no overflow on any layer.

Stages
------

Global placement took 405 s, clock tree synthesis 242 s, the global route
571 s and the detailed route 2,880 s, ending with no violation. The flow's
own timing reports, with the extraction at sign-off's corners from the ECO
on (ns):

.. code-block:: text

   timing cts, after repair slow: setup wns -0.432 tns -0.43, hold wns 0.067 tns 0.00 ns
   timing global route slow: setup wns -0.677 tns -0.99, hold wns 0.155 tns 0.00 ns
   timing eco func, start slow: setup wns -3.791 tns -129.66, hold wns 0.157 tns 0.00 ns
   timing eco setup, repaired slow: setup wns -0.124 tns -0.12, hold wns 0.128 tns 0.00 ns
   timing eco close, start fast: setup wns 4.092 tns 0.00, hold wns 0.007 tns 0.00 ns
   timing eco close, repaired slow: setup wns 0.236 tns 0.00, hold wns 0.156 tns 0.00 ns
   timing eco close, repaired fast: setup wns 4.181 tns 0.00, hold wns 0.052 tns 0.00 ns
   5_4_eco_patch_before: patch tdo slow: output setup slack -0.0128 ns
   eco patch: tdo flop to pad through {place35192 sg13g2_buf_16} {tdo_drive45368 sg13g2_buf_16}
   5_4_eco_patch_after: patch tdo slow: output setup slack 0.0909 ns
   timing routed, extracted slow: setup wns 0.105 tns 0.00, hold wns 0.178 tns 0.00 ns
   timing routed, extracted fast: setup wns 3.901 tns 0.00, hold wns 0.051 tns 0.00 ns

The patch stage's ``tdo`` repair was needed again, so the stage stays in
the build. The ``tdo`` output budget holds by +0.091 ns after it, less than
in r24 (+0.268 ns).

Decision probe
--------------

``python3 scripts/decision_probe.py --jobs 4`` on the RTL of commit 5e38c35
(168 points in 659 s) gave the same longest passes as on commit 774427a:
3,570 cycles at BURST_OFFSET 9, 10 and 11 with the strobe about 11 cycles
into a last frame that stores symbol 131, 3,916 cycles in the commit cases,
2,636 in dPMR, and 3,478 and 2,180 for the workload's decision and filter
figures.

Sign-off, as far as it ran
--------------------------

By 20:06 these checks had reported: lock, design, size, structure,
placement, bench (17 of 17), antenna, equivalence, coverage, grid,
parasitics, corners, slack (63 of 63), exceptions, clocks, SDC and
constrained passed. Two failed:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed, 201 s
           fail synchroniser/u_core.u_capture_a.u_fifo.wr_gray: u_core.u_capture_b.u_fifo.wr_bin[4]: matches no crossing that an earlier entry has not taken
   FAIL  electrical   19 of 28 items passed, 391 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst wire41194/A 3.002 ns (at most 2.507), _262350_/Y 3 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_lane[0].u_datapath.u_correlator.g_pattern[1].term_valid$_DFF_PN0_/Q 364.5 fF (at most 300)
           fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.u_lane[0].u_datapath.u_correlator.g_pattern[1].term_valid$_DFF_PN0_/Q 327.3 fF (at most 300)

The electrical misses repeat in ``shift`` and ``mbist``. The crossings entry
for branch B's binary write-pointer bit matched nothing, since this
synthesis keeps the Gray pointer's top bit in a flop of its own; without
the entry, ``signoff run --only crossings`` on this build passes 16 of 16.
The slew and capacitance misses need a repair on the routed database. Gate
simulation, mutants, DRC, LVS, IR, power, routing, the RTL proof, goals,
record and the own checks had not reported.
