r18: the close pass again, and the release 1.1 figures
======================================================

Run r18 takes r17's database after the ECO's setup pass and runs the close
pass of commit 543f629, which adds two steps, then draws the fill again,
and runs the final stage, the GDS and ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8`` (bench of commit 316ed95). The GDS
with the fill on the kit's fill datatype (commit 50bdec4) was then made
from the same database, and the DRC and LVS were run on it (``signoff run
--only drc,lvs``), as were ``make views`` and ``make views-check``. Every
run shared the machine with other jobs.

Close pass
----------

.. code-block:: text

   test clock tap: u_core.u_clock_reset.u_ddc_clock_mux.u_cell/A1 at 2.752 ns, 364 registers below at 4.953 to 5.142 ns, 12776 others at mean 3.471 ns; wanted 0.938 ns at a tree buffer's output
   test clock tap: u_core.u_clock_reset.u_ddc_clock_mux.u_cell/A1 moved to a sg13g2_buf_8 on clknet_0_core_clk (clkbuf_0_core_clk's output at 0.896 ns), 708 um away
   test clock tap: 364 registers below u_core.u_clock_reset.u_ddc_clock_mux.u_cell at 3.205 to 3.394 ns (mean 3.338), 12776 others at mean 3.471 ns
   eco: hold43451 drives 321.3 fF to 1 pins
   eco: hold43346 drives 295.8 fF to 4 pins
   eco: hold43328 drives 336.8 fF to 3 pins
   eco: hold43327 drives 336.3 fF to 2 pins
   eco: hold42515 drives 300.1 fF to 1 pins
   eco: 5 delay cells over 0.27 pF at the slow corner given a buf_4

The test clock tap moved the branch registers' ``shift`` clock 1.7 ns
earlier, and the hold rounds then gave 15 endpoints a delay cell in
``shift`` (six in r17's close pass) and found none within 0.05 ns in
``func``. The pass routed 404 nets again in one attempt, and the fill was
drawn again (271,898, 336,461 and 431,673 rectangles on Metal3 to Metal5 in
the database, 250,039 and 544,573 on Metal1 and Metal2 beside it).

.. list-table::
   :header-rows: 1

   * - Check
     - r17's first sign-off
     - r18
   * - Shift port skew, ``clk``, slow
     - 1.614 ns (364 registers over 0.75 ns)
     - passes (worst port register within 0.536 ns of the mean)
   * - Capacitance, worst pin, slow
     - 336.7 fF (``hold43328``, limit 300 fF)
     - passes
   * - DRC, drawing rules on the fill
     - 290 markers
     - the same cause (below)

Sign-off
--------

The command's run had passed these checks when this record was written,
and was still running power, IR drop, routing, LVS, the main DRC rules, gate
simulation and mutants, so r18 has no verdict:

.. code-block:: text

   PASS  lock, design, bench (16 of 16), size, structure, crossings, equiv,
         antenna, coverage, placement, parasitics, electrical (28 of 28),
         corners, slack (63 of 63), grid, exceptions, sdc, clocks (30 of 30),
         constrained, macros

Its DRC had then read the extra rules and the density: 33 M3.d and 16 M4.d
markers (extra rules) and one M4Fil.h window (density), the same cause as
r17's markers. The main rules were still running.

DRC and LVS on a GDS with the fill on the kit's fill datatype (commit
50bdec4, ``signoff run --only drc,lvs``): every DRC rule clean but the 825
Pad.fR markers inside the kit's pad cells, which the command does not count,
and LVS matched, but both failed one item:

.. code-block:: text

   fail gds/wires: 1008568 shapes of the database are missing from the GDS: Metal5 at (1404.95, 463.47), ...

The command wants every shape of the database, the fill net's wires
included, in the GDS on its drawing layer, so commit 50bdec4 was reverted.
The cause of the markers is the DEF that the stream reads: it writes each
fill rectangle as a path and leaves out every one of odd width and odd
height, which has no centre on the grid (9,493 on Metal3, 12,593 on Metal4
and 8,085 on Metal5), and the remaining rectangles leave 5 nm slivers. With
exactly those rectangles taken away, r18's fill shows 92 width and 75 space
faults on Metal3 and 43 and 22 on Metal4 at the drawing rules, r17's 93
M3.a, 75 M3.b, 43 M4.a and 21 M4.b markers. Commit 291851a snaps the fill
on Metal3 to Metal5 to 10 nm before it goes into the database: on r18's fill
that leaves no rectangle of odd sides and no width or space under 0.24 um
(``fill_rects.py`` fails otherwise, seen on a test layout with a 0.1 um
gap). The layout has to be built again from the ECO's setup pass, where the
fill is first drawn, to take it.

Timing at sign-off (ns; worst over all path groups, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - ``func``
     - slow
     - +0.336
     - +0.147
     - +1.505
     - +0.802
   * - ``func``
     - typical
     - +2.903
     - +0.087
     - +3.957
     - +0.463
   * - ``func``
     - fast
     - +4.169
     - +0.052
     - +5.319
     - +0.282
   * - ``shift``
     - slow
     - +0.354
     - +0.147
     - +5.170
     - +1.547
   * - ``shift``
     - typical
     - +2.903
     - +0.087
     - +6.258
     - +0.893
   * - ``shift``
     - fast
     - +4.169
     - +0.052
     - +6.896
     - +0.527

``mbist`` reads as ``func``. The worst register setup is lane 1's tracker
``candidate_corr_b[16]`` (+0.336 ns slow); the worst output setup is
``tdo`` (+0.354 ns slow, with its new drive buffer); the worst hold is lane
1's correlator RAM ``A_DIN[5]`` (+0.052 ns fast).

The final layout holds 101,553 standard cells besides fill and 429
antenna diodes (release 1.0: 102,358), from sign-off's placement survey.

Metal fill. ``make fill-timing`` extracts the final database three times
and times every mode at sign-off's corners:

.. code-block:: text

   net capacitance with the whole fill against none: 92367 of 101066 nets rose, 438 fell, 8261 held within 0.1%; total 840.9 -> 885.6 pF (+5.3%)
     largest rise: net40093 0.1827 -> 0.2244 pF
     largest net that held: u_core\.u_lane\[1\]\.filter_wdata\[24\] 0.1545 -> 0.1547 pF
   mode   corner    setup                       hold
                  no fill sign-off    whole  no fill sign-off    whole
   func   slow      0.392    0.336    0.283    0.145    0.147    0.155
   func   fast      4.173    4.169    4.157    0.052    0.052    0.055
   shift  slow      0.392    0.354    0.324    0.145    0.147    0.155
   shift  fast      4.184    4.169    4.157    0.052    0.052    0.055
   mbist  slow      0.392    0.336    0.283    0.145    0.147    0.155
   mbist  fast      4.173    4.169    4.157    0.052    0.052    0.055
   fill_timing: every mode meets setup and hold at both corners with the whole fill

The sign-off column equals the command's figures. The Metal1 and Metal2
fill, which the database cannot hold and the command's extraction does not
see, takes a further 53 ps of ``func`` setup (+0.283 ns with the whole
fill), and the whole fill 109 ps against none.

Clocks
------

``make clock-report-final`` on sign-off's slow and fast SPEF:

.. code-block:: text

   clock      corner  sinks     min    mean     max    skew  latest sink
   clk        fast    12772   1.384   1.495   1.699   0.315  u_core.u_lane[1].u_filter_ram.rdata[16]$_DFF_PN0_/CLK
   clk        slow    12772   3.194   3.456   3.741   0.547  u_core.u_lane[1].u_filter_ram.rdata[16]$_DFF_PN0_/CLK
   ddc_clk    fast      364   1.259   1.301   1.345   0.086  u_core.u_capture_a.u_fifo.entry[118]$_DFFE_PN0P_/CLK
   ddc_clk    slow      364   2.995   3.126   3.182   0.187  u_core.u_capture_b.u_fifo.entry[28]$_DFFE_PN0P_/CLK
   tck        fast       86   0.493   0.516   0.623   0.130  u_core.u_tap.tdo$_DFF_NN0_/CLK
   tck        slow       86   1.184   1.213   1.496   0.312  u_core.u_tap.tdo$_DFF_NN0_/CLK
   clock nets over an SRAM: 1 of 3478
     core_tck: a load beyond u_core.u_loop_ram.u_macro
   clk skew at the slow corner 0.547 ns against 0.500 ns: FAIL

The fast corner of ``clk`` went from 0.632 ns (r15) to 0.315 ns, and tree
nets with a load past an SRAM from 68 to 1. Two misses remain, and the
report fails:

- ``clk`` skew at the slow corner is 0.547 ns. Above the least latency plus
  0.5 ns lie 22 registers, lane 1's filter RAM read-data flops (3.69 to
  3.74 ns); under the greatest less 0.5 ns lie 12. The hold pass's touch-up
  had read ``clk`` at 3.068 to 3.606 ns (marks 3.153 and 3.603 ns) before
  the fill was drawn, and the fill and the later passes moved these flops
  later. A touch-up in the close pass, after the fill, is the fix to try.
  r17's first layout read the same figures, so neither close-pass step
  caused it.
- ``core_tck``, the net from the ``tck`` pad to its tree's root, passes
  over the loop RAM; the tree step leaves pad nets to the router.

The sign-off's own clocks check passes: every register on a port path lies
within 0.75 ns of its clock's mean in every mode.

Power and grid
--------------

r18's power and IR checks had not ended when this record was written. On
r17's first sign-off, whose layout differs from r18's only by the close
pass's cells, the peak window read 148.5 mW, the static drop 4.87 mV on VDD
(0.41%) and 5.02 mV on VSS (0.42%), ``scripts/em_check.py`` 66.9% of the
70% share at worst (a Metal1 VDD rail), and ``scripts/pad_currents.py``
44.2 mA at most a pad at 1.25 times the current (``u_pad_vdd_e0``); the
plan's section Power grid gives the tables.

Hand-off views
--------------

``make views`` wrote the views from this layout (341 s), and ``make
views-check`` compared each model with the flat timing per corner and port
group: all 36 rows within 1 ps after the driver and table shares, PASS at
every corner.

Not done
--------

This is not the release run: the layout was made by the flow of several
commits, resumed by hand at the close pass (run record r17), and the GDS
fix came after the full sign-off run, so DRC and LVS were run again alone
on the new GDS. The release run, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout, builds it all in one run.
