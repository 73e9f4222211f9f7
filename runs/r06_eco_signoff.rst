r06: ECO on the routed database and the first full sign-off run
===============================================================

The routed database of r05 taken through the ECO of commit 8948792
(``flow/eco.tcl``: a func session for design rules, clock fanout, setup and
hold on extracted parasitics, a shift session for capture hold, then every
signal net routed again), finished and streamed to GDS with seal ring and
fill. The shift session ran with tck at 40 ns, before commit 315546e. Sign-off
was run on it in two parts, with the configuration and SDC of commit 315546e:
timing, then every other check but gate simulation.

.. code-block:: text

   timing eco func, start slow: setup wns -9.843 tns -78.50, hold wns -1.426 tns -20.42 ns
   timing eco func, repaired slow: setup wns -9.820 tns -100.61, hold wns 0.060 tns 0.00 ns
   timing eco shift, start fast: setup wns -2.012 tns -2.01, hold wns -1.216 tns -147.71 ns
   timing eco shift, routed fast: setup wns -1.998 tns -2.00, hold wns -0.298 tns -22.98 ns

Sign-off by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Result
   * - Function: lock, design, bench, coverage
     - pass (coverage 99.0% of lines, 96.5% of branches)
   * - Function: mutants
     - 25 of 30 over all modules (26 needed), 19 of 20 in control
   * - Logic: size, equiv, rtl, structure, crossings
     - pass
   * - Layout: placement, macros, grid, antenna, power, ir
     - pass; static drop 0.43% on VDD (5.16 mV), 0.46% on VSS (5.58 mV)
   * - Layout: routing
     - 16,668 Metal2, 1,659 Metal3 and 448 Metal4 minimum-area markers and
       16 Metal2 spacing markers, because the ECO wrote its database after
       extraction, which drops the router's patches; the 44 signal ports on
       TopMetal2 bond pads
   * - Decks: lvs
     - pass
   * - Decks: drc
     - still running when r07 was started; not recorded
   * - Timing: parasitics, corners, sdc, constrained, exceptions
     - pass
   * - Timing: slack
     - func slow -9.74 ns (branch B pins, locked load) and -0.67 ns in
       ``clk`` (lane 1's ``pattern_short`` into lane 0); func fast hold
       -0.023 ns; shift hold -0.29 ns fast from ``scan_en``; tdo -0.023 ns
   * - Timing: clocks
     - 19 clock pins over 150 ps at typical; three lane registers 0.77 ns
       from the shift mean
   * - Timing: electrical
     - 18 SRAM input pins over the macro's slew limit; the branch B pins'
       10 pF
   * - Gate simulation
     - not run: a gate-level run of the bench takes about 12 minutes (r04's
       partial run), and the check needs 72 of them

The extra EM and TopMetal2 checks on this layout, from the sign-off current
files and the GDS:

.. code-block:: text

   Metal1         0.5733      0.700 mA/um     81.9%  VDD  0.44 um    (1063.77, 1277.64)
   TopMetal1      1.1176     10.500 mA/um     10.6%  VDD  10.00 um   (2460.02, 1236.13)
   TopMetal2      1.1633     11.200 mA/um     10.4%  VSS  10.00 um   (1200.74, 2447.60)
   em_check: PASS, 1205768 segments
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
