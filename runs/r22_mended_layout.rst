r22: layout of the mended RTL, sign-off under way at the end of the session
===========================================================================

Run r22 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a
checkout of commit 9407a04, from an empty build folder, beside other jobs
(a mutant run of six threads for its first quarter hour). The flow reached
the GDS with seal ring and fill in 3 h 39 min (03:43 to about 07:22 UTC), and
the sign-off command was still running when the work was stopped, so r22 has
no verdict and ``runs/signoff.csv`` is r20's.

.. figure:: r22_routed.png

   Routed layout of run r22: pads grey, SRAMs blue, logic orange, keep-out
   hatched.

Flow
----

Synthesis gave 166,898 cells. The fix of commit 9407a04 took the tracker's
miss out: the tree step's repair left one endpoint, ``tdo``, against 943
in r21, and global route left the same one.

.. code-block:: text

   timing cts, after repair slow: setup wns -0.413 tns -0.41, hold wns 0.106 tns 0.00 ns
   timing global route slow: setup wns -0.717 tns -0.72, hold wns 0.140 tns 0.00 ns
   timing eco func, start slow: setup wns -1.166 tns -38.02, hold wns 0.147 tns 0.00 ns
   timing eco func, repaired slow: setup wns 0.161 tns 0.00, hold wns 0.155 tns 0.00 ns
   timing eco shift, repaired fast: setup wns 4.092 tns 0.00, hold wns -0.071 tns -0.13 ns
   timing eco hold, repaired fast: setup wns 4.061 tns 0.00, hold wns 0.062 tns 0.00 ns
   timing eco setup, repaired slow: setup wns -0.144 tns -0.14, hold wns 0.209 tns 0.00 ns
   timing eco close, repaired slow: setup wns 0.166 tns 0.00, hold wns 0.209 tns 0.00 ns
   timing eco close, repaired fast: setup wns 4.161 tns 0.00, hold wns 0.065 tns 0.00 ns
   timing routed, extracted slow: setup wns 0.022 tns 0.00, hold wns 0.188 tns 0.00 ns
   timing routed, extracted fast: setup wns 3.899 tns 0.00, hold wns 0.057 tns 0.00 ns

Detailed routing ended with no violation, after four rounds for one
antenna violation. The ECO's five passes each routed their changed nets in
one attempt (17,681 nets after the shift pass, 546 after the hold pass, 95
after the close pass).

Sign-off, as far as it ran
--------------------------

These checks had printed their results when the run was stopped:

.. code-block:: text

   PASS  lock, design, size, bench (16 of 16), structure, placement, antenna, equiv, coverage,
         grid, parasitics, electrical (28 of 28), corners (15 of 15)
   FAIL  crossings    14 of 16 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_capture_b.u_fifo.wr_bin[4] (ddc_clk) to u_core.u_capture_b.u_fifo.u_wr_gray_sync.sync_meta[4] (clk)
   FAIL  slack        60 of 63 items passed
         fail output_setup/func/slow_1p08V_125C: -0.035769 ns (at least 0), u_core.u_tap.tdo$_DFF_NN0_/Q to tdo

The crossing is the top bit of branch B's write pointer: a Gray count's top
bit equals its binary count's, and this synthesis kept one flop for both.
The crossing entry of the Gray pointers now names that bit as well
(``signoff/mcrx_chip.toml``), and ``signoff run --only crossings`` on r22's
layout with it passed 16 of 16. A first try that named the top bit of all
four binary pointers failed, since the other three are kept apart from
their Gray bits, and each name must match a crossing.

``tdo`` misses its output budget by 0.036 ns at the slow corner in every
mode. In r20 the close pass's detour of the ``tck`` pad net round the loop
RAM left +0.338 ns there; in r22 the path is open, and no ECO step was
added for it in this run. The other 60 slack items passed, register setup
and hold included.

Not run in r22: gate simulation, mutants, the RTL proof, routing, DRC, LVS,
IR drop, power, clocks, SDC, exceptions, goals and record, and every own
check after the GDS (clock report, scan shift, four-state simulation, fill
timing, current density, MBIST on the final netlist, views).
