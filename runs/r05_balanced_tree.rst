r05: power grid joined at every pad, gated branches balanced
=============================================================

The frozen RTL through the flow of commit b136cc4 at 7 threads, to GDS with
seal ring and fill, without an ECO. Against r04 it adds the pad joins of the
power grid (TopMetal2 straps of 10 um), the buffers ahead of the output
port's and the combiner's clock gates, and a setup repair margin of 0.2 ns.
The flow then still read the SDC with port budgets counted from the mean
clock arrival, and tck at 40 ns in shift was not yet chosen.

The balancing step, from the tree's log:

.. code-block:: text

   clock balance round 1: u_core.u_combiner.u_clock_gate.u_cell registers at 3.252 ns, clk mean 3.678 ns
   clock balance round 1: u_core.u_output.u_clock_gate.u_cell registers at 2.597 ns, clk mean 3.678 ns
   clock balance round 2: u_core.u_combiner.u_clock_gate.u_cell registers at 3.653 ns, clk mean 3.710 ns
   clock balance round 2: u_core.u_output.u_clock_gate.u_cell registers at 3.640 ns, clk mean 3.710 ns

.. list-table:: The flow's own timing, both corners in one session
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Slow hold WNS (ns)
     - Fast setup WNS (ns)
     - Fast hold WNS (ns)
   * - tree, before repair
     - -9.45 / -785.2
     - -1.92
     - 1.62
     - -0.84
   * - tree, after repair (1,589 hold buffers)
     - -12.83 / -154.4
     - 0.11
     - -0.15
     - 0.05
   * - global route (96 more hold buffers)
     - -12.77 / -101.6
     - 0.15
     - -0.07
     - -0.01
   * - routed and extracted
     - -12.73 / -101.3
     - 0.14
     - -0.04
     - -0.06

The slow setup figures are the branch B data pins under the locked 10 pF
load. r05 was not signed off on its own: its routed database is the start of
the ECO of r06.
