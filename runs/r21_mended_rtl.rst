r21: first layout of the mended RTL, stopped after global route
================================================================

Run r21 is ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in a
checkout of commit 3d76f6e, the RTL with the eleven functional mends
(README, section Functional mends after run r20), from an empty build
folder. It was stopped in detailed routing, since global route read a setup
miss that the ECO passes of earlier runs had never had to close.

Stages
------

Synthesis gave 166,861 cells (r20: 159,280), mostly the second set of lane
register copies and the pass's wait on the lanes. Placement, the tree and
global route ran with r20's flow, and global route ended with no overflow.

.. code-block:: text

   timing cts, after repair slow: setup wns -0.254 tns -6.35, hold wns 0.049 tns 0.00 ns
   timing cts, after repair fast: setup wns 3.774 tns 0.00, hold wns 0.050 tns 0.00 ns
   Total          3363271        758848           22.56%             0 /  0 /  0
   timing global route slow: setup wns -0.943 tns -1057.02, hold wns 0.093 tns 0.00 ns
   timing global route fast: setup wns 3.710 tns 0.00, hold wns 0.048 tns 0.00 ns

.. list-table::
   :header-rows: 1

   * - Stage (``func``, slow corner)
     - r17 WNS / TNS (ns)
     - r21 WNS / TNS (ns)
   * - tree step, after its repair
     - -1.082 / -1,454.56
     - -0.254 / -6.35
   * - global route
     - -0.564 / -53.45
     - -0.943 / -1,057.02

Cause
-----

The global route's repair left 1,961 endpoints, every one of them in lane
0's timing tracker: the candidate registers (``candidate_power_a`` and
``_b``, ``candidate_value``, ``candidate_corr_a`` and ``_b``) and the DMR
offsets, which a commit loads. Lane 1's tracker had none. The worst path,
read again on ``5_1_grt.odb`` with placement parasitics in an own OpenSTA
session (-0.335 ns there), starts at ``best_pattern[0]`` and selects the
pattern's length bit and with it one of the two thresholds, compares the
best sum with it, combines that with the compare against the held
candidate into ``replace``, and spreads ``replace`` over the update enables
of the sixteen carriers' candidates: 8.1 ns from the clock pin to
``candidate_power_a[199]``. The combiner's decision loop followed with
-0.26 ns (``dc`` to ``out_wdata[16]``), a path that earlier ECO passes had
closed.

Fix
---

Commit 9407a04 tests each pattern's sum against its own threshold in state
BEST, beside the pick of the best pattern, and holds the test of the picked
one, so that ``replace`` in state DECIDE only adds the compare against the
held candidate. The function is unchanged: the bench passes with the same
figures (decision pass 3,478 cycles, lane filter 2,180). Run r22 lays that
commit out from synthesis.
