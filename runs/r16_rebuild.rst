r16: release 1.0 rebuilt, and the trials for release 1.1 on it
===============================================================

Run r16 is release 1.0's flow (commit 0a85f8d, whose flow is b59ba16's)
built again from an empty build folder with ``make gds NUM_CORES=8``, on a
machine whose caches held no earlier build. It gave the layout on which the
release 1.1 changes were first tried: the clock report's new checks, the
metal fill in the database, the tree construction and the hand-off view
comparison. It ran beside other jobs, so its times are not a measure.

The rebuild repeats r15. The clock report of its final layout, on its
``6_final.spef`` as release 1.0's report read it, gives r15's figures to the
last digit:

.. code-block:: text

   clk        fast    12772   1.855   2.010   2.487   0.632  u_core.u_lane[0].u_corr_ram.rdata[2]$_DFF_PN0_/CLK
   clk        slow    12772   4.079   4.252   4.547   0.468  u_core.u_lane[0].u_datapath.u_power.average[477]$_DFFE_PN0P_/CLK
   ddc_clk    fast      364   0.905   1.026   1.143   0.238  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK
   ddc_clk    slow      364   1.985   2.174   2.357   0.372  u_core.u_capture_b.u_fifo.entry[129]$_DFFE_PN0P_/CLK

Clock report, new checks
------------------------

The report now bounds both corners and fails where a tree net's driver
reaches a load only past an SRAM. On r16's final layout it fails, as it
must on release 1.0:

.. code-block:: text

   worst slew at an input of the tree's own cells, ns
   clk        fast     0.868  clock_branch40735/A
   clk        slow     0.894  clock_branch40735/A
   clock nets over an SRAM: 68 of 4253
     clknet_6_7_0_core_clk_regs: a load beyond u_core.u_lane\[0\].u_corr_ram.u_macro, u_core.u_lane\[0\].u_slot_ram.u_macro
   clk skew at the fast corner 0.632 ns against 0.500 ns: FAIL
   clock nets over an SRAM: FAIL

No wire of a tree net lies inside an SRAM outline: the router took the nets
round the stacks. ``clknet_6_7_0_core_clk_regs`` runs 1,432 um on Metal5 at
y = 827 and 1,296 um and reaches the far side through the channel, which is
why it is 2,086 um long. So the check counts the placement of a net's pins,
not only its wires.

Tree construction
-----------------

``flow/clock_sides.tcl`` and the split of gate groups at an SRAM were tried
on r16's placement (flow of commit e7d76ef from r16's ``3_3_place_gp.odb``,
through the tree and global route). On the placement estimate after the
tree step:

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - with the tree construction
   * - ``clk`` skew, slow / fast (ns)
     - 0.657 / 0.506
     - 0.617 / 0.364
   * - ``ddc_clk`` skew, slow / fast (ns)
     - 0.412 / 0.295
     - 0.501 / 0.316
   * - tree nets with a load beyond an SRAM
     - 68
     - 1 (``core_tck``, from the pad, which does not move)
   * - worst slew at a tree cell's input, slow (ns)
     - 0.789
     - 0.730 (``clkbuf_0_core_clk/A``, the net from the clock pad)
   * - setup WNS after the tree step's repair, slow (ns)
     - +0.073
     - +0.044
   * - global route overflow
     - 0
     - 0

Four earlier versions were tried the same way and replaced (``clk`` skew
slow after the tree step). Moving every driver of a net over an SRAM into
the channel, with a buffer in the channel for each far group, gave nets of
1,000 um from the channel to the far loads (1.088 ns). Keeping the drivers
and adding those buffers left the tree's alternating branch points, and a
path to lane 0's correlator RAM read data went round the stack by the
channel four times (1.787 ns). Placing a cell that serves one band among its
loads, but leaving a cell that serves several where its loads were already
reached, kept part of that zigzag (1.407 ns). Every such cell in the
channel removed it (0.795 ns), but left 1,087 um leaf-parent nets with
0.87 ns of slew; a buffer among the loads of a far band removed those
(0.617 ns), which is the version kept.

Metal fill in the database
--------------------------

``flow/fill_db.sh`` drew the fill into a copy of r16's routed database
before its ECO (``5_route_pre_eco.odb``), in 7 min: 250,339, 549,735,
271,667, 341,155 and 426,550 rectangles on Metal1 to Metal5. Extraction
with the platform's rules took 148 s with the fill and 41 s without.
Capacitance rose on 89,292 of 98,083 nets, fell on 387 and held on 8,404;
the total rose by 5.4% and the median net by 3.7%. ``core_test_mode``
(5,461 um of wire, 596 fill rectangles within 2 um on its layers) went from
0.582 to 0.683 pF. Timing at sign-off's corners on that routed database,
before any ECO pass, own session of OpenSTA:

.. list-table::
   :header-rows: 1

   * - ``func``
     - without fill
     - with fill
   * - setup WNS / TNS, slow (ns)
     - -3.018 / -107.82
     - -3.428 / -152.69
   * - hold WNS, slow / fast (ns)
     - -0.101 / -0.211
     - -0.058 / -0.200

The fill costs about 0.4 ns on the worst path before repair, so it has to
be in the database before the ECO's last passes.

Hand-off views
--------------

``make views-check`` was first run on r16's final layout; its tables are in
the integration notes, section Hand-off views.

Peak power window
-----------------

``signoff run --only power,ir`` on r16's final layout with the bench and
configuration of commit e128b73, whose power window is the ``peak`` run's
decision pass (20,258,578 to 20,288,736 ns), and the current density check
after it:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15, workload window
     - r16, peak window
   * - power, typical corner (mW)
     - 153.79
     - 156.50 (internal 123.32, switching 33.15, clock 75.72, pads 10.62)
   * - static drop VDD
     - 0.41% (4.91 mV)
     - 0.416% (4.99 mV)
   * - static drop VSS
     - 0.45% (5.38 mV)
     - 0.456% (5.47 mV), limit 1.6%
   * - worst current density at 1.25 times the current
     - 72.1% of the 70% share
     - 73.0% of the 70% share (Metal1 VSS rail at 472.22, 858.06 um)

Both goals hold at the peak window. The power check ran the peak run twice
on the final netlist, once to find the window and once to count its
activity, about 47 min each, so it took 100 min.

Bench time
----------

Each run of the bench alone, one after another, on this machine with little
else running (``obj/bench`` as the sign-off builds it):

.. list-table::
   :header-rows: 1

   * - Bench
     - Sum of the runs (s)
     - Longest run (s)
   * - release 1.0 (0a85f8d), nine runs
     - 59.6
     - 15.4 (``superframe``)
   * - e128b73, eleven runs
     - 91.5
     - 19.8 (``peak``)

The peak run adds 19.8 s, the capture run 1.5 s and the new resets
sequences about 3 s. On this machine the release 1.0 bench already takes
over the 40 s that the sign-off advises.
