r17: first build of the release 1.1 design
==========================================

Run r17 builds the release 1.1 design from an empty build folder: commit
97aead7 (the tree construction, the fill in the database, the close pass,
the ECO's reading at sign-off's corners, and the TAP's test clock mux) with
``make gds NUM_CORES=8``, and from the ECO's shift pass on the flow of commit
8f0adbb. It ran beside r16 and other jobs, so its times are not a measure.
It was stopped at the end of the working session before the layout was
complete; what it reached is below.

Synthesis and scan
------------------

The test clock mux changes one instance, but the synthesised netlist
differs throughout: 159,308 cells before the buffers are taken out, against
158,878 in r16. Scan stitched 13,140 flops in eight chains of 1,640 to
1,644, with 364 flops on the branch clock, 12,772 on ``clk`` and the TAP's
four reset synchroniser flops on ``tck_int``, which test mode takes from
``clk``; no chain flop is clocked by ``tck``, and 9 lockup latches join the
changes of domain.

Tree
----

.. code-block:: text

   clock sides: channel 1157.76 to 1648.48 um, 3 stack heights, 489 cells moved, 25 band buffers added,
     183 repeaters spread, 1 nets still over an SRAM: core_tck

Clock report of the tree step's database (placement estimate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew slow (ns)
     - Skew fast (ns)
   * - ``clk``
     - 0.585
     - 0.368
   * - ``ddc_clk``
     - 0.834
     - 0.545
   * - ``tck``
     - 0.712
     - 0.302

``ddc_clk``'s latest register, branch A's FIFO ``entry[79]``, lies 0.61 ns
after the earliest at the slow corner; the ECO balances both trees again on
the routed database.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Stage (``func``, slow corner)
     - r16 WNS / TNS (ns)
     - r17 WNS / TNS (ns)
   * - tree step, after its repair
     - +0.073 / 0
     - -1.082 / -1,454.56
   * - global route
     - -0.215 / -0.22
     - -0.564 / -53.45
   * - ECO func pass, start
     - -2.000 / -31.04 (extraction as written)
     - -1.950 / -1,269.15 (sign-off's corners)
   * - ECO func pass, repaired
     - -0.120 / -0.12
     - -0.495 / -101.58

The misses are in the two lanes' timing trackers (2,567 endpoints after
the tree step, 1,648 of them in lane 0), from the lane's pattern registers
to the DMR offsets. The tree does not cause them: the worst path's capturing clock is 0.49 ns
earlier than its launching clock, about as in r16 (0.4 ns), and the tree
construction on r16's placement left +0.044 ns. Its data path is
1.57 ns longer than r16's (arrival 12.55 against 10.98 ns): two
``sg13g2_a22oi_1`` gates of the new netlist drive long nets at 1.31 and
1.24 ns each, and the tree step's repair, which may only size within a
footprint, moved the worst path by 0.04 ns.

ECO
---

Every pass now reads its extraction at sign-off's corners. The shift pass
first stopped on ODB-0370: a torn net's first pin lay on the new test clock
mux, which the flow holds, and the reconnection that marks the net for the
incremental route was refused. Commit 8f0adbb releases such an instance for
the reconnection, and the ECO was run again from the shift pass, on the
func pass's database.

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - func, start
     - -1.950 / -1,269.15
     - +0.082 / +0.007
   * - func, repaired
     - -0.495 / -101.58
     - +0.169 / +0.150
   * - shift, start (``shift`` constraints)
     - +0.143 / 0
     - -2.937 / -1.332
   * - shift, repaired, before its route
     - +0.143 / 0
     - +0.068 / -0.034
   * - hold, start (``shift`` constraints, routed)
     - +0.071 / 0
     - -0.279 / -0.159
   * - hold, repaired, before its route
     - +0.071 / 0
     - +0.129 / +0.052
   * - setup, start (``func``, routed, with the fill)
     - -0.159 / -0.21
     - +0.144 / +0.050

The shift pass's hold repair left five endpoints for its delay-cell rounds,
which ended with none, and routed 18,059 of 101,058 nets again in one
attempt. The hold pass, on the routed and extracted result, gave 33
endpoints a delay cell in its first round and none were left in the second. The fill was then drawn into the routed database (250,039, 544,621,
272,038, 336,507 and 431,674 rectangles on Metal1 to Metal5), and the setup
pass read ``func`` with it at -0.159 ns (TNS -0.21 ns). That figure and the
func pass's -0.495 ns are not one netlist with and without the fill: the
func pass times the nets that it changed on the placement estimate, and the
shift and hold passes' routes came between. The comparison on one netlist
is still to be made.

Not reached
-----------

The setup pass's repair, the close pass, the second fill step, the final
stage, the GDS, the clock report on sign-off's parasitics, the hand-off views and the
sign-off did not run to their end on r17 before the session stopped: the
passes after the shift pass were started late, since the hand-run sequence
that resumed the ECO changed folder once and skipped them. So r17 has no
skew on routed wires and no sign-off verdict.
