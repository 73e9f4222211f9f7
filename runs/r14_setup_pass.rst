r14: the ECO reads sign-off's corners and repairs setup after its route
========================================================================

Run r14 takes r13's build (itself r12's clean build of commit 5caad55 with
the ECO's hold pass run again) and runs the ECO's last passes again with the
flow of commit b7d6304: the hold pass, which now also takes balancing stages
off a late shift port register, and a new fourth pass, ``setup``; then the
final stage and the GDS with the corrected metal fill. The func and shift
passes were not run again, since their inputs are r12's and they repeat
exactly (r11 and r12 gave the same reports to the last digit). Each pass ran
as a single ORFS ``run`` step in a copy of the build, at NUM_CORES = 8, the
stamps were adopted up to the ECO (``make adopt-stamps ADOPT_STAGES="synth
floorplan place cts grt route eco"``), ``make gds`` built the rest, and
``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12`` ran the sign-off command
with every own check beside it, on the checkout of commit 1714f1e (flow as
b7d6304; the pending list emptied).

Causes
------

Setup in ``func`` and ``mbist`` (r13: -0.369 ns on 107 lane 0 tracker
endpoints, all from ``u_registers.pattern_short[0]``). The ECO's timer read
the same path at -0.027 ns on the same layout and extraction. Sign-off
extracts with the same rules and via resistances, but reads the slow corner
with the SPEF's capacitance unit at 1.12 pF and the fast one at 0.88 pF
(``*C_UNIT`` in its SPEF files), so every loaded stage of a long path is
slower there: the path's data part took 7.976 ns at sign-off against
7.647 ns in the ECO, its caps 11 to 12% larger stage by stage. The ECO
repaired setup only in its func pass, before the route, with a 0.3 ns margin
that it did not reach (-0.120 ns, ``RSZ-0062``), and that pass's hold repair
put a 0.74 ns delay cell (``hold42381``) between ``pattern_short[0]`` and an
inverter that feeds both a short path (to ``summed[43]``, whose hold it
mended) and the long ones.

Clock pin slew (r13: 5 pins, up to 199.89 ps at the typical corner). Lane 1's
filter ``issue_ring[3]`` and three neighbours sat 250 um from their leaf
buffer on 0.22 pF of wire: the hold pass had torn and rerouted that leaf when
it changed the net above its buffer, and the route came out long. A first
sign-off of r14 (with the leaf repair in the setup pass only) left two pins:
``scan_lockup_3_3/GATE_N`` at 193 ps, 850 um from its buffer on a
``ddc_clk`` branch net, and lane 0's filter ``partial_last`` at 182 ps, on a
leaf that the hold pass's touch-up had turned into a branch; the leaf repair
leaves branch nets alone and the branch repair took ``CLK`` pins only.

Shift port skew (r13: branch B's FIFO ``entry[129]`` 0.758 ns after the
``clk`` mean in ``shift``). The func pass had put a balancing stage
(``clock_eco41167``) ahead of the register's own branch buffer on the
placement estimate; on the route it overshot, and the touch-up, which takes
registers that start at the ``clk`` pad, leaves this one out, since in
``shift`` it is clocked from ``clk`` through the test multiplexer.

M2Fil.a1 (r12: one marker at 737.8, 576.3 um). The fill piece there had two
inner corners 0.9998 um apart on the diagonal. ``flow/metal_fill.py`` did
find it with its width check, but took the markers' polygons to drop the
pieces that touch them; a marker between two corners is a pair of points,
whose polygon has no area and touches nothing, so the piece stayed. Checked
on that piece alone: the plain markers drop nothing, the markers taken one
database unit larger drop it.

Fixes
-----

- ``flow/eco_clock.tcl``: a pass may read its SPEF as sign-off does, through
  a copy whose ``*C_UNIT`` line alone differs (1.12 pF slow, 0.88 pF fast);
  the copy fails when the line is not found (seen on a SPEF with another
  unit). The setup pass does; the func, shift and hold passes still read the
  extraction as written, with their margins.
- ``flow/eco.tcl``: a fourth pass, ``setup``, on the hold pass's routed
  database (now ``5_4_eco_held.odb``): it extracts, repairs clock leaf slew
  and buffers registers and lockup latches on branch nets over 0.17 ns, runs
  ``repair_timing -setup -setup_margin 0.15 -skip_buffer_removal`` (no
  buffer removal, which could take out a hold cell), mends any func hold miss
  that the sizing leaves with delay cells at the endpoints, and routes the
  changed nets as the other passes do. It writes ``5_route.odb``.
- The hold pass, after the touch-up and before its incremental global
  route, reads each shift port register's latency against the ``clk`` mean
  and takes balancing stages off any beyond 0.68 ns, nearest first, where a
  stage serves at most eight registers and none of them falls under the mean
  less 0.68 ns (``::mcrx_eco_late_port_registers``).
- ``flow/metal_fill.py``: the space and width markers are taken one unit
  larger, as the grid markers were.
- ``Makefile``: ``make eco`` runs the four passes; ``make signoff`` runs the
  own checks that read only the layout beside the command, and takes
  ``SIGNOFF_FLAGS``.

The passes' own reports
-----------------------

.. code-block:: text

   hold pass
   clock touch-up clk: 12772 registers, 3.960 to 4.809 ns, marks 4.102 and 4.552 ns; 3 stages removed, 244 added for 627 early registers in 240 groups
   late port register u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_ at 5.011 ns, clk mean 4.264 ns: stages clock_eco41167 removed
   hold delay round 1: 61 endpoints
   hold delay round 3: 0 endpoints
   timing eco hold, repaired fast: setup wns 4.127 tns 0.00, hold wns 0.050 tns 0.00 ns
   eco: 2969 of 101989 nets to route again
   eco route hold: attempt 1 routed

   setup pass (func, sign-off's corners)
   timing eco setup, start slow: setup wns -0.355 tns -9.52, hold wns 0.115 tns 0.00 ns
   timing eco setup, start fast: setup wns 3.905 tns 0.00, hold wns 0.042 tns 0.00 ns
   clock slew: 2 buffers on 2 nets over 0.17 ns
   clock branches: 2 buffers for registers on branch nets
   [INFO RSZ-0094] Found 494 endpoints with setup violations.
   [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   hold delay round 1: 0 endpoints
   timing eco setup, repaired slow: setup wns 0.130 tns 0.00, hold wns 0.115 tns 0.00 ns
   eco: 65 of 101993 nets to route again
   eco route setup: attempt 1 routed

``RSZ-0062`` here means the 0.15 ns margin was not reached everywhere; no
endpoint was left negative. The setup pass's start (-0.355 ns) now agrees
with sign-off's reading of r13 (-0.369 ns). A first trial of the pass, which
read the extraction unscaled, started at -0.014 ns and stopped after five
resizes at +0.257 ns on its own reading, which would have left sign-off
negative; it was not signed off.

Sign-off timing and clocks
--------------------------

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       30 of 30 items passed
   PASS  electrical   28 of 28 items passed
   PASS  constrained  26 of 26 items passed

Slack from the sign-off timing, worst per check (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - +0.151
     - 0.114
     - 1.066
     - 0.864
   * - func, typical
     - +3.303
     - 0.066
     - 3.784
     - 0.466
   * - func, fast
     - +5.060
     - 0.037
     - 5.309
     - 0.243
   * - shift, slow
     - +2.166
     - 0.114
     - 4.690
     - 0.962
   * - shift, typical
     - +4.434
     - 0.066
     - 6.105
     - 0.396
   * - shift, fast
     - +5.529
     - 0.008
     - 6.799
     - 0.049
   * - mbist
     - as func
     - as func
     - as func
     - as func

No endpoint misses in any mode at any corner (TNS 0). Output setup +0.334 ns
slow. The worst setup endpoint is now lane 0's slot RAM ``A_DIN[20]``
(+0.151 ns); lane 0's tracker from ``pattern_short[0]`` reads +0.204 ns,
lane 1's +0.161 ns; 103 endpoints lie under +0.3 ns.

The hold margins shrank: shift at the fast corner reads +0.008 ns on branch
B's read-pointer synchroniser (``u_rd_gray_sync.sync_meta[4]`` from
``rd_gray[4]``, a crossing that ``shift`` clocks from ``clk`` at both ends),
and ``rst_n`` removal at the ddc reset synchroniser +0.049 ns (r13: +0.040
and +0.100 ns). The hold pass reads the fast corner on the unscaled
extraction with 0.05 ns of margin, so sign-off's 0.88 pF unit takes some of
that margin away; these are met, and listed as thin.

.. list-table:: r14 against r13 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - r14
     - r13
   * - func setup WNS / TNS / endpoints
     - +0.151 / 0 / 0
     - -0.369 / -11.30 / 107
   * - hold, worst over modes and corners
     - +0.008 (shift, fast)
     - +0.040 (shift, fast)
   * - clock pins over 150 ps, typical (worst)
     - 0 (129.3 ps, lane 1 filter ``head_word[5]``)
     - 5 (199.89 ps)
   * - branch B FIFO ``entry[129]`` in shift, from the ``clk`` mean
     - under 0.75 ns (5.028 ns)
     - 0.758 ns (5.127 ns)
   * - ``clk`` skew slow / fast (own report)
     - 0.468 / 0.632 ns
     - 0.458 / 0.632 ns
   * - ``ddc_clk`` skew slow / fast (own report)
     - 0.372 / 0.238 ns
     - 0.466 / 0.278 ns

The rest of the sign-off
------------------------

The whole command ran (``make signoff SIGNOFF_FLAGS=--record NUM_CORES=12``,
09:50 to 12:16, with the own checks beside it), against an empty pending
list:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 38 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  grid         11 of 11 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 275 s
   PASS  crossings    17 of 17 items passed, 275 s
   PASS  electrical   28 of 28 items passed, 282 s
   PASS  corners      15 of 15 items passed, 315 s
   PASS  slack        63 of 63 items passed, 316 s
   PASS  macros       15 of 15 items passed, 336 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  exceptions   3 of 3 items passed, 461 s
   PASS  clocks       30 of 30 items passed, 462 s
   PASS  constrained  26 of 26 items passed, 462 s
   PASS  sdc          34 of 34 items passed, 463 s
   PASS  power        5 of 5 items passed, 2511 s
   PASS  routing      5 of 5 items passed, 3864 s
   PASS  lvs          27 of 27 items passed, 4150 s
   PASS  ir           2 of 2 items passed, 4779 s
   PASS  rtl          6 of 6 items passed, 5993 s
   PASS  gatesim      18 of 18 items passed, 6053 s
   PASS  mutants      2 of 2 items passed, 6171 s
   PASS  drc          3 of 3 items passed, 8595 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   N/A   lock         (no locked copy beside the run's folder, so nothing was compared)
   SIGNOFF PASS mcrx_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock reads not applicable because the run's folder (a clone outside the
project's folder) has no locked copy beside it; CI runs the lock check in
the project's folder. DRC ran 863 rules of the kit's decks and the density
checks; its only markers are the 825 Pad.fR inside the kit's pad cells, which
it does not count. M2Fil.a1 has no marker on r14's GDS. Its figures:
power 153.79 mW (clock network 74.50, sequential 53.46, combinational 6.18,
macros 9.07, pads 10.59), static drop 4.91 mV on VDD and 5.38 mV on VSS
(0.45% at worst), 102,825 placed cells of 1,777,130 um2 and the SRAMs'
1,030,823 um2, 65.2% of the core (102,358 standard cells besides fill,
decap, antenna diodes, pads and SRAMs).

Own checks
----------

.. code-block:: text

   check_placed: 0 misses
   FOURSTATE PASS
   scan_shift: PASS, 8 chains, 13140 flops
   clk skew at the slow corner 0.468 ns against 0.500 ns: pass
   ddc_clk skew at the slow corner 0.372 ns against 0.500 ns: pass
   pinout: 64 pads written to doc/pinout.rst
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit
   em_check: PASS, 1252862 segments (worst Metal1 VSS rail 0.5048 mA/um, 72.1% of the 70% share, at 472.22, 858.06)
   ir_map: VDD worst 4.91 mV over 256098 terminals; VSS worst 5.38 mV over 256090 terminals
   pad_currents: PASS, each net's pads carry its sink current within 1% (119.3 mA a net)

``make signoff`` exited 0. The pinout came out unchanged but for its commit
line. ``make views`` then wrote the hand-off views from this layout in
258 s (not committed). The drop maps are ``runs/r14_ir_vdd.png`` and
``runs/r14_ir_vss.png``.

Reproduction
------------

r14's layout is what ``make gds`` builds from commit b7d6304 on from an empty
build folder, given that the flow repeats exactly at a fixed thread count:
the stages up to the ECO's shift pass have the same inputs as r12's, and the
hold pass ran with a first, uncommitted edit of commit 94bca4c (its late
port register step and setup pass, before the corner scaling and the setup
pass's branch repair were added), which differs from b7d6304's only in code
that the hold pass does not take. This was not shown by a clean
rebuild in this run; that rebuild is the release run still to come.
