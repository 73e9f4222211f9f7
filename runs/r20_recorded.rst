r20: the snapped fill, the close pass with its clock touch-up, and the recorded sign-off
=========================================================================================

Run r20 takes r17's database after the ECO's hold pass and draws the fill
with the Metal3 to Metal5 rectangles snapped to 10 nm (commit 291851a), then
runs the setup pass, the close pass of commit b01de49, the fill again, the
final stage, the GDS, and ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=8`` in a checkout of b01de49. ``runs/signoff.csv`` is the file
that this run wrote. ``make views``, ``make views-check`` and ``make
pad-currents`` were run on its layout afterwards. Every step shared the
machine with other jobs.

Close pass
----------

Two steps were added ahead of the hold rounds. The first is a touch-up of
``clk``'s tree on the filled extraction. In r18 the hold pass's touch-up had
read ``clk`` before the fill was drawn, and sign-off then read 0.547 ns of
skew at the slow corner. The second gives a clock pad whose net reaches the
tree's first buffers only over an SRAM a buf_16 beside the macro's corner.
This applied to the ``tck`` pad under the loop RAM.

.. code-block:: text

   timing eco close, start slow: setup wns 0.471 tns 0.00, hold wns 0.124 tns 0.00 ns
   timing eco close, start fast: setup wns 4.235 tns 0.00, hold wns 0.013 tns 0.00 ns
   clock touch-up clk: 12772 registers, 3.213 to 3.762 ns, marks 3.334 and 3.754 ns; 0 stages removed, 31 added for 25 early registers in 24 groups
   pad detour: core_tck from u_pad_tck past u_core.u_loop_ram.u_macro through a sg13g2_buf_16 at 990.88 446.02, driving 2 loads
   eco close, mcrx_chip.func.sdc: 0 hold or removal endpoints within 0.05 ns
   eco: 5 delay cells over 0.27 pF at the slow corner given a buf_4
   timing eco close, repaired slow: setup wns 0.422 tns 0.00, hold wns 0.145 tns 0.00 ns
   timing eco close, repaired fast: setup wns 4.244 tns 0.00, hold wns 0.050 tns 0.00 ns
   eco: 280 of 101141 nets to route again

The pass routed the 280 nets in one attempt. The fill was then drawn again
with 269,958, 335,654 and 431,514 rectangles on Metal3 to Metal5, and no
rectangle was refused by the snapping.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mcrx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC ran all 863 rules of the kit's decks, the extra ones and the density
included, and found no marker. The r18 markers on the fill (93 M3.a, 75 M3.b,
43 M4.a, 21 M4.b and others) are gone, and ``gds/wires`` passes with the
fill on its drawing layer. Every own check passed, and ``make signoff``
exited 0. The mutants check of this checkout's bench (commit b01de49, before
the SRAM models) caught 26 of 30 and 20 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Check
     - r18
     - r20
   * - DRC, drawing rules on the fill
     - 290 markers (r17), the same cause in r18
     - clean, 863 rules
   * - ``clk`` skew, slow / fast, sign-off's SPEF
     - 0.547 / 0.315 ns (report fails)
     - 0.428 / 0.285 ns (report passes)
   * - ``ddc_clk`` skew, slow / fast
     - 0.187 / 0.086 ns
     - 0.186 / 0.087 ns
   * - ``tck`` skew, slow / fast
     - 0.312 / 0.130 ns
     - 0.326 / 0.132 ns
   * - clock tree nets past an SRAM
     - 1 (``core_tck``)
     - 0 of 3,510
   * - setup WNS, ``func`` slow
     - +0.336 ns
     - +0.338 ns
   * - hold WNS, fast, every mode
     - +0.052 ns
     - +0.039 ns
   * - power at the peak window, typical
     - 148.5 mW (r17)
     - 148.6 mW
   * - verdict
     - none (the run did not end)
     - SIGNOFF PASS

Timing at sign-off (ns, worst over all path groups, TNS 0 everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - ``func``, ``mbist``
     - slow
     - +0.338
     - +0.126
     - +1.485
     - +0.803
   * - ``func``, ``mbist``
     - typical
     - +2.872
     - +0.074
     - +3.946
     - +0.463
   * - ``func``, ``mbist``
     - fast
     - +4.138
     - +0.039
     - +5.312
     - +0.282
   * - ``shift``
     - slow
     - +0.338
     - +0.126
     - +5.168
     - +1.562
   * - ``shift``
     - typical
     - +2.872
     - +0.074
     - +6.257
     - +0.902
   * - ``shift``
     - fast
     - +4.138
     - +0.039
     - +6.895
     - +0.532

The fast-corner hold fell from +0.052 to +0.039 ns. The close pass repairs
to 0.05 ns on the placement estimate for the nets it changes, and the route
of those nets took the rest. The bound of the plan (at least +0.03 ns in
every mode at every corner, with the fill) holds.

Clock report (``make clock-report-final``, sign-off's slow and fast SPEF):

.. code-block:: text

   clk        slow    12772   3.318   3.460   3.746   0.428  u_core.u_lane[1].u_filter_ram.rdata[16]$_DFF_PN0_/CLK
   clk        fast    ...                             0.285
   clock nets over an SRAM: 0 of 3510
   clk skew at the slow corner 0.428 ns against 0.500 ns: pass

The touch-up raised the 25 earliest registers. The latest ones, lane 1's
filter RAM read-data flops, have no balancing stage above them, so they
stayed where they were. The ``tck`` detour added 0.010 ns to ``tck``'s mean
latency at the slow corner (1.213 to 1.223 ns).

Fill in timing (``make fill-timing``, own check)
-------------------------------------------------

.. code-block:: text

   mode   corner    setup                       hold
                  no fill sign-off    whole  no fill sign-off    whole
   func   slow      0.384    0.338    0.298    0.118    0.126    0.138
   func   fast      4.158    4.138    4.124    0.038    0.039    0.044
   shift  slow      0.384    0.338    0.305    0.118    0.126    0.138
   net capacitance with the whole fill against none: 93365 of 101093 nets rose, 414 fell, 7314 held within 0.1%; total 840.8 -> 888.9 pF (+5.7%)
     largest rise: net40093 0.1827 -> 0.2248 pF
     largest net that held: u_core\.u_lane\[1\]\.filter_wdata\[24\] 0.1545 -> 0.1547 pF

Power grid at the peak window
-----------------------------

Power is 148.6 mW at the typical corner (clock 67.4 mW, pads 10.9 mW,
macros 9.3 mW). Static drop is 0.41% on VDD (4.88 mV) and 0.42% on VSS
(5.02 mV), against 1.6%. ``make em-check`` reads at most 66.9% of the 70%
share (a Metal1 VDD rail at 2435.2, 1277.6 um), with every other layer and
via at 16.3% or less. ``make pad-currents`` gives 114.73 mA a net, each
net's pads within 1% of its sink current, and at most 44.25 mA a pad at
1.25 times (``u_pad_vdd_e0``). ``make views`` wrote the hand-off views from
this layout in 317 s, and ``make views-check`` passed with all 36 port-group
rows within 1 ps at every corner.

With the bench and SRAM models of commit 3d65354, ``signoff run --only
lock,design,bench,gatesim,mutants`` on this layout passed: bench 16 of 16
(52 s of runs), gate simulation 22 of 22, mutants 28 of 30 and 20 of 20 in
control logic, survivors 1 and 4.

Not run or not judged here
--------------------------

The release bars were not applied, since a ``--record`` run does not apply
them. Gate simulation and mutants ran with the kit's SRAM models. The SRAM
models with the wrappers' pin rules (commit 4b1cbf0) came later and are not
in this run.

.. image:: r20_routed.png
