r26: layout of the RTL of commit 5e38c35 again, with design-rule repair late in the ECO
======================================================================================

Run r26 is ``make gds NUM_CORES=14`` in a fresh clone of commit 67e98a1,
with an empty build folder on a new machine: the build folder of r25 was
gone, so its routed database could not be repaired, and the same RTL (commit
5e38c35) was laid out again. The run started at 22:35 UTC. Commits f4900b8
(the ECO's design-rule repair) and 696e192 (the sign-off's pending list) were
pulled into the clone at 23:07, before the ECO stage began, and the ECO
stage's stamp is taken when that stage starts, so the layout is the flow of
commit f4900b8.

.. figure:: r26_routed.png

   Routed layout of run r26, drawn from the close pass's routed database
   (``5_4_eco_closed.odb``) by ``scripts/layout_png.py``: pads grey, SRAMs
   blue, logic orange, keep-out hatched.

Stages
------

Synthesis gave 167,967 cells (synthesis report), as in r25. Up to the ECO's
func pass, every figure that the flow prints equals r25's at 8 threads, so
these stages repeat at 14 threads: after the clock tree -0.432 ns setup slow,
at the global route -0.677 ns with no overflow on any layer, at the func
pass's start -3.791 ns. The detailed route took 3,492 s at 14 threads, with
two rounds of antenna repair, and ended with no violation. The flow's own
timing reports, with the extraction at sign-off's corners from the ECO on
(ns):

.. code-block:: text

   timing cts, after repair slow: setup wns -0.432 tns -0.43, hold wns 0.067 tns 0.00 ns
   timing global route slow: setup wns -0.677 tns -0.99, hold wns 0.155 tns 0.00 ns
   timing eco func, start slow: setup wns -3.791 tns -129.66, hold wns 0.157 tns 0.00 ns
   timing eco func, repaired slow: setup wns -2.379 tns -8.62, hold wns 0.193 tns 0.00 ns
   timing eco setup, start slow: setup wns -0.414 tns -8.54, hold wns 0.128 tns 0.00 ns
   timing eco setup, repaired slow: setup wns -0.124 tns -0.12, hold wns 0.128 tns 0.00 ns
   timing eco close, start fast: setup wns 4.094 tns 0.00, hold wns -0.212 tns -2.31 ns
   timing eco close, repaired slow: setup wns 0.237 tns 0.00, hold wns 0.102 tns 0.00 ns
   timing eco close, repaired fast: setup wns 4.181 tns 0.00, hold wns 0.051 tns 0.00 ns
   5_4_eco_patch_before: patch tdo slow: output setup slack -0.0540 ns
   eco patch: tdo flop to pad through {place35192 sg13g2_buf_16} {tdo_drive45368 sg13g2_buf_16}

Design rules late in the ECO
----------------------------

Run r25's sign-off read four pins over the slow corner's 2.507 ns slew limit
(up to 3.002 ns) and one flop output over the 300 fF capacitance limit
(364.5 fF). The ECO's only design-rule repair was in its func pass, which
reads its own new nets on placement estimates; three passes with their own
repairs and routes follow it. Commit f4900b8 repairs the design rules again
in the setup pass, on the routed result with the metal fill, at sign-off's
capacitance scale (1.12 at the slow corner): ``repair_design`` to 1.5 ns and
250 fF, whose limits then stay set for the setup repair, and a split of each
signal net still over 250 fF or 1.5 ns by a ``buf_8`` halfway between its
driver and its loads. The close pass splits again, before its hold repair,
what the setup pass's changes left over the same bounds.

On this extraction, which holds the Metal1 and Metal2 fill that sign-off's
cannot, ``repair_design`` found 17 slew, 8 fanout and 312 capacitance
violations, and inserted 12 buffers and resized 3 cells; it sizes its
buffering on placement estimates, so the split then took 316 nets, 161 of
them over 300 fF (up to 601 fF) and 14 over 1.5 ns (up to 3.005 ns).
The close pass's own search, on its start extraction with the unrouted
changes of the setup pass on placement estimates, found no net over the
bounds, and its hold repair left +0.102 ns slow and +0.051 ns fast; its
route of 8,080 nets ended with no violation. The close pass's figures are
within 0.001 ns of r25's (+0.236 ns setup slow, +0.052 ns hold fast).

Sign-off
--------

The sign-off command was not run on the whole layout: the ECO's close pass
ended at 03:41, and the patch stage, the final stage and the GDS were still
to come when this record was written. Its electrical check alone, run on the
close pass's routed database (``signoff run --only electrical`` with a copy
of the project's configuration whose ``files.odb`` names
``5_4_eco_closed.odb``, kept outside the repository), passes in every mode:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 390 s
           note: 21 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
           note: antenna diodes count as capacitance, and not as fanout

The slack check, run the same way (``--only parasitics,corners,slack``),
fails: besides the ``tdo`` output budget that the patch stage repairs, four
register endpoints in lane 1's timing tracker miss setup at the slow corner
in ``func`` and ``mbist``, while hold holds (+0.053 ns at worst):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 332 s
   FAIL  slack        58 of 63 items passed, 336 s
           fail output_setup/func/slow_1p08V_125C: -0.054026 ns (at least 0), u_core.u_tap.tdo$_DFF_NN0_/Q to tdo; 1 of 12 endpoints miss, by 0.05403 ns in all
           fail setup/func/slow_1p08V_125C: -0.11214 ns (at least 0), u_core.u_lane[1].u_datapath.u_tracker.best_value[2]$_DFFE_PN0P_/Q to u_core.u_lane[1].u_datapath.u_tracker.candidate_corr_a[114]$_DFFE_PN0P_/D; 4 of 29750 endpoints miss, by 0.3103 ns in all
   PASS  corners      15 of 15 items passed, 336 s

The close pass read +0.237 ns on its own extraction, with the nets that it
routes again on placement estimates. On the missing path the repair buffer
``fanout40914`` (``sg13g2_buf_1``), which the flow's repair had inserted
before the ECO, drives 146.6 fF at 0.93 ns of slew and takes 0.752 ns; the
path holds three more ``buf_1`` stages (``place27829`` to ``place27831``,
0.35 to 0.40 ns each). No split buffer of commit f4900b8 lies on it. These
misses need a repair on the routed database, which was not made.

No pin is over its slew or capacitance limit at any corner in ``func``,
``shift`` or ``mbist``; the largest fanout is 5 (``heavy_split45518/X``, one
of the split buffers) and 6 (``wire40923/X``), against 8. The patch stage
changes only the ``tdo`` path after this database: it read ``tdo`` at
-0.054 ns of output setup before its repair (r25: -0.013 ns), so the stage
stays in the build, and it was routing the ``tdo`` net again at 04:05. Gate
simulation, DRC, LVS, IR, power and the other checks were not run on r26,
and the own checks were not run.
