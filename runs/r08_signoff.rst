r08: one register copy a lane, the third ECO and its sign-off run
=================================================================

A full run from synthesis to GDS. Synthesis keeps each lane's register copy
(commit 445b31d, which also spaces the stacked SRAMs and adds the clock-pin
slew repair after the tree), the ECO is that of commit db20e5c, the pin left
by the trimmed strap was removed from the routed database by the proc of
commit f9b9866 before the final stage, and the GDS fill is that of commit
4f7b563. The ECO's shift session was started once more after it had stopped
on a hold miss that repair_timing left (RSZ-0064), with the delay-cell loop
added. Sign-off used the configuration and SDC of commit f9b9866 in every
mode and at every corner, in two runs: every check but DRC with
``--record``, and DRC on its own. This is the layout in
``runs/r08_routed.png`` and ``doc/pinout.rst``.

.. image:: r08_routed.png
   :width: 320

.. code-block:: text

   timing global route slow: setup wns -9.601 tns -76.73, hold wns -0.044 tns -0.04 ns
   strap trim: VDD TopMetal2 (362.78 2431.46) (2470.78 2441.46)
   clock inverter: _291514__38403 now on clknet_0_core_tck
   port registers: 18 of 13227 padded
   hold delay round 1: 5 endpoints
   timing eco shift, routed fast: setup wns 4.109 tns 0.00, hold wns -0.146 tns -1.81 ns

With the lanes' copies kept apart, every ``clk`` path closed at global route;
only the branch B pins under the locked load missed (TNS -76.73 is their 8
endpoints). The die grew to 2,807 um and the core to 2,076 x 2,075 um with
lane 0's 234 register flops, 99,844 standard cells, 64.0% of the core in
cells and SRAMs.

Slack from the sign-off timing files (ns), setup and hold with the sum of
the misses, against r07:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
     - r07 setup, hold
   * - func, slow
     - -9.682 / -80.52
     - -0.073 / -0.07
     - -9.680 / -331.61, 0.054
   * - func, typical
     - -2.504 / -19.87
     - -0.055 / -0.05
     - -2.505 / -19.64, 0.042
   * - func, fast
     - 1.281 / 0
     - -0.084 / -0.54
     - 1.274, 0.010
   * - shift, slow
     - -3.668 / -29.13
     - -0.073 / -0.07
     - -3.749 / -29.47, -0.304
   * - shift, typical
     - 3.266 / 0
     - -0.055 / -0.05
     - 3.234, -0.341
   * - shift, fast
     - 5.555 / 0
     - -0.084 / -0.54
     - 5.387, -0.364
   * - mbist
     - as func
     - as func
     - as func

Closed against r07: the 1,125 ``clk`` endpoints at -1.05 ns from the shared
lane register, tdo's output budget, shift hold from ``scan_en`` (-0.36 ns),
shift removal from ``rst_n``, four of the six SRAM input slews, 16 of the 17
clock pins over 150 ps, and the NWell spacing between the stacked SRAMs.

What still fails, and why:

- Branch B data pins under the locked 10 pF load, as in r07 (pending as a
  misstated limit): -9.68 ns slow setup, 10.3 pF on each pin and pad.
- Clock skew grew: ``clk`` 2.03 ns slow (1.44 in r07). The latest sinks
  are in lane 0's gated branch, whose tree runs 14 buffers deep from the
  clock gate at the lane strip down across the correlator-history and
  slot-buffer stack to tracker registers placed in the south band
  (``u_tracker.record_b[8]`` at 4.90 ns against a mean of 3.42). The 40
  clock-slew buffers of the tree stage are not on that path. About half
  of lane 0's tracker registers lie south of the stack, in r07 as well
  (1,172 of 2,319; r08 1,256); why the placer splits the tracker was not
  read. The same branch holds the setup misses of up to -0.26 ns on 38
  tracker endpoints (``best_pattern`` and ``symbol_dpmr`` to
  ``candidate_value``), hold misses of up to -0.084 ns on 17 tracker
  endpoints at the fast corner, and 115 registers on shift port paths more
  than 0.75 ns from the ``clk`` mean (three in r07).
- ``rst_n`` reaches a reset multiplexer 0.34 ns after its 8 ns budget in
  func (and its recovery 0.18 ns late), on two endpoints: the ECO put three
  delay cells after the pad for shift removal, and the shift session's hold
  repair, working to the 0.5 ns margin on ``rst_n``, added three more. One
  stage of each would have served.
- ``clock_high`` to ``u_output.rest[2]`` (scan data): hold -0.073 ns slow.
  The net is held for the forwarded clock, so neither repair_timing nor the
  delay-cell loop could buffer it (RSZ-3017).
- Two slot RAM data pins at 0.658 and 0.614 ns against the macro's 0.595 ns;
  ten nets besides the branch B pins over their capacitance.
- One register clock pin at 160 ps against 150 ps at typical.
- The 44 signal ports are TopMetal2 bond pads (pending as a misstated limit).

Passed: lock, design, bench, coverage, size, equiv, rtl, structure,
crossings, placement, macros, grid, antenna, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions, goals, and gate simulation (18
items, the nine bench runs on the synthesised and the final netlist from
four starts each, 3,952 s). Static drop is 0.41% on VDD (4.98 mV) and 0.44%
on VSS (5.24 mV). Mutants: 25 of 30, as in r07. The own checks on this
layout: the scan shift of all eight chains (13,140 flops), the four-state
simulation of its synthesised netlist, TopMetal2 spacing on its GDS, and
current density:

.. code-block:: text

   Metal1         0.3869      0.700 mA/um     55.3%  VDD  0.44 um    (2440.38, 1292.76)
   TopMetal1      1.1729     10.500 mA/um     11.2%  VDD  10.00 um   (2465.78, 1236.13)
   TopMetal2      1.1763     11.200 mA/um     10.5%  VSS  10.00 um   (1200.78, 2451.38)
   em_check: PASS, 1218834 segments

The own placement check fails on this run's placed database (one TopMetal2
pair 4.92 um apart): its grid was built before the strap trim was added to the
floorplan stage, and the trim ran in the ECO instead. On a clean checkout
the trim runs after the grid, and CI's placement check passes.

DRC ran as its own sign-off run on the same GDS. The density table, with
the fill of commit 4f7b563:

.. code-block:: text

   Activ      Density % = 36.55%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 16.11%  [Min = 15.00%]
   Metal2     Density % = 39.04%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 48.19%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 50.57%  [Min = 35.00%,  Max = 60.00%]

Every deck finished with no counted marker (5,961 s; the back-end deck's
825 Pad.fR markers lie inside the kit's pad cells, which sign-off does not
count). The check's only failing items were the pending rows of r06, which
are removed.
