r15: release 1.0, ``make signoff`` from a clean checkout
========================================================

Run r15 is the release run. Commit b59ba16 was cloned into a new folder
beside the project's folder, so that the lock check finds the locked copy,
with ``build/`` a link to a new, empty folder, and

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release NUM_CORES=8

ran there from 13:20:15 to 17:42:19 UTC, 4 h 22 min (exit 0): the whole flow from
synthesis to the GDS, then ``signoff run signoff/mcrx_chip.toml -j 8
--release`` with the layout-only own checks beside it, and the current
density check and the drop maps after it. Nothing was taken from an earlier
build. The flow of b59ba16 is that of b7d6304, with which r14 was
assembled; the commits between them change only the README, the plan, the
integration notes, the pad table's commit line, the records, the recorded
figures and the pending list (emptied).

Verdict
-------

.. code-block:: text

   signoff 1.6d: mcrx_chip (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 33 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  antenna      1 of 1 items passed, 82 s
   PASS  grid         11 of 11 items passed, 131 s
   PASS  crossings    17 of 17 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 218 s
   PASS  electrical   28 of 28 items passed, 223 s
   PASS  corners      15 of 15 items passed, 235 s
   PASS  slack        63 of 63 items passed, 235 s
   PASS  macros       15 of 15 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  exceptions   3 of 3 items passed, 343 s
   PASS  clocks       30 of 30 items passed, 346 s
   PASS  constrained  26 of 26 items passed, 346 s
   PASS  sdc          34 of 34 items passed, 346 s
   PASS  routing      5 of 5 items passed, 2578 s
   PASS  power        5 of 5 items passed, 2717 s
   PASS  ir           2 of 2 items passed, 3079 s
   PASS  lvs          27 of 27 items passed, 3566 s
   PASS  drc          3 of 3 items passed, 4654 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  rtl          6 of 6 items passed, 4733 s
   PASS  mutants      2 of 2 items passed, 5992 s
   PASS  gatesim      18 of 18 items passed, 5998 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcrx_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the command ran and passed at the release bars, with an
empty pending list. The lock check ran (the clone sits beside the locked
copy) and passed; the record check compared the run's main figures with
``runs/signoff.csv`` (recorded on r14) and passed. At a release of over
10,000 cells the command leaves out the kit's extra DRC rules; r14's full
run, on a GDS with the same elements, read them clean. The mutant run
caught 26 of 30 (19 of 20 in control logic), as on r14.

Layout: the same as r14's
-------------------------

The clean build repeats r14's layout. The ECO's passes printed the same
figures to the last digit as r14's (r12's for the func and shift passes):

.. code-block:: text

   timing eco func, repaired slow: setup wns -0.120 tns -0.12, hold wns 0.153 tns 0.00 ns
   timing eco func, repaired fast: setup wns 3.903 tns 0.00, hold wns 0.150 tns 0.00 ns
   timing eco shift, repaired slow: setup wns 0.401 tns 0.00, hold wns 0.053 tns 0.00 ns
   timing eco shift, repaired fast: setup wns 4.142 tns 0.00, hold wns -0.138 tns -2.95 ns
   eco: 16628 of 101686 nets to route again
   timing eco hold, repaired slow: setup wns 0.375 tns 0.00, hold wns 0.125 tns 0.00 ns
   timing eco hold, repaired fast: setup wns 4.127 tns 0.00, hold wns 0.050 tns 0.00 ns
   eco: 2969 of 101989 nets to route again
   timing eco setup, repaired slow: setup wns 0.130 tns 0.00, hold wns 0.115 tns 0.00 ns
   timing eco setup, repaired fast: setup wns 3.905 tns 0.00, hold wns 0.042 tns 0.00 ns
   eco: 65 of 101993 nets to route again

Compared with r14's files: ``6_final.v`` is byte for byte the same;
``6_final.def`` and ``6_final.spef`` are the same but for their date lines;
``6_final.gds`` holds the same 3,026,534 elements in every structure
(compared as multisets of elements by a diagnosis script that is not part
of the project, the library and structure dates left out), and
differs only in the order of some Metal5 fill boundaries (layer 67,
datatype 22). The layout
picture drawn from r15's database by ``scripts/layout_png.py``,
``runs/r15_routed.png``, is byte for byte r14's. The global placement, tree
and global route logs repeat r12's but for their times.

Stage ends (UTC): synthesis 13:22:41, placement 13:36:49, clock tree
13:41:50, global route 13:56:24, detailed route 14:39:45, ECO (four passes)
15:52:59, final 15:53:18, GDS with seal ring and fill 16:01:53, so 2 h 42 min
of flow at 8 threads (until 13:38 a CI run at the lowest priority shared the
machine), then 1 h 40 min of sign-off with the own checks beside and after
it. Peak memory 15.8 GB.

Sign-off timing
---------------

Worst slack per check, from the sign-off timing's tables of each mode and
corner (``timing/MODE/CORNER/sta.tsv``), in ns; no endpoint misses in any
mode at any corner (TNS 0). Every figure equals r14's.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Recovery
     - Removal
   * - func, slow
     - +0.151
     - 0.114
     - 0.334
     - 1.066
     - 0.864
   * - func, typical
     - +3.303
     - 0.066
     - 2.879
     - 3.784
     - 0.466
   * - func, fast
     - +5.060
     - 0.037
     - 4.150
     - 5.309
     - 0.243
   * - shift, slow
     - +2.166
     - 0.114
     - 0.334
     - 4.690
     - 0.962
   * - shift, typical
     - +4.434
     - 0.066
     - 2.879
     - 6.105
     - 0.396
   * - shift, fast
     - +5.529
     - 0.008
     - 4.150
     - 6.799
     - 0.049
   * - mbist
     - as func
     - as func
     - as func
     - as func
     - as func

Every figure of the command's report equals r14's but the RTL simulation's
time (36.3 s against 54.5 s): 109 of 110 figures compared equal, among them
power 153.79 mW, static drop 5.381 mV (0.448%), 102,825 placed cells of
1,777,130 um2 and 65.18% utilisation, 5,461,901 um of wire, 0 router and
DRC violations, and the slack figures above.

Own checks
----------

.. code-block:: text

   check_placed: 0 misses
   scan_shift: PASS, 8 chains, 13140 flops
   clk skew at the slow corner 0.468 ns against 0.500 ns: pass
   ddc_clk skew at the slow corner 0.372 ns against 0.500 ns: pass
   FOURSTATE PASS
   pinout: 64 pads written to doc/pinout.rst
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit
     Metal1         0.5048      0.700 mA/um     72.1%  VSS  0.44 um    (472.22, 858.06)
   em_check: PASS, 1252862 segments
   ir_map: VDD worst 4.91 mV over 256098 terminals
   ir_map: VSS worst 5.38 mV over 256090 terminals

``make signoff`` exited 0. The own clock report read the same latencies as
r14's (``clk`` 0.468 / 0.632 ns slow / fast, ``ddc_clk`` 0.372 / 0.238,
``tck`` 0.425 / 0.173). MBIST on the routed netlist took 5,122 ``BIST_EN``
cycles for each 512-word macro and 642 for the 64-word loop RAM over JTAG and
SPI. The pad table came out unchanged but for its commit line (b59ba16).
The drop maps drawn from r15's voltage files are byte for byte r14's
(``runs/r14_ir_vdd.png``, ``runs/r14_ir_vss.png``).

After the command, ``make pad-currents`` and ``make views`` ran in the same
clone: ``pad_currents: PASS, each net's pads carry its sink current within
1%`` (largest ``u_pad_vdd_e0``, 36.9 mA, 46.1 mA at 1.25 times, as in r14;
70 s), and the hand-off views were written to ``build/views`` in 140 s (not
committed).

``clk`` skew at the fast corner: cause
--------------------------------------

The own clock report gives ``clk`` 0.468 ns of skew at the slow corner and
0.632 ns at the fast one, which the plan does not bound; its latest fast
sink is lane 0's correlator-history ``rdata[2]``. Its clock path, read with
OpenSTA on r15's database and sign-off's fast parasitics (a diagnosis run,
not part of the flow), and the same path at the slow corner:

.. code-block:: text

   fast:
        8    0.452    0.027    0.085    1.904 ^ clkbuf_6_7_0_core_clk_regs/X (sg13g2_buf_16)
                      0.799    0.421    2.325 ^ clkbuf_leaf_14_core_clk_regs/A (sg13g2_buf_16)
        6    0.036    0.040    0.175    2.500 ^ clkbuf_leaf_14_core_clk_regs/X (sg13g2_buf_16)
   slow:
        8    0.527    0.078    0.208    4.092 ^ clkbuf_6_7_0_core_clk_regs/X (sg13g2_buf_16)
                      0.967    0.507    4.599 ^ clkbuf_leaf_14_core_clk_regs/A (sg13g2_buf_16)
        6    0.035    0.076    0.360    4.960 ^ clkbuf_leaf_14_core_clk_regs/X (sg13g2_buf_16)

``clkbuf_6_7_0_core_clk_regs`` stands at (714.0, 856.2) um, just south of
lane 0's slot RAM (873.2 to 1,064.5 um), while all eight of its loads stand
north of lane 0's correlator-history RAM (1,069.7 to 1,261.1 um), at 1,276
to 1,302 um. Its net crosses the stack: 2,086 um of wire, 1,432 um of it on
Metal5, 0.45 pF. The far end sees 0.80 ns of slew at the fast corner, and
the wire alone takes 0.421 ns there against 0.507 ns at the slow corner,
while a buffer stage of the tree shrinks from about 0.10 to 0.045 ns. So
this branch, which is near the mean at the slow corner, lies furthest above
it at the fast corner. The cure is to put that stage north of the stack
beside its loads (the tree builder's branch point fell south of it), so
that the crossing is a net of one load; it was not made, since it changes
the released layout. The 0.80 ns slew is at a tree buffer's input; every
register and latch clock pin stays within 150 ps (129.3 ps worst, typical
corner).

Open after the release
----------------------

None of these is a failing check; each is listed with its figure.

- Hold in ``shift`` at the fast corner +0.008 ns (branch B's read-pointer
  synchroniser) and ``rst_n`` removal there +0.049 ns: met, thin. The ECO's
  func, shift and hold passes read the extraction as written; only its setup
  pass reads sign-off's corners (capacitance 1.12 times slow, 0.88 times
  fast), so sign-off's fast corner takes part of the hold pass's 0.05 ns
  margin.
- ``clk`` skew at the fast corner 0.632 ns (cause above; not bounded by the
  plan, which bounds the slow corner at 0.5 ns).
- Metal fill coupling is not in the sign-off parasitics; the bound with and
  without it was read on r08's layout only.
- The branch B data pads' own slew (1.37 to 1.44 ns typical, r09) exceeds
  their Liberty's 1.2 ns on the three-state arc; the sign-off does not judge
  pad pins. 825 Pad.fR markers lie inside the kit's pad cells, not counted.
- The kit's extra DRC rules did not run in this release run (the command
  leaves them out at a release of over 10,000 cells); they read clean on
  r14's GDS, which holds the same elements.
- ``shift`` times ``tck`` at 100 ns while the scan shift simulation pulses
  it with every ``clk``.
- The cell count is three times the plan's estimate (run record r01).

CI, after the release: commit 2c4c810 runs the bench beside the flow
through placement. ``.ci/run`` on a clean clone of a95d259 with an empty
HOME then took 8 min 30 s on the idle machine (17 min 7 s at the lowest
priority beside this run's flow), against 25 min 45 s on 5b726e2.
