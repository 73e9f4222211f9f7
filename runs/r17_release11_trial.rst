r17: first build of the release 1.1 design
==========================================

Run r17 builds the release 1.1 design from an empty build folder: commit
97aead7 (the tree construction, the fill in the database, the close pass,
the ECO's reading at sign-off's corners, and the TAP's test clock mux) with
``make gds NUM_CORES=8``, from the ECO's shift pass on the flow of commit
8f0adbb, and from the setup pass on 03a7250. It ran over several working
sessions beside other jobs, so its times are not a measure. Its first
sign-off found two faults of the close pass, and run r18 builds the final
layout again from the setup pass's database.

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

Setup and close passes
----------------------

The setup pass read ``func`` at -0.159 ns at sign-off's corners with the
fill in, on one endpoint of lane 1's timing tracker, and repaired it by
sizing three cells and swapping one pin (+0.275 ns). Its first trial had
left ``shift`` at -0.048 ns of output setup at ``tdo``, whose flop stands
about 580 um from its pad and drove the wire itself (0.15 pF, 0.49 ns of
slew at the pad). Commit 03a7250 puts a buf_8 beside the flop that drives
the wire, and the pass was run again with it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup WNS / TNS slow (ns)
     - Hold WNS slow / fast (ns)
   * - setup, start (``func``, with the fill)
     - -0.159 / -0.21
     - +0.144 / +0.050
   * - setup, repaired
     - +0.275 / 0
     - +0.145 / +0.055
   * - close, start (``shift``)
     - +0.472 / 0
     - +0.076 / +0.017
   * - close, repaired (``shift``)
     - +0.472 / 0
     - +0.115 / +0.050
   * - close, repaired (``func``, own session)
     - +0.306 / 0
     - +0.115 / +0.050

The close pass gave six endpoints a delay cell in ``shift`` and found none
within 0.05 ns in ``func``, then routed 324 nets again in one attempt. The
fill was drawn again on the routed result (271,983, 336,503 and 431,729
rectangles on Metal3 to Metal5 in the database, 250,039 and 544,588 on
Metal1 and Metal2 beside it).

First sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` on this layout:

.. code-block:: text

   FAIL  clocks       28 of 30 items passed, 517 s
         fail port_skew/shift/slow_1p08V_125C/clk: 1.6141 ns (at most 0.75), u_core.u_capture_b.u_fifo.entry[28]$_DFFE_PN0P_/CLK at 5.113, mean 3.498; 364 of 13140 port registers over
   FAIL  electrical   22 of 28 items passed, 304 s
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold43328/X 336.7 fF (at most 300), hold43327/X 336.3 fF (at most 300)

Shift port skew. In ``shift`` the 364 branch registers take ``clk``
through the test clock multiplexer. The tree builder had hung the
multiplexer's ``clk`` input on a leaf (``clock_side_buffer_23``, 2.57 ns),
and the branch tree below it adds about 2.5 ns, so the branch registers sat
at 4.8 to 5.1 ns. The new tree construction brought ``clk``'s mean from
4.36 ns (r12) to 3.50 ns, so the whole group now lay beyond the 0.75 ns
bound. The hold pass had reported all 364 as late port registers with no
stage to remove. The close pass now moves the multiplexer's input to a
buf_8 of its own near ``clk``'s root (plan, section Clock trees).

Capacitance. Two ``sg13g2_dlygate4sd3_1`` hold cells of the shift pass
drive 457 and 477 um of wire in lane 1's slot writer (336 fF at the slow
corner, against the cell's Liberty limit of 300 fF), and a third 321 fF.
The shift pass gives a hold cell a buf_4 only beyond 600 um of span. The
close pass now gives every delay cell over 270 fF at sign-off's slow corner
a buf_4 beside it that drives the net.

DRC. The DRC of the kit's decks found drawing-rule markers on the fill
(93 M3.a, 75 M3.b, 43 M4.a, 21 M4.b, 4 M3.e, 2 M4.e and 1 M5.a in its main rules, 34
M3.d and 16 M4.d in the extra ones, 1 M4Fil.h density marker), besides the
known Pad.fR markers inside the kit's pad cells. The stream writes the fill
net's wires on the drawing datatype, where the drawing rules judge the fill
pieces' 5 nm steps and spacings, and the DEF that the stream reads leaves
out every fill rectangle of odd width and odd height (a path of that shape
has no centre on the grid): 9,493 pieces on Metal3, 12,593 on Metal4 and
8,085 on Metal5 were missing from the GDS, though the database and the
extraction hold them. The GDS step now takes the fill off the drawing
datatype and places every fill rectangle on the kit's fill datatype, as
release 1.0 did (commit 50bdec4).

Placement, grid, routing (router clean with the fill as fixed wires), LVS,
macros, antennas, power (148.5 mW at the peak window) and IR drop (VDD
0.41%, VSS 0.42%) passed on this layout, and so did every own check
(``make fill-timing``: worst ``func`` setup +0.292 ns slow with the whole
fill). The run was stopped before its gate simulation, mutants and the
rest of the DRC had ended, since r18 repeats them.

The two close-pass fixes change only the close pass, so the layout was
rebuilt from the setup pass's database (run record r18).
