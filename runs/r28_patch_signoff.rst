r28: the patch stage on the close pass's routed database, and the recorded sign-off
===================================================================================

Run r28 is ``make gds`` and then ``make signoff SIGNOFF_FLAGS=--record
NUM_CORES=11`` in a checkout of commit 9910038 over run r27's build
folder, whose stages from synthesis through the ECO's close pass were laid
out from an empty build folder at the fixed 8 threads (run record r27). The
stamps of synthesis to the ECO matched their inputs, so the flow restarted
at the patch stage on the close pass's routed database
(``5_4_eco_closed.odb``), then drew the metal fill, and ran the final stage
and the GDS (09:58 to 10:47 UTC). The sign-off command and the own checks
followed, from 10:47 UTC, on commit 3d69365, which differs from 9910038
only in the pending list. ``runs/signoff.csv`` is the file that this run
wrote.

.. figure:: r28_routed.png

   Routed layout of run r28: pads grey, SRAMs blue, logic orange, keep-out
   hatched.

Patch stage
-----------

The stage (``flow/eco_patch.tcl``) read the close pass's routed database
at sign-off's corners on its own extraction, removed the buffer that the
placement's repair had put on ``tdo``'s path, and upsized the cells on the
paths of every endpoint within 0.25 ns of setup at the slow corner:

.. code-block:: text

   5_4_eco_patch_before: patch tdo slow: output setup slack -0.0540 ns
   5_4_eco_patch_before: patch func slow: setup wns -0.112 tns -0.364, hold wns 0.132 ns
   5_4_eco_patch_before: patch func fast: setup wns 3.856 tns 0.000, hold wns 0.053 ns
   eco patch: removed place35192; the flop drives tdo_drive45368
   eco patch: 27 endpoints within 0.25 ns at the slow corner, 72 of 115 cells on their paths upsized
   timing eco patch, upsized slow: setup wns 0.054 tns 0.00, hold wns 0.132 tns 0.00 ns
   eco patch: hold round 1: 0 endpoints within 0.05 ns
   eco patch: 0 shift hold or removal endpoints within 0.05 ns
   eco patch: 135 nets to route again
   eco patch: route attempt 1 routed
   5_4_eco_patch_after: patch tdo slow: output setup slack 0.0907 ns
   5_4_eco_patch_after: patch func slow: setup wns 0.091 tns 0.000, hold wns 0.132 ns
   5_4_eco_patch_after: patch func fast: setup wns 3.902 tns 0.000, hold wns 0.054 ns

After the upsizing, only ``tdo`` lay within the margin; the resizer's pass
then removed one buffer and left the worst slack at 0.054 ns. The 72 resized cells moved 12.8 um at
most in legalisation, with the 107,964 others held in place. The detailed
route of the 135 nets ended with no violation and no antenna violation
(9 min 43 s at 8 threads), at 5,841,935 um of wire. The stage took 29
minutes, and the metal fill 11.

Before the whole sign-off, the sign-off's slack check alone on the filled
routed database (``5_route.odb``, ``--only parasitics,corners,slack`` with
a copy of the project's configuration whose ``files.odb`` names it, kept
outside the repository) passed every slack item in every mode and corner:
register setup +0.209 ns at the slow corner (lane 0's tracker,
``correlation_a[25]`` to ``summed[25]``), ``tdo`` +0.049 ns, hold
+0.049 ns. It failed only on the pending rows of the two register setup
items, under which nothing failed; commit 3d69365 takes them out with the
three record rows.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mcrx_chip (not signed off): 27 passed; failed: gatesim; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The command took 4 h 13 min (10:47 to 15:00 UTC, ``-j 11``) with the own
checks beside it. Its checks' times (s, from the start of the run) show the
long ones: LVS 5,386,
routing 6,751, power 10,580, IR 10,940, the RTL proof 10,976, mutants
12,012, DRC 13,084 (every rule of the kit's decks with the density rules)
and the gate simulation 15,165 (23 of 24 items pass on the synthesised
and final netlists). The mutants check caught 27 of 30 and 18 of 20 in
control logic, with survivors 1, 4, 5, 97 and 99, those of the mutant run of the same bench listed in the README.
Two items fail. The gate simulation's ``late_strobe`` run on the final
netlist gave no verdict within the check's time-out at the configuration's
patience of 4: its four starts (three random, all ones) began between 13:30
and 13:40 UTC, as slots freed, and were stopped when the check ended at
15:00, after 80 to 90 minutes. On the synthesised netlist the same run
passed in 826 s (Verilator's wall time for seed 1). The other runs took 12
to 16 times as long on the final netlist as on the synthesised one (seed 1,
wall time in s):

.. code-block:: text

   workload    104 / 1,321      peak     184 / 2,229    superframe 188 / 2,417
   dpmr        147 / 2,100      timing   174 / 2,376    resets     104 / 1,621

so the final netlist's ``late_strobe`` run needs about three hours. It is
listed as pending, with this figure, in the commit after this run. The other
failing item is the goal on the bench's decision cycles (``late_strobe``:
3,854 cycles against 3,500), which stands in the pending list.

The run wrote 18 figures to ``runs/signoff.csv``; against r23's, excepted
endpoints are 602 (608), setup slack +0.049273 ns (+0.133255), hold slack
+0.049199 ns (+0.061376), wire length 5.84194e6 um (5.59604e6), cell area
1.88604e6 um2 (1.8634e6), synthesised cells 167,939 (166,870), timed
endpoints 146,002 (145,070) and power 168.287 mW (168.462).

Slack per mode and corner, read from the sign-off timing (ns; TNS is 0
everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Register setup
     - Hold
     - Recovery
     - Removal
   * - func
     - slow
     - 0.209
     - 0.130
     - 1.692
     - 0.847
   * - func
     - typical
     - 3.283
     - 0.078
     - 4.031
     - 0.487
   * - func
     - fast
     - 3.900
     - 0.049
     - 5.328
     - 0.291
   * - shift
     - slow
     - 5.048
     - 0.130
     - 4.625
     - 1.158
   * - shift
     - typical
     - 6.669
     - 0.078
     - 5.902
     - 0.682
   * - shift
     - fast
     - 7.167
     - 0.049
     - 6.653
     - 0.418
   * - mbist
     - slow
     - 0.209
     - 0.130
     - 1.692
     - 0.847
   * - mbist
     - typical
     - 3.283
     - 0.078
     - 4.031
     - 0.487
   * - mbist
     - fast
     - 3.900
     - 0.049
     - 5.328
     - 0.291

The worst register setup at the slow corner is lane 0's tracker
(``correlation_a[25]`` to ``summed[25]``, +0.209 ns); lane 1's tracker
endpoints, at -0.112 ns on the close pass's routed database, no longer
lead. ``tdo`` reads +0.049 ns at the slow corner, the worst setup item.
The worst hold is lane 0's correlation RAM read register ``rdata[0]`` to a
correlator register's scan input at the fast corner (+0.049 ns). The
output port reads +10.740 ns at the slow corner (``out_data[7]``).

Own checks and reports after the command
----------------------------------------

Every own check that ``make signoff`` runs beside the command passed; the
final clock report, run after it, failed, and ``make signoff`` exited 2:

.. code-block:: text

   check_placed: 0 misses (utilisation at the floorplan 55.0%)
   scan_shift: PASS, 8 chains, 14101 flops (1,761 to 1,764 a chain)
   FOURSTATE PASS
   pinout: 64 pads written to doc/pinout.rst
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit
   fill_timing: every mode meets setup and hold at both corners with the whole fill
     func slow setup 0.091 / 0.049 / 0.015 ns (no fill / sign-off's fill / whole fill)
     func fast hold  0.054 / 0.049 / 0.046 ns
   clk skew at the slow corner 0.569 ns against 0.500 ns: FAIL
   clk skew at the fast corner 0.212 ns against 0.500 ns: pass
   ddc_clk skew at the slow corner 0.311 ns against 0.500 ns: pass
   ddc_clk skew at the fast corner 0.129 ns against 0.500 ns: pass
   clock nets over an SRAM: pass
   em_check: PASS, worst Metal1 VDD rail 69.4% of the 70% share at (2440.38, 1300.32)
   ir_map: VDD worst 6.54 mV, VSS worst 5.79 mV

``clk``'s latest sink at the slow corner is lane 0's tracker
(``candidate_power_a[85]``, 4.014 ns against a mean of 3.700 ns). The same
report on the close pass's routed database, with the parasitics that the
sign-off's slack check extracted there in run r27, read 0.540 ns (the same
sink, 3.948 against 3.659 ns), so most of the excess was there before the
patch stage. ``make views``, ``make views-check`` and ``make pad-currents``
were not run on r28.

The final layout holds 107,632 standard cells besides fill and 404
antenna diodes (167,967 at synthesis), 1,883,839 um2 of them, and cells,
SRAMs and diodes cover 67.7% of the core (counted from ``6_final.odb``).
The peak window's power is 168.3 mW at the typical corner, and the static
drop is 0.55% on VDD and 0.48% on VSS.
