r04: first sign-off run on a routed layout
==========================================

The RTL of commit 73e0a4a (the frozen RTL) taken through the flow of that
commit at 7 threads, to GDS with seal ring and fill. The repair margin of
0.2 ns in setup (commit b136cc4) was read by the global-route stage, which
started after that change. The layout then went through the timing,
electrical and layout checks of ``signoff run`` (timing on one session, the
rest in a second), with the committed SDC of the time. No ECO was run on it.

The flow's own report after extraction read the ``clk`` domain as met:

.. code-block:: text

   timing routed, extracted slow: setup wns -12.731 tns -102.17, hold wns 0.107 tns 0.00 ns
   timing routed, extracted fast: setup wns -0.042 tns -0.20, hold wns -0.064 tns -0.45 ns

Sign-off found more, by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Finding
     - Cause and fix
   * - Port budgets (sdc)
     - branch inputs at [3.78, 10.08] ns against [1.0, 7.3] asked, JTAG at
       [1, 41] against [0, 40]
     - the SDC counted from the mean clock arrival; at pads the budgets count
       from the clock pin's edge. The SDC now uses the clock alone.
   * - Setup, func slow
     - -12.79 ns, branch B data pins; -1.28 ns, lane 1 slot RAM address and
       mask from ``clearing``
     - the first is the locked 10 pF load on the inouts (pending). The
       second runs through a 518 um net behind an ``a21oi_1`` with a 4.3 ns
       slew. The flow's ECO saw none of it, since extraction alone never
       reached its timer; it now reads the SPEF back.
   * - Hold, func fast
     - -0.050 ns, lane 1 ``pattern_short`` into lane 0's tracker
     - the lane register copy that synthesis shares between lanes; left to
       the ECO's hold repair
   * - Shift
     - setup -19.4 ns (``scan_en`` into the tck-domain reset synchronisers),
       recovery -16.8 ns (``rst_n`` into the TAP), hold -0.42 ns
       (FIFO pointer synchronisers, clocked from ``clk`` in test mode)
     - tck ran at 100 ns against clk at 40 ns with the crossings' 8 ns bound.
       Shift now runs clk at 25 ns and tck at 100 ns, a whole number of clk
       periods, and the ECO repairs shift hold in a session of its own
   * - Clocks
     - the output port's registers 1.04 ns before the ``clk`` mean; 15 clock
       pins over 150 ps at typical
     - the output gate hangs on the macro tree. ``flow/clock_balance.tcl``
       pads it after the tree (in r05)
   * - Electrical
     - branch B pads at 21 ns slew into 10 pF; output pads over their Liberty
       limits; ``clkbuf_0_core_tck`` with fanout 16
     - pads listed under ``[[timing.macro_pin]]``; clock nets over the fanout
       limit are split after the tree and in the ECO
   * - Routing
     - 44 signal nets above Metal5
     - the bond pads, which are TopMetal2 by their nature; pending as a
       misstated limit
   * - Equivalence
     - the branch B capture registers differ
     - only while ``test_mode`` drives the branch B pads; ``test_mode`` is
       now held low with ``scan_en``
   * - Crossings
     - ``wr_bin[4]`` listed but not in this netlist
     - synthesis of the frozen RTL keeps ``wr_gray[4]``

Passed: parasitics, corners, constrained, exceptions, placement, size,
antenna, structure, grid, macros. Gate simulation, the RTL proof, power, IR
drop, DRC and LVS were still running when the record was written and are
reported with r06.
