r12: the flow of commit 5caad55 from an empty build folder, and its sign-off
=============================================================================

Run r12 builds the layout with ``make gds`` in a fresh clone of commit
5caad55 with an empty build folder, at NUM_CORES = 8, and then runs
``signoff run signoff/mcrx_chip.toml -j 12 --record`` and the own checks of
``make signoff`` on it (the two steps of ``make signoff``, run as separate commands so
that the sign-off could record its figures and run beside the own checks). It
repeats r11, whose sign-off was lost, and is the first sign-off of the ECO
with the incremental route.

The build took 2 h 23 min, synthesis to the filled GDS. Every figure that
the flow reports matched the earlier runs to the last digit: the tree step as
in r09 (``timing cts, after repair slow: setup wns 0.073 tns 0.00, hold wns
0.024``), the global route as in r09 (``setup wns -0.215``), and the ECO's
three passes as in r11 (func pass repaired to -0.120 ns; 16,628 nets torn by
the shift pass, routed at the first attempt; hold pass 64, 2 and 0 endpoints,
1,054 nets routed at the first attempt). The flow repeats exactly at a fixed
thread count, so r09's stages up to the route and r11's ECO stand as built
from a clean checkout of this flow.

Sign-off
--------

The whole ``signoff run`` with ``--record``, against the pending list of r09
(so rows that no longer fail read FAIL with "remove the row"):

.. code-block:: text

   PASS  design, placement, bench, size, structure, antenna, grid, crossings, equiv, parasitics, corners,
         macros, coverage, exceptions, constrained, sdc, power, routing, ir, rtl, mutants, gatesim, lvs
   FAIL  electrical   28 of 30 items passed
           fail pending/slew/*/*, pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row: remove the row
   FAIL  slack        61 of 66 items passed
           fail pending/recovery/*/slow_1p08V_125C, pending/setup/shift/slow_1p08V_125C, pending/hold/shift/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.34827 ns (at least 0), u_core.u_lane[0].u_datapath.u_registers.pattern_short[0]$_DFFE_PN0P_/Q
                to u_core.u_lane[0].u_datapath.u_tracker.candidate_pattern[6]$_DFFE_PN0P_/D; 104 of 27845 endpoints miss, by 11.09 ns in all
           fail setup/mbist/slow_1p08V_125C: as func
   OPEN  clocks       26 of 30 items passed
           fail slew/*/typ_1p20V_25C: 199.85 ps (at most 150), u_core.u_lane[1].u_datapath.u_filter.issue_ring[3]$_DFFE_PN0P_/CLK; 6 of 13232 pins over
           fail port_skew/shift/slow_1p08V_125C/clk: 0.7731 ns (at most 0.75), u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK at 5.133, mean 4.36
   OPEN  drc          3 of 4 items passed, 10728 s
           fail rule/M2Fil.a1: 1 of 'Min. Metal2:filler width = 1.00' at (737.81, 576.31) in mcrx_chip [open: ...]
           note: not counted: 825 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=153.11 period_ns=8.6806 setup_slack_ns=-0.34827 hold_slack_ns=0.041608 ...
   SIGNOFF FAIL mcrx_chip (not signed off): 24 passed; failed: slack, electrical; open: drc, clocks;
         not applicable: lock, frozen, rebuilt, levels, faults, record

The M2Fil.a1 marker is a Metal2 fill piece drawn by ``flow/metal_fill.py``
whose two inner corners lie 0.9998 um apart on the diagonal (edge pair
(738.08, 575.89) to (737.53, 576.725)), against the rule's 1.00 um; the
fill's own width check on each tile's pieces did not drop it. Every other
rule of every deck, density included, passes. ``runs/signoff.csv`` holds
this run's figures.

The mutants: 26 of 30 caught, the same four survivors as before (lane 1's
correlator state, a slot-port write mask bit, the loop RAM model's write
gate, lane 0's filter RAM enable). The 104 failing setup endpoints are all
lane 0 tracker registers (candidate_power_b 23, dmr_offset 22,
candidate_power_a 17, candidate_value 15, candidate_frame 10,
candidate_corr_a 8, candidate_pattern 5, candidate_corr_b 4), every one from
``u_registers.pattern_short``.

Slack from the sign-off timing, worst per check (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (endpoints)
     - Hold
     - Recovery
     - Removal
   * - func, slow
     - -0.348 / -11.09 (104)
     - 0.120
     - 1.115
     - 0.848
   * - func, typical
     - 3.013
     - 0.073
     - 3.813
     - 0.456
   * - func, fast
     - 4.910
     - 0.046
     - 5.325
     - 0.246
   * - shift, slow
     - 2.166
     - 0.120
     - 4.702
     - 0.966
   * - shift, typical
     - 4.434
     - 0.073
     - 6.105
     - 0.419
   * - shift, fast
     - 5.529
     - 0.042
     - 6.799
     - 0.086
   * - mbist
     - as func
     - as func
     - as func
     - as func

Power grid, read by the own checks from the sign-off's files:

.. code-block:: text

   VDD: Worstcase IR drop: 4.92e-03 V, Percentage drop  : 0.41 %
   VSS: Worstcase IR drop: 5.37e-03 V
   em_check: 1.25 times the solved current against 70% of the LEF's DC limits
     Metal1         0.5014      0.700 mA/um     71.6%  VSS  0.44 um    (472.22, 858.06)
     TopVia1        0.1626      0.980 mA/cut    16.6%  VSS  4 cuts     (1059.28, 370.66)
   em_check: PASS, 1250941 segments
   pad_currents: PASS, each net's pads carry its sink current within 1% (118.768 mA of sinks a net)

.. list-table:: r12 against r09 (sign-off, slow corner unless named)
   :header-rows: 1

   * - Figure
     - r12
     - r09
   * - func setup WNS / TNS / endpoints
     - -0.348 / -11.09 / 104
     - -1.597 / -33.15 / 114
   * - recovery
     - +1.115
     - -1.711
   * - shift setup
     - +2.166
     - -0.786
   * - hold, worst
     - +0.042 (shift, fast)
     - -0.170 (shift, fast)
   * - electrical items over
     - none
     - one SRAM pin's slew, three nets over 300 fF
   * - clock pins over 150 ps, typical
     - 6 (199.85 ps)
     - 12 (404.5 ps)
   * - ``clk`` / ``ddc_clk`` skew, slow (own report)
     - 0.824 / 0.475
     - 1.124 / 0.348
   * - static drop VDD / VSS
     - 0.41% / 0.45%
     - 0.41% / 0.44%
   * - worst current density, share of 70%
     - 71.6% (Metal1)
     - 67.7% (Metal1)
   * - standard cells besides fill, decap, antenna diodes, pads, SRAMs
     - 102,117
     - 101,480 (counted as placed cells)

Own checks
----------

.. code-block:: text

   check_placed: 0 misses
   scan_shift: PASS, 8 chains, 13140 flops
   clk        slow    12772   3.946   4.242   4.770   0.824  u_core.u_lane[0].u_corr_ram.rdata[0]$_DFF_PN0_/CLK
   clk        fast    12772   1.786   2.005   2.581   0.795  u_core.u_lane[0].u_corr_ram.rdata[0]$_DFF_PN0_/CLK
   ddc_clk    slow      364   1.981   2.172   2.457   0.475  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   ddc_clk    fast      364   0.903   1.023   1.187   0.284  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   clk skew at the slow corner 0.824 ns against 0.500 ns: FAIL
   FOURSTATE PASS
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit

The pinout regenerated unchanged but for its commit line.

Why ``clk`` skew stays at 0.82 ns
---------------------------------

Read on the shift pass's routed database (``5_4_eco_routed.odb``, extracted
as the hold pass extracts it), the register latencies spread from 3.960 to
4.809 ns at the slow corner, with 99.9% of them under 4.552 ns and only one
register above 4.6 ns. Its clock path:

.. code-block:: text

     8    0.494    0.072    0.183   12.221 ^ clkbuf_6_7_0_core_clk_regs/X (sg13g2_buf_16)
                   0.920    0.436   12.657 ^ clock_eco41018/A (sg13g2_buf_2)
     1    0.007    0.076    0.324   12.981 ^ clock_eco41018/X (sg13g2_buf_2)
                   0.076    0.000   12.981 ^ clock_eco41019/A (sg13g2_buf_2)
     1    0.012    0.055    0.136   13.117 ^ clock_eco41019/X (sg13g2_buf_2)
                   0.055    0.000   13.117 ^ clock_branch40735/A (sg13g2_buf_8)
     1    0.009    0.030    0.104   13.221 ^ clock_branch40735/X (sg13g2_buf_8)
                   0.030    0.001   13.222 ^ u_core.u_lane[0].u_corr_ram.rdata[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)

``rdata[0]`` hung on the branch net of ``clkbuf_6_7_0_core_clk_regs``, which
the tree step placed at (708, 854) um, south of lane 0's SRAM stack, while
all eight of its loads stand north of it at y = 1,281 to 1,300 um, from
x = 368 to 850 um (0.357 pF and 2.35 kOhm of wire once extracted). The
ECO's func pass gave ``rdata[0]`` a branch buffer of its own for its slew,
and then, reading that changed branch net on the placement estimate, found
it early and put two balancing stages ahead of the buffer. On the extracted
route the first of them sees 0.92 ns of slew at the far end of the net, and
``rdata[0]`` is 0.26 ns later than any other register.
