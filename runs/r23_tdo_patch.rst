r23: the tdo patch on r22's routed database, and the recorded sign-off
=====================================================================

Run r23 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a
checkout of commit e7958ac over r22's build folder. The stamps of synthesis
to the ECO matched their inputs, so the flow restarted at the new patch
stage on the ECO's routed result (``5_4_eco_closed.odb``), then drew the
fill, and ran the final stage and the GDS again (16 min in all, 14:38 to
14:54 UTC). The sign-off command and the own checks followed.
``runs/signoff.csv`` is the file that this run wrote. ``make views`` and
``make views-check`` were run on its layout afterwards. Every step shared
the machine with other jobs.

.. figure:: r23_routed.png

   Routed layout of run r23: pads grey, SRAMs blue, logic orange, keep-out
   hatched.

Patch
-----

r22's sign-off read ``tdo`` 0.036 ns short of its output budget at the slow
corner in every mode. The path leaves the falling-edge flop, passes a
buf_16 that the placement's repair had put 80 um off the line (0.155 ns,
with the wire there and back) and the drive buffer of the ECO's setup pass
beside the flop, and ends in the output pad (4.6 ns into 10 pF). The patch
stage (``flow/eco_patch.tcl``) takes every buffer between the flop and the
drive buffer out, routes the changed net again in a session of its own, and
times the path on an extraction before and after, at sign-off's slow
corner with the fill taken out:

.. code-block:: text

   5_4_eco_patch_before: patch tdo slow: output setup slack 0.0189 ns
   eco patch: tdo flop to pad through {place35150 sg13g2_buf_16} {tdo_drive45074 sg13g2_buf_16}
   eco patch: removed place35150; the flop drives tdo_drive45074
   eco patch: nets routed again: core_tdo
   5_4_eco_patch_after: patch tdo slow: output setup slack 0.1848 ns
   timing routed, extracted slow: setup wns 0.185 tns 0.00, hold wns 0.188 tns 0.00 ns
   timing routed, extracted fast: setup wns 3.966 tns 0.00, hold wns 0.057 tns 0.00 ns

The detailed route of the patch ended with no violation and no antenna
violation (5 min 31 s). A first try removed the buffer inside an
incremental global route, which stopped on the merged net's routed pins
(GRT-0703); the stage now takes its guides from a full global route in a
session of its own, as the ECO's passes do.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS mcrx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command took 3 h 28 min, most of it in the DRC (6,982 s, every rule of
the kit's decks with the density rules) and the gate simulation on the
final netlist (22 of 22 items, 12,478 s). The mutants check of this
checkout's bench caught enough in both draws, with survivors 1, 4, 99 and
100, the same as in the mutant run of commit 9407a04. The crossings check
passed 16 of 16 with the Gray pointer entry of commit 4db33ae.

Slack per mode and corner, read from the sign-off timing (ns; TNS is 0
everywhere):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Register setup
     - Hold
     - ``tdo`` output setup
     - Recovery
     - Removal
   * - func, mbist
     - slow
     - +0.176
     - +0.194
     - +0.133
     - +1.607
     - +1.231
   * - func, mbist
     - typical
     - +3.511
     - +0.109
     - +2.691
     - +3.973
     - +0.695
   * - func, mbist
     - fast
     - +5.274
     - +0.061
     - +3.982
     - +5.270
     - +0.397
   * - shift
     - slow
     - +2.328
     - +0.194
     - +0.133
     - +4.786
     - +0.683
   * - shift
     - typical
     - +4.551
     - +0.109
     - +2.691
     - +6.023
     - +0.377
   * - shift
     - fast
     - +5.622
     - +0.061
     - +3.982
     - +6.744
     - +0.218

The worst register setup at the slow corner is lane 1's tracker
(``candidate_corr_b[164]`` from ``best_value[2]``), and the worst hold is
the out RAM's ``A_DIN[15]`` at the fast corner. The output port
(``out_data``, ``out_valid``) reads +9.993 ns at the slow corner.

Own checks
----------

Every own check passed, and ``make signoff`` exited 0:

.. code-block:: text

   check_placed: 0 misses (utilisation at the floorplan 54.7%)
   scan_shift: PASS, 8 chains, 14008 flops (1,749 to 1,752 a chain)
   FOURSTATE PASS
   tm2_spacing: PASS, no wide line within 5 um of a shape over 50 um
   check_layers: every signal wire and via is on Metal1 to Metal5, port pins above are bond pads
   mbist_final: PASS, 8 macros pass on the routed netlist and u_lane[1].u_corr_ram alone fails with a stuck bit
   fill_timing: every mode meets setup and hold at both corners with the whole fill
     func slow setup 0.185 / 0.133 / 0.097 ns (no fill / sign-off's fill / whole fill)
     func fast hold  0.060 / 0.061 / 0.065 ns
   clk skew at the slow corner 0.480 ns against 0.500 ns: pass
   clk skew at the fast corner 0.206 ns against 0.500 ns: pass
   ddc_clk skew at the slow corner 0.272 ns against 0.500 ns: pass
   ddc_clk skew at the fast corner 0.156 ns against 0.500 ns: pass
   clock nets over an SRAM: pass
   em_check: PASS, worst Metal1 VSS rail 68.9% of the 70% share at (2440.38, 578.34)
   ir_map: VDD worst 5.65 mV, VSS worst 6.05 mV
   views-check: PASS
   pad_currents: PASS, each net's pads carry its sink current within 1%
     largest: u_pad_vdd_e0 40.848 mA at the workload, 51.060 mA at 1.25 times (the plan's bound 52.6 mA)

The final layout holds 106,402 standard cells besides fill, decap and 455
antenna diodes (166,870 at synthesis), 1,863,400 um2 of them, and cells,
SRAMs and diodes cover 67.2% of the core. The peak window's power is
168.5 mW at the typical corner (r20: 148.6 mW, before the mends), and the
static drop is 0.47% on VDD and 0.50% on VSS.
