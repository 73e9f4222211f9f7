r24: layout of the RTL mended after run r23
===========================================

Run r24 is ``make gds NUM_CORES=8`` in a checkout of commit 0f95d97 over
r23's build folder. The RTL had changed, so every stage ran again, from
synthesis (167,659 cells) to the GDS, between 05:26 and 08:51 UTC. The
sign-off command was not run on this layout yet, and the own checks were
not run on it. The patch stage's ``tdo`` repair was needed again, so the
stage stays in the build.

.. figure:: r24_routed.png

   Routed layout of run r24: pads grey, SRAMs blue, logic orange, keep-out
   hatched.

Stages
------

Global placement took 422 s, clock tree synthesis 271 s, the global route
595 s with no overflow on any layer, and the detailed route 2,421 s, ending
with no violation. The flow's own timing reports, with the extraction at
sign-off's corners from the ECO on (ns):

.. code-block:: text

   timing cts, after repair slow: setup wns -0.262 tns -0.26, hold wns 0.114 tns 0.00 ns
   timing global route slow: setup wns -0.669 tns -1.80, hold wns 0.186 tns 0.00 ns
   timing eco func, start slow: setup wns -2.813 tns -57.41, hold wns 0.128 tns 0.00 ns
   timing eco setup, repaired slow: setup wns -0.001 tns -0.00, hold wns 0.167 tns 0.00 ns
   timing eco close, repaired slow: setup wns 0.183 tns 0.00, hold wns 0.129 tns 0.00 ns
   timing eco close, repaired fast: setup wns 4.162 tns 0.00, hold wns 0.024 tns 0.00 ns
   5_4_eco_patch_before: patch tdo slow: output setup slack 0.1012 ns
   eco patch: tdo flop to pad through {place35564 sg13g2_buf_16} {tdo_drive45463 sg13g2_buf_16}
   5_4_eco_patch_after: patch tdo slow: output setup slack 0.2679 ns
   timing routed, extracted slow: setup wns 0.090 tns 0.00, hold wns 0.181 tns 0.00 ns
   timing routed, extracted fast: setup wns 3.896 tns 0.00, hold wns 0.022 tns 0.00 ns

The detailed route's start read -2.813 ns on BIST fail paths of lane 0's
filter memory whose nets had slews up to 3.2 ns. The ECO's func pass
repairs such design-rule misses first, and timed on the extraction of its
result the func setup read +0.300 ns. The last reading, on the final
database with the fill, has fast hold at +0.022 ns, below the 0.03 ns that
the ECO's close pass aims for; the sign-off's own reading decides.
