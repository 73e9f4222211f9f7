r07: second ECO and the sign-off run of the current layout
==========================================================

The routed database of r05 (commit b136cc4) taken through the ECO of commit
4cd6869, then finished and streamed to GDS with seal ring and fill. Against
r06 the ECO adds delay cells after the ``scan_en`` and ``rst_n`` pads, one
drive strength on the 533 drivers of SRAM inputs and on the tdo flop,
antenna repair ahead of detailed routing, hold margins of 0.1 ns, and it
writes the database before extraction. Its func session ran before the last
two of these were committed; the shift session and the routing ran with
commit 4cd6869. Sign-off used the configuration and SDC of commit 315546e,
in every mode and at every corner, with every check but gate simulation.
This is the layout in ``runs/r07_routed.png`` and ``doc/pinout.rst``.

.. image:: r07_routed.png
   :width: 320

.. code-block:: text

   eco: 533 drivers upsized
   timing eco func, repaired slow: setup wns -9.820 tns -102.03, hold wns 0.114 tns 0.00 ns
   timing eco shift, repaired fast: setup wns 3.988 tns 0.00, hold wns 0.100 tns 0.00 ns
   timing eco shift, routed fast: setup wns 3.990 tns 0.00, hold wns -0.373 tns -42.97 ns

Slack from the sign-off timing files (ns), setup and hold with the sum of
the misses:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - func, slow
     - -9.680 / -331.61
     - 0.054 / 0
   * - func, typical
     - -2.505 / -19.64
     - 0.042 / 0
   * - func, fast
     - 1.274 / 0
     - 0.010 / 0
   * - shift, slow
     - -3.749 / -29.47
     - -0.304 / -6.12
   * - shift, typical
     - 3.234 / 0
     - -0.341 / -13.89
   * - shift, fast
     - 5.387 / 0
     - -0.364 / -45.80
   * - mbist
     - as func
     - as func

What the failing items are, by class:

- Setup in ``clk``, -1.05 ns on 1,125 endpoints: every path starts at lane 1's
  ``pattern_short[0]``, a lane register that synthesis shares with lane 0.
  The ECO's hold repair put a 1 ns delay cell on its fan-out (fast-corner
  hold from the same register was -0.05 ns in r04), which took it from
  -0.67 ns in r06 to -1.05 ns. Both close only with one copy a lane.
- Branch B data pins: -9.68 ns slow setup, 16 ns slew and 10.3 pF, from the
  locked 10 pF load on inouts (pending as a misstated limit).
- Shift hold, -0.36 ns fast from ``scan_en``; the delay cells after the pad
  were placed before routing, and the full reroute of every net, the clock
  nets included, moved the clock arrivals they were sized against.
- tdo output, -0.072 ns slow; shift removal from ``rst_n``, -0.113 ns fast.
- Electrical: six SRAM input pins over the macro's 0.595 ns slew (0.84 ns at
  worst), ten SRAM data outputs over their capacitance.
- Clocks: 17 clock pins up to 550 ps at typical, on a register-tree leaf that
  spans 720 um to the slot RAM's read-data flops; three lane registers
  0.78 ns from the shift mean (0.75 allowed).
- Routing: the 44 signal ports are TopMetal2 bond pads (pending as a
  misstated limit). The router's checker has no marker.

Passed: lock, design, bench, coverage, size, equiv, structure, crossings,
placement, macros, grid, antenna, power, corners, parasitics, sdc,
constrained, exceptions, ir (static drop 0.44% on VDD, 5.22 mV, and 0.46%
on VSS, 5.53 mV). Mutants: 25 of 30 over all modules, as in r06. The own
checks on this layout: four-state simulation of its synthesised netlist
passes, and the current-density check passes:

.. code-block:: text

   Metal1         0.5929      0.700 mA/um     84.7%  VDD  0.44 um    (1063.77, 1277.64)
   TopMetal1      1.1185     10.500 mA/um     10.7%  VDD  10.00 um   (2460.02, 1236.13)
   TopMetal2      1.1639     11.200 mA/um     10.4%  VSS  10.00 um   (1200.74, 2447.60)
   em_check: PASS, 1208182 segments
