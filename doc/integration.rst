MCRX receiver: integration notes
================================

``mcrx_chip`` is the whole die: the MCRX receiver and its eight SRAM macros
inside a 64-pad ring of IHP SG13G2 I/O cells, 2,807 um square with a core of
2,076.0 x 2,075.2 um in run r09. Its 44 signal ports are the 70 um TopMetal2
bond pads of the signal pads. Pin functions, registers and reset behaviour are
specified in the interface specification, and pad order and positions are in
the pinout table.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Nets
     - Use
     - Nominal
     - Slow and fast sign-off corners
     - Pads
   * - ``VDD``, ``VSS``
     - core logic and SRAMs
     - 1.2 V
     - 1.08 V at 125 C, 1.32 V at -40 C
     - six of each, sg13g2_IOPadVdd and sg13g2_IOPadVss
   * - ``IOVDD``, ``IOVSS``
     - I/O cells
     - 3.3 V
     - 3.0 V at 125 C, 3.6 V at -40 C
     - four of each, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss

.. list-table:: Supply pads (pad numbers of the pinout table in parentheses)
   :header-rows: 1

   * - Side
     - ``VDD``
     - ``VSS``
     - ``IOVDD``
     - ``IOVSS``
   * - west
     - ``u_pad_vdd_w0`` (64), ``u_pad_vdd_w1`` (57)
     - ``u_pad_vss_w0`` (63), ``u_pad_vss_w1`` (56)
     - ``u_pad_iovdd_w0`` (51)
     - ``u_pad_iovss_w0`` (62)
   * - north
     - ``u_pad_vdd_n0`` (46)
     - ``u_pad_vss_n0`` (42)
     - ``u_pad_iovdd_n0`` (44)
     - ``u_pad_iovss_n0`` (40)
   * - east
     - ``u_pad_vdd_e0`` (24)
     - ``u_pad_vss_e0`` (18)
     - ``u_pad_iovdd_e0`` (26)
     - ``u_pad_iovss_e0`` (21)
   * - south
     - ``u_pad_vdd_s0`` (1), ``u_pad_vdd_s1`` (14)
     - ``u_pad_vss_s0`` (6), ``u_pad_vss_s1`` (17)
     - ``u_pad_iovdd_s0`` (7)
     - ``u_pad_iovss_s0`` (13)

Each core supply pad has its own join to a core ring on TopMetal1 and
TopMetal2, with ``VDD`` outside and ``VSS`` inside, and the ring feeds
TopMetal1 straps running north to south and TopMetal2 straps running east to
west. The grid is derived in the design plan, section Power grid. No supply
pad lies within 400 um of the process-monitor keep-out.

.. list-table:: Supply figures, run r09
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Workload power, ``func``, typical corner
     - 151.6 mW (pads 10.6 mW, macros 9.1 mW)
     - --
   * - Static drop on ``VDD``
     - 0.41% (4.89 mV)
     - 1.6%
   * - Static drop on ``VSS``
     - 0.44% (5.32 mV)
     - 1.6%
   * - Worst strap or via current density at 1.25 times the current
     - 67.7% of the limit (a Metal1 rail), TopMetal1 11.8%, TopMetal2 11.0%
     - 70% of the technology LEF's DC limit

The sign-off takes the workload's power less that of the pads as core
current, which is 117.5 mA on each of ``VDD`` and ``VSS`` in run r09. The drop
is solved with each net fed on the joins of its six core supply pads, which
carry 6.3 to 36.4 mA each on ``VDD`` and 11.1 to 34.5 mA each on ``VSS``. A
limit of 1.6% at the workload's power is the specification's 2% at 1.25 times
peak power.

Power-up and reset
------------------

The chip has no power-on reset of its own, so ``rst_n`` is held low while the
supplies come up. ``test_mode`` and ``scan_en`` must be low in functional use
from power-up on, because ``test_mode`` high turns on the branch B data
drivers. Every reset is asserted asynchronously and enters without a clock
edge. It is released through a two-flop synchroniser on the clock of its
domain, so a domain leaves reset only once its clock runs.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Released
     - What it resets
   * - ``rst_n`` low
     - 300 ns (3 ``tck`` periods)
     - through the synchroniser of each domain, in the order below
     - everything: registers, SPI, data path, MBIST controller and TAP
   * - ``trst_n`` low
     - 200 ns (2 ``tck`` periods)
     - on the second rising edge of ``tck`` after ``trst_n`` rises
     - the TAP alone; a running MBIST and its request toggle are kept
   * - SOFT_RESET (CONTROL bit 0) set to 1
     - until STATUS bit 0 reads 0
     - in the order below, after SOFT_RESET is written 0
     - the data path, not the registers, SPI, TAP or MBIST controller

The minimum lengths are those of the interface specification, section Resets.
Release follows this order after ``rst_n`` rises or SOFT_RESET is cleared:

1. After ``rst_n`` rises, the registers and the SPI slave leave reset on the
   second ``clk`` edge and ``out_clk`` starts. The data path's ``clk`` side
   leaves reset one cycle later, or one cycle after SOFT_RESET is written 0,
   but never while MBIST runs.
2. Each lane clears its three memories, which takes about 520 ``clk`` cycles
   (STATUS bit 7).
3. The ``ddc_clk`` side is then let go and leaves reset two ``ddc_clk`` edges
   later. The branch ports take bytes from the next frame pulse on.

The chip is ready for frames when STATUS bits 0, 1 and 7 read 0. The first SPI
transfer after ``rst_n`` must begin with ``spi_cs_n`` high for 3 ``clk``
cycles. ``trst_n`` may be tied high, since ``rst_n`` also resets the TAP. With
``tck`` stopped the TAP stays in reset, and with ``ddc_clk`` stopped only the
branch side stays in reset while STATUS bit 0 stays 1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Mode
     - Period
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``, north
     - ``func``, ``mbist``
     - 8.6806 ns
     - 115.2 MHz
     - 0.2605 ns
     - 0.05 ns
   * - ``clk``
     - ``clk``, north
     - ``shift``
     - 25.0 ns
     - 40 MHz
     - 1.2 ns
     - 0.05 ns
   * - ``ddc_clk``
     - ``ddc_clk``, west
     - ``func``, ``mbist``
     - 16.276 ns
     - 61.44 MHz
     - 0.4883 ns
     - 0.05 ns
   * - ``tck``
     - ``tck``, south
     - every mode
     - 100 ns
     - 10 MHz
     - 3.0 ns
     - 0.05 ns
   * - ``out_clk``
     - ``out_clk``, east (output)
     - ``func``, ``mbist``
     - 34.722 ns
     - 28.8 MHz
     - 1.0417 ns
     - 0.05 ns
   * - ``out_clk``
     - ``out_clk``, east (output)
     - ``shift``
     - 100 ns
     - 10 MHz
     - 4.8 ns
     - 0.05 ns

``clk``, ``ddc_clk`` and ``tck`` are mutually asynchronous, and every crossing
between them ends on a synchroniser or a qualified FIFO word within 8 ns.
``out_clk`` is ``clk`` divided by 4 and is generated inside. In ``shift`` the
branch clock domain runs on ``clk`` and ``ddc_clk`` is not used.

The constraints give no clock waveform, so every clock is timed with a 50%
duty cycle, and the specification states no tolerance on it. ``tdo`` is
launched on the falling edge of ``tck`` and timed to the next rising edge, so
a low phase of ``tck`` shorter than half its period takes time from that path,
which had 0.32 ns of slack at the slow corner in run r09. ``out_clk`` is high
for two ``clk`` cycles and low for two.

The specification states no jitter for any clock. The only allowance for it
is the setup uncertainty of 3% of each functional period and the hold
uncertainty of 50 ps in the table, so the board's clocks are assumed to stay
within them.

.. list-table:: Clock trees at the register clock pins, run r14 (extracted
   parasitics, ns)
   :header-rows: 1

   * - Clock
     - Registers
     - Skew, slow
     - Skew, fast
     - Mean insertion, slow
     - Mean insertion, fast
   * - ``clk``
     - 12,772
     - 0.468
     - 0.632
     - 4.252
     - 2.010
   * - ``ddc_clk``
     - 364
     - 0.372
     - 0.238
     - 2.174
     - 1.026
   * - ``tck``
     - 86
     - 0.425
     - 0.173
     - 1.037
     - 0.469

The skew of ``clk`` and ``ddc_clk`` is limited to 0.5 ns at the slow corner,
which both meet in run r14; ``clk`` spreads further at the fast corner (see
Known limitations and open items). No register or latch clock pin exceeds
150 ps of slew at the typical corner (worst 129.3 ps, sign-off, run r14).

Port timing at the pins
-----------------------

Every budget counts from its clock's edge at the clock pin, so the board sees
the figures at the pads.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Maximum
     - Minimum
   * - ``bra_data[7:0]``, ``bra_frame``, ``brb_data[7:0]``, ``brb_frame``
       (inputs)
     - rising edge of ``ddc_clk``
     - 7.3 ns input delay
     - 1.0 ns input delay
   * - ``out_data[7:0]``, ``out_valid``
     - rising edge of ``out_clk`` at its pin
     - 13.0 ns output delay
     - 0 ns output delay
   * - ``tms``, ``tdi``
     - rising edge of ``tck``
     - 40 ns input delay
     - 0 ns input delay
   * - ``tdo``
     - rising edge of ``tck``, launched on the falling edge
     - 40 ns output delay
     - 0 ns output delay
   * - ``rst_n``, ``trst_n``, ``slot_strobe``, ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``
     - asynchronous
     - 8 ns from the pin to the first synchroniser flop
     - no hold check
   * - ``irq``, ``spi_miso``
     - asynchronous
     - 8 ns from the register to the pin
     - no hold check
   * - ``test_mode``, ``scan_en``
     - static in ``func`` and ``mbist``
     - --
     - --

The branch inputs change between 1.0 and 7.3 ns after a rising edge of
``ddc_clk`` at the pins, so they are stable from 7.3 ns after one edge until
1.0 ns after the next.

``slot_strobe`` must be held high and low for at least 3 ``clk`` cycles
each. It passes a two-flop synchroniser and an edge detector in ``clk``, so
a shorter pulse can be missed, and its decision pass is then lost with no
status.

Output port
~~~~~~~~~~~

``out_clk`` is the output of a divider flop in ``clk``, driven through an
sg13g2_buf_4 cell to its pad and declared as a generated clock on the pin.
``out_data`` and ``out_valid`` change one ``clk`` cycle after ``out_clk``
rises and are sampled by the receiver on the next rising edge of ``out_clk``.
At the pins they therefore lead that edge by about three ``clk`` cycles
(26.0 ns) and hold for about one (8.7 ns) after it, less the difference in
the chip's own delays to the two kinds of pin. A soft reset clears the two
in the same update cycle, so the rule holds for the clear too. The
constraints state this as a multicycle of 3 ``clk`` cycles for setup and
hold from the ``out_data`` and ``out_valid`` flops to ``out_clk``, and hold the data pins to the 13 ns output delay and 0 ns hold in
the table. ``out_clk`` runs whenever ``rst_n`` is high, so the receiver
qualifies every byte with ``out_valid``.

SPI
~~~

``spi_sck`` runs at ``clk`` / 8 (14.4 MHz) at most, with each level of
``spi_sck`` and ``spi_cs_n`` held for at least 3 ``clk`` cycles (26.0 ns).
The master must not change ``spi_mosi`` within 3 ``clk`` cycles after a
rising edge of ``spi_sck``. ``spi_miso`` moves at most 50.7 ns after a rising
edge of ``spi_sck`` at the pin (8 ns to the first flop, up to one ``clk``
cycle until an edge samples the new level, three ``clk`` cycles through the
synchroniser, the registered edge and the MISO register, and 8 ns to the
pin), which at the fastest ``spi_sck`` leaves at least 18.7 ns for the board and the master's setup time (interface
specification, section SPI).

In run r14 every port budget of every mode is met at every corner, the
branch input window and ``rst_n``'s 8 ns budget included (output setup
+0.334 ns at the slow corner), and every register on a port path lies within
0.75 ns of its clock's mean in every mode (sign-off clocks check).

Board loads and pads
--------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Pad cell
     - Board
   * - ``out_data[7:0]``, ``out_valid``, ``out_clk``, ``irq``, ``spi_miso``,
       ``tdo``
     - sg13g2_IOPadOut16mA
     - 10 pF load
   * - ``brb_data[7:0]``
     - sg13g2_IOPadInOut16mA, driving only while ``test_mode`` is 1
     - 0.5 pF net behind an sg13g2_buf_4-class driver, in every mode
   * - every other signal pin
     - sg13g2_IOPadIn
     - driven by an sg13g2_buf_4-class driver
   * - supplies
     - sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd,
       sg13g2_IOPadIOVss
     - --

The 10 pF load is above the 0.7 to 2.6 pF and 1.2 ns limits in the output
pads' Liberty, but within their delay tables, which reach 10 to 30 pF. The
sign-off holds those pad pins to the range of their tables instead of their
Liberty limits.

The branch B data pins are inouts. They receive branch B bytes in ``func`` and
``mbist`` and drive the scan outputs in ``shift``, and their pads also read
the driven level back. Their 0.5 pF board net stays within the 1.2 pF that an
sg13g2_buf_4 driver may carry. Unlike the output pads, their pad pins are
held to the 1.2 ns slew limit of the pad's Liberty, which run r09 exceeds at
the typical and slow corners (see Known limitations and open items). The
down-converter must not drive them while ``test_mode`` is 1.

Test interface
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ddc_clk``, ``tck``, ``out_clk``
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - ``clk`` for every scanned flop, ``tck`` held
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the BIST ports of every macro selected

Scan
~~~~

This section describes the design from commit 23c5d09 on, which release 1.1
will carry. In release 1.0 (commit b59ba16) the TAP's reset synchronisers
are clocked by ``tck`` in test mode too, chains 3 and 4 end on them, and its
tester pulses ``tck`` with every ``clk`` in shift.

Full scan replaces every flop outside the TAP by a scan flop. The flops are
stitched by location into eight chains of about equal length, chain ``k``
from ``bra_data[k]`` to ``brb_data[k]``. In a chain the branch clock domain
comes first, then ``clk``, then the TAP's two reset synchronisers. A lockup
latch (sg13g2_dllrq_1, named ``scan_lockup_*``) joins each change of domain
and is open while the launching clock is low. ``test_mode`` selects ``clk``
for the branch clock domain (``u_ddc_clock_mux``) and for the TAP's reset
synchronisers (``u_tap_clock_mux``), so every chain flop shifts on ``clk``.
It also drives the resets straight from ``rst_n`` and ``trst_n``, past their
synchronisers. ``scan_en`` opens every clock gate.

.. list-table:: Scan chains, read from the stitching report in run r20's build (commit b01de49), the same as in run r17 (commit 97aead7) and at the placement of commit 23c5d09
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Branch clock domain
     - ``clk``
     - TAP reset synchronisers
     - Lockup latches
   * - 0
     - ``bra_data[0]``
     - ``brb_data[0]``
     - 1,642
     - 180
     - 1,462
     - 0
     - 1
   * - 1
     - ``bra_data[1]``
     - ``brb_data[1]``
     - 1,643
     - 65
     - 1,578
     - 0
     - 1
   * - 2
     - ``bra_data[2]``
     - ``brb_data[2]``
     - 1,642
     - 109
     - 1,533
     - 0
     - 1
   * - 3
     - ``bra_data[3]``
     - ``brb_data[3]``
     - 1,642
     - 3
     - 1,639
     - 0
     - 1
   * - 4
     - ``bra_data[4]``
     - ``brb_data[4]``
     - 1,640
     - 4
     - 1,632
     - 4
     - 2
   * - 5
     - ``bra_data[5]``
     - ``brb_data[5]``
     - 1,644
     - 1
     - 1,643
     - 0
     - 1
   * - 6
     - ``bra_data[6]``
     - ``brb_data[6]``
     - 1,643
     - 1
     - 1,642
     - 0
     - 1
   * - 7
     - ``bra_data[7]``
     - ``brb_data[7]``
     - 1,644
     - 1
     - 1,643
     - 0
     - 1
   * - all
     -
     -
     - 13,140
     - 364
     - 12,772
     - 4
     - 9

A chain that holds flops of the TAP's reset synchronisers (``u_tap_reset_sync``
and ``u_tap_chip_reset_sync``) ends on one of them, and never on a first stage
(``sync_meta``). In the placement above all four are in chain 4, which ends
on ``u_tap_chip_reset_sync.sync_out``, and every other chain ends on a
``clk`` flop. The TAP itself is not scanned. Chains are stitched by location
after placement, so the order of the flops is read from the stitching report
of each run (``scan_chains.txt`` beside the final netlist). The forwarded
clock's divider (``u_core.u_output.clock_high``, chain 7 in r09) passes its
chain on from its
inverted output, so that the forwarded clock's net carries no scan load; the
report marks it ``inverted``, and the bits behind it in that chain come out
inverted.

The shift constraints give the tester 40% of the ``clk`` period on each side:

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Maximum
     - Minimum
   * - ``bra_data[7:0]``, ``bra_frame``, ``brb_data[7:0]`` (read back by
       their pads), ``brb_frame``, ``scan_en``, ``rst_n``
     - rising edge of ``clk``
     - 10 ns input delay
     - 0 ns input delay
   * - ``brb_data[7:0]`` (scan out)
     - rising edge of ``clk``
     - 10 ns output delay
     - 0 ns output delay

Through shift and capture the tester holds ``test_mode``, ``rst_n`` and
``trst_n`` at 1 and pulses ``clk`` once in every shift cycle. ``tck`` is held
still, since no chain flop is clocked by it in test mode, and ``ddc_clk`` is
not needed. The tester does not drive ``brb_data``, since the pads drive it
while ``test_mode`` is high. The shift constraints still time ``tck`` at
100 ns with its JTAG budgets, for the TAP alone.

The project's scan-shift simulation (``make scan-shift``) holds every other
input at 0, ``tck`` included, and pulses ``clk`` alone. It first traces the
clock of every chain flop and lockup latch to its pad with ``test_mode`` at
1, and fails if any of them is not ``clk``. On the placed netlist of commit
23c5d09 all eight chains (13,140 flops) return their pattern after exactly
their length.

MBIST
~~~~~

MBIST runs March C- at ``clk`` speed on all eight macros at once. A run is
accepted only while SOFT_RESET is 1 and the data path is in reset, so a run
requested over JTAG also needs SOFT_RESET set over SPI first. A request at any
other time is refused (MBIST_RESULT bit 15 and STATUS bit 5). March C- makes
5,120 operations on a 512-word macro and 640 on the loop state, and in the
simulation of run r09's final netlist a run keeps STATUS bit 2 (busy) high for
5,127 ``clk`` cycles (44.5 us at 115.2 MHz). A run destroys the contents of
every macro, and the memories are cleared again when the data path leaves
reset, with the loop state empty.

Over SPI:

1. Write CONTROL = 1 and wait until STATUS bit 1 reads 1 and bit 0 reads 0.
2. Write MBIST_CONTROL = 1. STATUS bit 2 (busy) then reads 1.
3. Wait for MBIST_RESULT bit 13 (done), or for ``irq`` with IRQ_ENABLE bit 2
   set (IRQ_STATUS bit 2).
4. Read MBIST_RESULT. Bit 14 is pass, and bits 7 to 0 are the fail bits of
   the macros in the table below.
5. Write CONTROL = 0 and wait until STATUS bits 0, 1 and 7 read 0.

Over JTAG, after step 1 over SPI:

1. Load IR 1000 (MBIST_START) and shift a 1 into its 1-bit data register.
   Update-DR toggles the request, which ``clk`` synchronises.
2. Load IR 1001 (MBIST_STATUS). Capture-DR samples MBIST_RESULT bits 15 to 0
   through a two-flop synchroniser on ``tck``, and the 16 bits leave on
   ``tdo`` with bit 0 first. Repeat until bit 13 (done) reads 1.

A request from SPI and one from the TAP in the same cycle start one run. The
request toggle is reset by ``rst_n`` only, so a TAP reset never starts a run,
and a TAP reset during a run leaves it running. The done bit follows the fail
bits by one cycle, so a read that shows done also shows the final fail bits.

.. list-table:: MBIST fail bits in MBIST_RESULT and MBIST_STATUS
   :header-rows: 1

   * - Bit
     - Instance
     - Macro
     - Content
   * - 0
     - ``u_core.u_lane[0].u_filter_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 0 filter history
   * - 1
     - ``u_core.u_lane[0].u_corr_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 0 correlator history
   * - 2
     - ``u_core.u_lane[0].u_slot_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 0 slot buffer
   * - 3
     - ``u_core.u_lane[1].u_filter_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 1 filter history
   * - 4
     - ``u_core.u_lane[1].u_corr_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 1 correlator history
   * - 5
     - ``u_core.u_lane[1].u_slot_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - lane 1 slot buffer
   * - 6
     - ``u_core.u_loop_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - loop state
   * - 7
     - ``u_core.u_out_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - output buffer

Bits 11 to 8 read 0 with two lanes. The TAP has no boundary-scan register.
In the simulation of run r09's final netlist every macro passes over JTAG and
over SPI, and a copy with bit 37 of ``u_core.u_lane[1].u_corr_ram`` stuck at 1
sets fail bit 4 alone.

Process-monitor keep-out
------------------------

A 250 um square at the northeast corner of the core is kept free for a process
monitor that is added at tapeout. In run r09 it spans (2191.28, 2191.88) to
(2441.28, 2441.88) um from the die's lower left corner, and no instance
overlaps it. Its north and east edges are the core's edges, with the core ring
outside them.

The floorplan puts a hard placement blockage and routing obstructions on
Metal1 to Metal5 over the whole square, and the rows end at its edges, so no
cell or Metal1 rail enters it. The power straps pass over it:

.. list-table:: Supply shapes over the keep-out, run r09
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Straps
   * - TopMetal1
     - north to south
     - 4 um
     - 7 ``VDD`` and 7 ``VSS``, in pairs at 37.8 um pitch
   * - TopMetal2
     - east to west
     - 10 um
     - 6 ``VDD`` and 7 ``VSS``, in pairs at 37.8 um pitch
   * - TopVia2
     - --
     - --
     - 42 ``VDD`` and 49 ``VSS`` via arrays where the straps cross

In run r09 the strap trim took out the ``VDD`` TopMetal2 strap of the
northernmost pair, so the ``VSS`` strap at y = 2416.46 um has no partner. The
grid puts no TopVia1 and no shape on Metal5 or below in the square, and only
the NWell of the cells at the row ends reaches 0.16 um into it along its west
edge. A monitor would join the supply through its own via stacks up to the
TopMetal1 straps that cross it.

The final GDS of run r09 has fill in the keep-out, as everywhere inside the
seal ring: Activ and GatPoly squares, Metal1 to Metal5 fill of about
22,300 um2 a layer (36% of the square) and TopMetal1 fill. This fill has to be
taken out where the monitor is placed.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Contents
   * - ``mcrx_chip.gds``
     - --
     - final layout with seal ring and fill
   * - ``mcrx_chip.lef``
     - --
     - abstract of the die: outline, a pin on each bond pad, and obstructions
       including the keep-out
   * - ``mcrx_chip.v``
     - --
     - netlist without fill, antenna diodes, I/O fillers, corner cells and
       bond pads
   * - ``mcrx_chip.physical.v``
     - --
     - netlist with every placed cell
   * - ``mcrx_chip.nom.spef``
     - --
     - parasitics extracted with the platform's rules
   * - ``mcrx_chip.<corner>.spef``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - the nominal extraction with its capacitance 1.12, 1 and 0.88 times and
       its resistance unchanged, as the sign-off timing reads it
   * - ``mcrx_chip.<corner>.lib``
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - timing model in ``func`` with propagated clocks, written in a session
       of its own for each corner with that corner's SPEF
   * - ``mcrx_chip.<mode>.sdc``
     - ``func``, ``shift``, ``mbist``
     - constraints of the mode, its files joined in the order that the
       sign-off reads them

Timing models
~~~~~~~~~~~~~

Each model is the cell ``mcrx_chip`` of the library ``mcrx_chip_<corner>``,
written by OpenROAD's ``write_timing_model`` from the final layout. Its
session loads the libraries and the SPEF of that corner alone, because with
several corners loaded the fast view takes the slow corner's delays. The
session reads the ``func`` constraints with every clock propagated.

The constraints' ``set_driving_cell`` is left out of that session. With it,
``write_timing_model`` adds the driver's delay into the pad to every arc of a
port, the clock ports included, and a top that states the board's driver again
counts it twice. Every arc of a model therefore starts at the pin with an
ideal edge, and an integrator must add back the board's driver at each input.
Its delay into the pin capacitance of the model (0.240 to 0.244 pF on the
sg13g2_IOPadIn pins, 0.278 to 0.292 pF on ``brb_data``) is added by the timer
when the top states the same ``set_driving_cell -lib_cell sg13g2_buf_4`` as
the ``func`` constraints. Its slew also lengthens the I/O cell's own delay,
which the model's scalar arcs cannot show. That share is the driver column of
the comparison below, and it must be added by hand. At the slow corner the
models read setup 0.659 to 0.660 ns short on ``brb_data``, whose driver also
carries the 0.5 pF board net, up to 0.157 ns short on the other inputs, and
clock to output up to 0.122 ns short.

``out_clk`` is timed from ``clk``. The generated clock on the ``out_clk`` pin
is deleted before the model is written, because a clock generated on an
output port would otherwise be timed from that port itself. ``out_clk``,
``out_data`` and ``out_valid`` therefore all have clock-to-output arcs from
the rising edge of ``clk``. At the top, ``out_clk`` is declared again on the
model's pin with the ``create_generated_clock`` line of the ``func``
constraints, and the timer traces its latency through the model's ``clk`` to
``out_clk`` arc, so the output budget is checked against ``out_clk`` at its
pin as at sign-off.

``write_timing_model`` sets the constraints' derates aside while it writes, so
that its setup and hold values carry no on-chip variation, and a top does not
derate check arcs. It also subtracts the clock latency from paths that
``set_max_delay -ignore_clock_latency`` times without it. The model session
therefore writes the paths from every input again with the constraints back
in place, and ``scripts/views_lib.py`` sets each setup and hold value from
them, the worst path for each clock edge and data transition. An
asynchronous input's setup is then its delay from the pin to the synchroniser
flop with that flop's setup, counted from the clock's edge at its pin. The
delay arcs are written without derates and take those of the top.

``write_timing_model`` writes one table for each delay arc, from the late
arrival. The model's early clock to output is that table with the early
derate, which is later than the layout's early arrival by the table column
of the comparison below. A receiver's hold check on ``out_data``,
``out_valid`` and ``tdo`` must take that share off.

The pins of a model are those of the die. ``brb_data`` is timed as an input,
as its pads are in ``func``, and keeps the direction inout. ``test_mode`` and
``scan_en`` have no arcs, since ``func`` holds them at 0, and the supply pins
are inputs without arcs. ``clk``, ``ddc_clk`` and ``tck`` carry clock tree
path arcs with their insertion delays.

Comparison with the flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check``, run after ``make views``, compares each model with the
flat timing of the final layout. For each corner it runs four OpenROAD
sessions of one thread, three at a time. Two read the corner's libraries,
``6_final.odb`` and the corner's SPEF from ``build/views``. The other two read
a wrapper netlist whose only instance is the model. Each pair reads the
``func`` constraints once as committed and once without
``set_driving_cell``. Figures are taken at the pins, at every port, and the
worst of each port group is reported.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Clock
   * - branch
     - ``bra_data[7:0]``, ``bra_frame``, ``brb_data[7:0]``, ``brb_frame``
     - ``ddc_clk``
   * - ``out_data``, ``out_valid``
     - ``out_data[7:0]``, ``out_valid``
     - ``clk``
   * - ``out_clk``
     - ``out_clk``
     - ``clk``
   * - JTAG
     - ``tms``, ``tdi``, ``tdo``
     - ``tck``
   * - asynchronous
     - ``rst_n``, ``trst_n``, ``slot_strobe``, ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``, ``irq``, ``spi_miso``
     - each synchroniser's or register's own

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - input setup
     - time before the clock's edge at its pin by which the data must be at
       its pin, clock uncertainty left out
   * - input hold
     - time after that edge for which the data must stay
   * - clock to output max, min
     - late and early arrival at the pin from the launching edge at the
       clock pin, and for ``out_clk`` its latency as a generated clock

The model may differ from the layout by two computed shares. The driver share
of a figure is what the board's driver adds to the model less what it adds
to the layout, each taken from its pair of sessions. The table share is the
late clock to output of the layout without the driver, scaled by 0.95 / 1.05,
less its early clock to output. What is left at each port, the model without
the driver against the layout without the driver after the table share, must
be within 1 ps. A model stores its values to 0.01 ps, and the largest rest
in run r16 was 0.007 ps, while the smallest error that a wrong model
showed there was 46 ps. A figure timed against another clock than its
group's, or found on one side only, also fails the check.

Results
~~~~~~~

The figures below are from run r16, layout of release 1.0 rebuilt, with the
views and the check of this section. Every port passes at every corner.

.. list-table:: Flat and model figures at the pins, run r16 (ns, flat / model)
   :header-rows: 1

   * - Pins
     - Figure
     - Slow
     - Typical
     - Fast
   * - branch
     - input setup
     - 7.155 / 6.495
     - 4.348 / 3.929
     - 2.829 / 2.534
   * - branch
     - input hold
     - -3.342 / -3.396
     - -2.009 / -2.040
     - -1.278 / -1.296
   * - ``out_data``, ``out_valid``
     - clock to output max
     - 11.244 / 11.223
     - 7.097 / 7.093
     - 4.889 / 4.888
   * - ``out_data``, ``out_valid``
     - clock to output min
     - 8.526 / 8.584
     - 5.272 / 5.318
     - 3.632 / 3.664
   * - ``out_clk``
     - clock to output max
     - 10.171 / 10.151
     - 6.330 / 6.327
     - 4.357 / 4.356
   * - ``out_clk``
     - clock to output min
     - 9.139 / 9.184
     - 5.686 / 5.724
     - 3.914 / 3.941
   * - JTAG
     - input setup
     - 3.255 / 3.100
     - 1.997 / 1.879
     - 1.293 / 1.197
   * - JTAG
     - input hold
     - -0.581 / -0.637
     - -0.331 / -0.363
     - -0.193 / -0.211
   * - JTAG
     - clock to output max
     - 6.666 / 6.545
     - 4.121 / 4.031
     - 2.850 / 2.772
   * - JTAG
     - clock to output min
     - 5.730 / 5.678
     - 3.351 / 3.304
     - 2.224 / 2.178
   * - asynchronous
     - input setup
     - 6.934 / 6.920
     - 4.216 / 4.213
     - 2.691 / 2.689
   * - asynchronous
     - clock to output max
     - 10.418 / 10.397
     - 6.503 / 6.499
     - 4.523 / 4.522

.. list-table:: Computed shares of model minus flat, run r16 (ns, driver or driver + table)
   :header-rows: 1

   * - Pins
     - Figure
     - Slow
     - Typical
     - Fast
   * - branch
     - input setup
     - -0.660
     - -0.419
     - -0.294
   * - branch
     - input hold
     - -0.054
     - -0.031
     - -0.019
   * - ``out_data``, ``out_valid``
     - clock to output max
     - -0.021
     - -0.003
     - -0.001
   * - ``out_data``, ``out_valid``
     - clock to output min
     - 0.033 + 0.025
     - 0.028 + 0.018
     - 0.017 + 0.014
   * - ``out_clk``
     - clock to output max
     - -0.021
     - -0.003
     - -0.001
   * - ``out_clk``
     - clock to output min
     - 0.033 + 0.012
     - 0.028 + 0.010
     - 0.017 + 0.009
   * - JTAG
     - input setup
     - -0.155
     - -0.118
     - -0.096
   * - JTAG
     - input hold
     - -0.055
     - -0.031
     - -0.019
   * - JTAG
     - clock to output max
     - -0.122
     - -0.091
     - -0.078
   * - JTAG
     - clock to output min
     - -0.054 + 0.003
     - -0.051 + 0.004
     - -0.050 + 0.004
   * - asynchronous
     - input setup
     - -0.014
     - -0.003
     - -0.002
   * - asynchronous
     - clock to output max
     - -0.021
     - -0.003
     - -0.001

Before this correction the models took their setup and hold values straight
from ``write_timing_model``. ``make views-check`` then failed at 138 port
figures. The setup and hold of the clocked inputs were short by their
paths' on-chip variation, and the setup of the asynchronous inputs by their
synchroniser's clock latency, up to 4.347 ns (``slot_strobe``, slow). The
clock-to-output arcs matched already.

A model written with the board's driver left in, as a test of the check,
fails it at 70 port figures at the slow corner, by 82 to 1,181 ps. Its clock
to output is 0.297 ns late on every output, the driver's delay at ``clk``.

.. list-table:: Worst rest at a port before and after the correction, run r16 (ns)
   :header-rows: 1

   * - Pins
     - Figure
     - Slow, before
     - Slow, after
     - Fast, before
     - Fast, after
   * - branch
     - input setup
     - -0.467
     - 0.000
     - -0.197
     - 0.000
   * - branch
     - input hold
     - -0.422
     - 0.000
     - -0.183
     - 0.000
   * - JTAG
     - input setup
     - -0.214
     - 0.000
     - -0.087
     - 0.000
   * - JTAG
     - input hold
     - -0.129
     - 0.000
     - -0.054
     - 0.000
   * - asynchronous
     - input setup
     - -4.347
     - 0.000
     - -2.002
     - 0.000

Known limitations and open items
--------------------------------

Release 1.0 is commit b59ba16. Its run, r15 (run record r15), was ``make
signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit with
an empty build folder: ``SIGNOFF PASS mcrx_chip: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, and every own check passes. Its layout is
that of run r14 to the last element. The table holds what is still open or
thin on it, each with its figure; none is a failing check. The functional
limitations of the receiver are listed in the design plan, section Known
limitations. The hand-off views were written from r15's layout by ``make
views``; they are not committed.

.. list-table:: Open and thin items, release 1.0 (run r15)
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Cause
   * - Hold in ``shift`` at the fast corner
     - +0.008 ns on branch B's read-pointer synchroniser (``u_rd_gray_sync.sync_meta[4]``), removal of ``rst_n`` at the ddc reset synchroniser +0.049 ns
     - 0 ns
     - met, with little margin: the ECO's hold pass reads the fast corner on the extraction as written, while sign-off takes 0.88 times its capacitance
   * - ``clk`` skew at the fast corner
     - 0.632 ns (0.468 ns slow, which meets the plan's bound)
     - --
     - the tree stage ``clkbuf_6_7_0_core_clk_regs`` stands south of lane 0's SRAM stack and its eight loads north of it; its 2,086 um net (0.45 pF, 0.80 ns of slew at the far end, fast) takes 0.42 ns of wire delay, which shrinks less from slow to fast than the buffers do (run record r15)
   * - Slew at the branch B data pads
     - 2.62 to 2.71 ns slow, 1.37 to 1.44 ns typical, at all eight pad pins (r09)
     - 1.2 ns
     - the pad cell's three-state disable arc from ``c2p_en``, which its Liberty gives 1.1 to 1.4 ns at typical at any load; listed under the sign-off's pad pins, whose slew it does not judge
   * - Extra DRC rules at the release
     - not run in r15 (the sign-off leaves them out at a release of over 10,000 cells)
     - --
     - read clean in r14's full sign-off, on a GDS with the same elements
   * - Markers inside the kit's pad cells
     - 825 Pad.fR, where a bond pad meets its I/O cell (r09)
     - --
     - inside the kit's pad cells, not counted by the sign-off
   * - Metal fill coupling
     - fill kept 1.68, 0.63, 0.84, 1.26 and 1.68 um from signal wires on Metal1 to Metal5, and 0.42 um from supply metal
     - --
     - the sign-off parasitics are extracted without fill, so its coupling is not in the slack; a bound on it was read on run r08 only
   * - Standard cells
     - 102,358 placed besides fill, decap, antenna diodes, pads and SRAMs (r15)
     - about 30,000 (estimate)
     - mostly flops of the per-carrier and per-stream state (run record r01)
