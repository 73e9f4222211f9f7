MCRX receiver: interface specification
======================================

This document specifies what is seen at the pins and registers of
``mcrx_chip``, fully enough to verify the chip from. The arithmetic of the
data path, which fixes the symbols and figures on the output port, is in the
design plan under Data flow.

Ports
-----

All signal pins are 3.3 V I/O cells of the kit. Inputs without a clock are
synchronised inside.

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Dir
     - Clock
     - Function
   * - ``ddc_clk``
     - west
     - in
     - --
     - 61.44 MHz branch clock from the down-converter
   * - ``bra_data[7:0]``
     - west
     - in
     - ``ddc_clk``
     - branch A byte; scan inputs in test mode
   * - ``bra_frame``
     - west
     - in
     - ``ddc_clk``
     - branch A frame pulse, with the first byte of a frame
   * - ``brb_data[7:0]``
     - north
     - inout
     - ``ddc_clk``
     - branch B byte; scan outputs, driven only while ``test_mode`` is 1
   * - ``brb_frame``
     - north
     - in
     - ``ddc_clk``
     - branch B frame pulse
   * - ``clk``
     - north
     - in
     - --
     - 115.2 MHz core clock
   * - ``rst_n``
     - north
     - in
     - async
     - chip reset, active low
   * - ``slot_strobe``
     - north
     - in
     - async
     - slot boundary, rising edge; held high and low for at least 3
       ``clk`` cycles each
   * - ``out_clk``
     - east
     - out
     - --
     - ``clk`` / 4, forwarded
   * - ``out_data[7:0]``
     - east
     - out
     - ``out_clk``
     - output byte
   * - ``out_valid``
     - east
     - out
     - ``out_clk``
     - output byte valid
   * - ``irq``
     - east
     - out
     - async
     - interrupt, active high level
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - south
     - in
     - async
     - SPI slave, mode 0
   * - ``spi_miso``
     - south
     - out
     - async
     - SPI data out
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - south
     - in
     - ``tck``
     - JTAG; ``trst_n`` is asynchronous, active low
   * - ``tdo``
     - south
     - out
     - ``tck``
     - JTAG data out, changes on the falling edge of ``tck``
   * - ``test_mode``, ``scan_en``
     - south
     - in
     - static
     - test controls, 0 in functional use

Branch ports
~~~~~~~~~~~~

Bytes and frame pulses are sampled on the rising edge of ``ddc_clk``. At the
pins they change between 1.0 ns and 7.3 ns after a rising edge, so they are
stable from 7.3 ns after one edge until 1.0 ns after the next. A frame is
128 bytes on consecutive cycles: carriers 0 to 31, each as I high, I low, Q
high, Q low, with the frame pulse high with the first byte only. Branch A
and branch B send their frames in the same cycles, or one at most 8
``ddc_clk`` cycles after the other. While the ``ddc_clk`` side is in reset
both ports ignore their pins, and after it leaves reset they take bytes only
from the next frame pulse. A frame pulse in the middle of a frame restarts
the carrier count at 0, and bytes after the 128th byte of a frame are
ignored until the next frame pulse. A carrier that gets no bytes of a frame
is not processed for that frame, its filter history keeps the sample of 64
frames before in that frame's place, and the frame still counts in ``t`` in
every lane.

Each port writes its bytes into a 16-byte FIFO that is read in ``clk``.
Since ``clk`` reads faster than ``ddc_clk`` writes, a FIFO normally holds
only a few bytes. It fills only if ``clk`` is held while bytes arrive, or if
one port's frame starts later than the other's, because the data path waits
for both branches of a carrier. A full FIFO keeps the bytes that it holds,
which are the oldest, and drops every byte that arrives until one has been
read. A frame that arrives while ``clk`` is held therefore keeps its first 16
bytes on each port (carriers 0 to 3) and loses the rest, and the next frame
pulse is taken as usual. No status bit or interrupt shows dropped bytes.

Output port
~~~~~~~~~~~

``out_clk`` runs continuously at ``clk`` / 4 while ``rst_n`` is high.
``out_data`` and ``out_valid`` change one ``clk`` cycle after ``out_clk`` rises
and are sampled by the receiver on the next rising edge of ``out_clk``. They
are specified for 13 ns output delay into 10 pF. After each decision pass the
port sends the 512 words of the output buffer, word 0 first and each word's
most significant byte first, one byte per ``out_clk`` cycle with
``out_valid`` high, 2,048 bytes without a gap. ``out_valid`` is low otherwise.
A soft reset clears ``out_data``
and ``out_valid`` in the port's next update cycle, one ``clk`` cycle after
``out_clk`` rises, so ``out_valid`` falls at most one ``out_clk`` period (4
``clk`` cycles) after the data path enters reset (STATUS bit 1), never
between updates, and stays low until the reset has ended. Only ``rst_n``
clears them at once.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of IRQ_STATUS is set whose bit in IRQ_ENABLE is
set. It comes from a register in ``clk`` and is bounded by a maximum delay
from it.

SPI
~~~

The SPI slave is mode 0 (clock idle low, data sampled on the rising edge),
most significant bit first, with ``spi_sck`` at most ``clk`` / 8 and each
level of ``spi_sck`` and ``spi_cs_n`` held for at least 3 ``clk`` cycles. All
three inputs are synchronised into ``clk`` by two flops and edges are found
in ``clk``.

A transfer is ``spi_cs_n`` low, a command byte, then 32 data bits. Command bit
7 is 1 for a read and 0 for a write, bits 6 to 0 the register address. A
write takes effect when the 32nd data bit is sampled. A transfer ended early
by ``spi_cs_n`` going high does nothing. Further 32-bit groups in the same
transfer go to the following addresses, with 0x00 after 0x7F. ``spi_miso`` is 0 during the
command byte. For a read, the register is sampled when the last command bit
is found, and ``spi_miso`` moves to its next bit on each synchronised rising
edge of ``spi_sck``, so it is stable for nearly a whole ``spi_sck`` period
before the master samples it.

Round-trip budget at ``spi_sck`` = ``clk`` / 8 (69.4 ns period):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``spi_sck`` pin to first synchroniser flop (input budget, SDC)
     - at most 8 ns
   * - wait for the first ``clk`` edge that samples the new level
     - at most 1 ``clk`` cycle, 8.7 ns
   * - two synchroniser flops, the registered edge and the MISO register
     - 3 ``clk`` cycles, 26.0 ns
   * - MISO register to ``spi_miso`` pin (output budget, SDC)
     - at most 8 ns
   * - total from the rising edge at the pin to new MISO at the pin
     - at most 4 cycles + 16 ns = 50.7 ns

The master samples the bit at the next rising edge, 69.4 ns after the edge
that moved it, which leaves at least 18.7 ns for the board and the master's
setup time. The master must not change ``spi_mosi`` within 3 ``clk`` cycles
after a rising edge of ``spi_sck``. ``spi_cs_n`` falls at least 3 ``clk``
cycles before the first rising edge of ``spi_sck`` and rises only after its
last falling edge, and ``spi_mosi`` is stable from 3 ``clk`` cycles before
each rising edge of ``spi_sck``.

JTAG
~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which reads
0001 in Capture-IR and is IDCODE after reset.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x04D43001
   * - 1000
     - MBIST_START
     - 1 bit; Update-DR with 1 toggles the MBIST request
   * - 1001
     - MBIST_STATUS
     - 16 bits, captured from MBIST_RESULT bits 15 to 0 (synchronised)
   * - 1111 and all others
     - BYPASS
     - 1 bit

The request toggle is reset by ``rst_n`` only, not by ``trst_n``, so a TAP
reset never looks like a request. The TAP is not on the scan chains.

Registers
---------

Registers are 32 bits wide. Unlisted bits and addresses read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4D435258
     - chip identity
   * - 0x01
     - CONTROL
     - RW
     - 0
     - bit 0 SOFT_RESET; bit 1 PARITY_LOAD (write 1: the next slot boundary
       sets the parity to bit 2 instead of toggling, and either value may be
       loaded; reads 1 until then; a write of 0 leaves it as it is); bit 2
       PARITY_VALUE (every write to CONTROL sets it)
   * - 0x02
     - STATUS
     - RO
     - --
     - bit 0 soft reset pending; 1 datapath in reset; 2 MBIST busy;
       3 MBIST done; 4 MBIST pass; 5 MBIST refused; 6 filter overrun
       (cleared only by ``rst_n``); 7 memory clearing (1 from the start of a
       data path reset until its clearing has ended); 8 decision pass busy; 9 output port busy;
       10 current parity
   * - 0x03
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 pass done; bit 1 filter overrun; bit 2 MBIST done
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0
     - enables for IRQ_STATUS bits 2 to 0
   * - 0x05
     - CARRIER_ENABLE
     - RW
     - 0xFFFFFFFF
     - bit c enables carrier c
   * - 0x06
     - CARRIER_DPMR
     - RW
     - 0
     - bit c set: carrier c is dPMR, else DMR; after a change of mode the
       carrier's idle counts and offsets are not specified until its first
       sync in the new mode, or until a soft reset
   * - 0x07
     - BURST_OFFSET
     - RW
     - 6
     - bits 3-0: DMR burst start in symbols after the slot boundary; a write
       of 0 stores 1 and a write above 11 stores 11
   * - 0x08
     - SYNC_THRESHOLD
     - RW
     - 0x0640044C
     - bits 12-0: least summed correlation ``V`` for a sync candidate on a
       24-symbol pattern (reset 1,100); bits 28-16: the same for a
       12-symbol pattern, whose ``V`` is doubled (reset 1,600)
   * - 0x09
     - LOOP_GAIN
     - RW
     - 0x65
     - bits 3-0 ``KDC``, bits 7-4 ``KL`` (shifts, 0 to 15)
   * - 0x0A
     - PATTERN_CONTROL
     - RW
     - 0x1111
     - for pattern j, bit ``4j`` enable, ``4j+1`` 12 symbols, ``4j+2`` dPMR
   * - 0x0B + 2j
     - PATTERN_LOW j
     - RW
     - see below
     - pattern bits 31-0
   * - 0x0C + 2j
     - PATTERN_HIGH j
     - RW
     - see below
     - bits 15-0: pattern bits 47-32
   * - 0x13
     - MBIST_CONTROL
     - W
     - 0
     - bit 0: write 1 to request a run; reads 0
   * - 0x14
     - MBIST_RESULT
     - RO
     - 0
     - bits 10-0 fail per macro (lane 0 filter, correlator, slot; lane 1
       likewise; then loop state bit ``3 * LANES``, output buffer
       ``3 * LANES + 1``); bit 12 busy, 13 done, 14 pass, 15 refused
   * - 0x15
     - FILTER_BUSY_MAX
     - RW
     - 0
     - bits 11-0: largest lane busy count of one frame since it was last
       cleared; any write clears it
   * - 0x16
     - LANE_BUSY_LAST
     - RO
     - 0
     - lane i's busy count of its last frame in bits ``12i + 11`` to ``12i``

Pattern reset values are the DMR sync patterns: pattern 0 0x755FD7DF75F7
(base station voice), 1 0xDFF57D75DF5D (base station data), 2
0x7F7D5DD57DFD (mobile voice), 3 0xD5D7F77FD757 (mobile data).

Requests on one address or resource
-----------------------------------

- A W1C write to IRQ_STATUS and a hardware event that sets the same bit in
  the same cycle: the bit ends set.
- A write to FILTER_BUSY_MAX and a lane count that ends in the same cycle:
  the count is kept as the new maximum.
- A burst read samples the next register when each word's last bit is
  found, before the master shows whether the burst goes on. No register has
  a side effect on read, so this sample is harmless.
- MBIST requests from SPI and from the TAP in the same cycle start one run.
- A slot boundary while the output port streams: its pass waits until the
  stream has ended.
- A slot boundary while a pass is still running or waiting: it is recorded
  (one deep) with its parity and starts the next pass after the current one.
  A second boundary in that time is lost and sets no flag; it still toggles
  the parity and starts a new period.
- CONTROL written more than once before a boundary while PARITY_LOAD is
  set: the last PARITY_VALUE counts. A write of PARITY_LOAD in the same
  cycle as a boundary counts for the next boundary.
- Writes to lane register fields reach the lanes within 64 cycles, and each
  lane takes them into use at the next frame's carrier 0 sample. The order
  between such a write and that frame start is free, but every carrier of
  one frame, branch A and branch B, is stored with the same value.
- Writes to CARRIER_ENABLE, CARRIER_DPMR, LOOP_GAIN and PATTERN_CONTROL
  during a decision pass: the order with the running pass is free; they
  hold fully from the next pass. LOOP_GAIN and PATTERN_CONTROL are taken
  when a pass starts, and a carrier's enable and mode bits once for each
  carrier.
- Memory priorities are in the design plan under Memories.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
     - Ports that refuse transfers during it
   * - ``rst_n`` low
     - 300 ns (3 ``tck`` periods)
     - everything, including registers and the TAP; ``clk`` and ``ddc_clk``
       logic through a synchroniser in each domain (asynchronous assertion,
       two-flop release)
     - every port; ``out_valid`` is low
   * - ``trst_n`` low
     - 200 ns (2 ``tck`` periods)
     - the TAP alone, through its synchroniser on ``tck``
     - JTAG
   * - SOFT_RESET = 1
     - until STATUS bit 0 reads 0
     - the data path (capture, demultiplexer, discriminator, lanes,
       combiner, output port and loop state flags), not the registers, SPI,
       TAP or MBIST controller
     - both branch ports; ``out_valid`` is low

Release order. ``rst_n`` and the soft reset both assert the ``ddc_clk``
side's reset at once, without a ``ddc_clk`` edge. On release the ``clk`` side
leaves reset first, clears the lane memories (about 520 cycles), and then
lets the ``ddc_clk`` side go, which leaves reset two ``ddc_clk`` edges later.
The branch ports then take bytes from the next frame pulse. STATUS bit 0 is
1 while a soft reset is requested and the ``ddc_clk`` side has not yet
confirmed it, or while the release is in progress, including while a memory
test holds the data path after SOFT_RESET is cleared. With ``ddc_clk`` stopped
only its own side stays in reset and bit 0 stays 1.

The first period after any reset has parity 0. A ``slot_strobe`` that is
already high when ``rst_n`` rises or a soft reset ends makes no boundary, so
the first boundary is the pin's next rising edge. A boundary during the
memory clearing is taken as usual (the parity toggles and a new period
begins), and its pass starts when the clearing has ended. That pass decides
an empty period, so every burst is invalid: word 0 holds only the enabled
bit and the carrier number, and words 1 to 15 are 0.

What each reset does to traffic in flight:

- ``rst_n``: everything in flight is lost. The output port stops at once.
  An SPI transfer in progress is abandoned and the next one must start with
  ``spi_cs_n`` high for 3 ``clk`` cycles.
- ``trst_n``: the TAP goes to Test-Logic-Reset and its IR to IDCODE. A
  running MBIST continues, and its request toggle is unchanged.
- Soft reset: bytes in the FIFOs, samples in the pipeline, sync candidates,
  a running or pending decision pass and a running output stream are lost.
  Register values, including those being written over SPI, are kept.

MBIST
-----

A run is requested over SPI (MBIST_CONTROL) or the TAP (MBIST_START). It is
accepted only while SOFT_RESET is 1 and the data path is in reset, and
otherwise refused: MBIST_RESULT bit 15 and STATUS bit 5 are set and nothing
else happens. A request while a run is busy is refused. An accepted run clears the result, tests every macro with
March C- (write 0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; read 0) with
all-zero and all-one words, and sets done, pass and the failing macros'
bits. The data path stays in reset until the run has ended, even if
SOFT_RESET is cleared meanwhile. A run takes about 5,200 cycles. Each
wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for a cycle on each side of a
change of ``A_BIST_EN``. A run destroys every macro's contents, and the
memories are cleared again when the data path leaves reset.
