MCRX receiver: design plan
==========================

The MCRX is a 32-carrier DMR and dPMR 4FSK diversity receiver for
multi-carrier PMR repeaters. An external digital down-converter delivers
baseband I/Q of every carrier for two antenna branches. The chip turns each
carrier's two branches into frequency samples, filters them to symbols, finds
frame sync, and at each slot boundary combines the two branches and decides
32 bursts, which it reads out on a byte-wide port. It is one flat level,
``mcrx_chip``, in IHP SG13G2 with a 64-pad ring.

The port list, register map and reset behaviour are in the interface
specification. This document gives the clocks, the data path with its exact
arithmetic, the memories, the floorplan and the power grid.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``clk``
     - pad ``clk``, north
     - 8.6806 ns (115.2 MHz); 25 ns in ``shift``
     - everything not listed below
   * - ``ddc_clk``
     - pad ``ddc_clk``, west
     - 16.276 ns (61.44 MHz)
     - capture registers and the write side of both input FIFOs
   * - ``tck``
     - pad ``tck``, south
     - 100 ns (10 MHz)
     - the TAP and its data registers
   * - ``out_clk``
     - ``clk`` divided by 4, forwarded on pad ``out_clk``, east
     - 34.722 ns
     - nothing inside; a forwarded clock

``clk``, ``ddc_clk`` and ``tck`` are mutually asynchronous. The sample period
of every carrier is 3,000 ``clk`` cycles (38.4 ksps), but no logic counts it.
Work starts when a frame of samples arrives, so a testbench may send frames
faster, down to the spacing given under Frame timing.

``out_clk`` is the output of a divider flop in ``clk``, driven through a
clock buffer cell to its pad, and is declared as a generated clock on the
port. Output data changes one ``clk`` cycle after ``out_clk`` rises, so it has
three ``clk`` cycles of setup to the next rising edge and one of hold. The SDC
states this as a multicycle path between ``clk`` and ``out_clk``, and the
testbench asserts the phase at the pins.

Crossings use two-flop synchronisers for single bits, Gray-coded pointers for
the input FIFOs and qualified data for FIFO words. Each crossing is bounded
by ``set_max_delay`` of 8 ns.

Each of the wrappers' clock gates is open only while its block has work: the
discriminator and each lane's datapath from a frame's first sample until the
lane has finished with it, the combiner during a decision pass, and the output
port while it streams. While a block is idle, the registers behind its gate
keep every value that a later result uses, so the gates save power and change
no result.

Clock trees
~~~~~~~~~~~

Skew between edge-triggered registers is bounded at 0.5 ns for ``clk`` and
for ``ddc_clk`` at the slow and at the fast corner, on the parasitics that
sign-off extracts and times with. For ``clk`` the period of 8.68 ns less
its 0.26 ns setup uncertainty leaves 8.42 ns, of which the logic, flop delay
and setup take about 7.5 ns (section Timing), so 0.5 ns of skew keeps about
0.4 ns of margin on a path that launches late and captures early. On the
hold side, 0.5 ns is about the least delay that a short path between
registers has at the fast corner without added buffers. A register on a
port path must also lie within 0.75 ns of its clock's mean arrival, which a
total spread of 0.5 ns keeps. For ``ddc_clk`` the branch input window leaves
0.5 ns of hold margin at the fast corner at the capture registers, which the
same bound keeps. ``tck`` needs no bound beyond its timing checks. The lockup
latches open on the falling edge, half a period from the flops, and are
reported apart from the skew. ``scripts/clock_report.py`` measures every
register clock pin at both corners on the final layout, with sign-off's own
slow and fast SPEF, and fails above these bounds. It also lists the worst
slew at an input of each tree's own cells, and fails where a tree net's
wires run over an SRAM.

The flow builds the trees from this structure:

- Every ``clk`` register sits on the ungated register tree or behind one of
  the wrappers' clock gates (discriminator, each lane's datapath, the
  combiner, the output port). Before the tree is built, each gate gets one
  copy for every compact group of its registers (at most 256 within
  400 um, split at the median along the longer side, and first at any SRAM
  that the group's registers lie on both sides of), placed at the group's
  centre, so that no gated branch crosses an SRAM stack. The tree builder
  hangs the gate copies on the macro tree with the SRAM clocks, clustered
  like registers.
- The tree builder splits the core by halves and puts branch points where
  the halves' centres fall, which can be on the far side of an SRAM stack
  from the loads (r15: ``clkbuf_6_7_0_core_clk_regs``, south of lane 0's
  stack with its eight loads north of it). The stacks' heights cut the core
  into bands, joined by the channel between the stacks
  (``flow/clock_sides.tcl``). A tree cell whose registers all lie in one band
  is placed among its loads in that band. A cell that serves several bands
  is placed in the channel, level with its loads, and drives the loads of a
  band more than 250 um away through one buffer placed among them. A chain
  of single-load repeaters is spread along an L-shaped path that meets no
  SRAM. So a path leaves the channel once, and every tree net reaches its
  loads around the SRAMs.
- After the tree, every group whose mean arrival lies more than 0.15 ns
  before the target gets buf_2 stages of about 0.1 ns each ahead of its gate,
  or ahead of the register tree's root for the ungated registers. The target
  is the register-weighted 90th percentile of the group means.
- Leaf nets whose register pins exceed the clock-slew limit get a buffer
  beside each far group of pins. Nets that feed a gate or a branch are left
  alone, since a buffer there would move a whole group.
- The ECO balances both trees again on the routed database, against the
  extracted wires (``flow/eco_clock.tcl``). Every register clock pin and
  every SRAM clock pin is a sink. The target is the latency that 99% of
  ``clk``'s sinks reach at the slow corner (97% of ``ddc_clk``'s). Each cell
  of the tree gets, as buf_2 stages of about 0.1 ns ahead of its input, the
  delay that every sink below it still needs, handed out from the root
  down, so that no sink is pushed past the target and a shared delay sits
  as high as its sinks allow. Two rounds run, the second against the delay
  that the first inserted. A register hung on a branch net whose clock pin
  is over the slew limit gets a buffer of its own beside it.
- The func pass times the nets that it changes on the placement estimate,
  which on a long branch net reads far too early. So the ECO's hold pass
  reads ``clk``'s tree again on the extracted route and touches it up: the
  high mark is the latency that 99.9% of the registers reach, the low mark
  0.45 ns below it. A register above the high mark loses balancing stages on
  its path, nearest first, one for each 0.1 ns over, as long as no register
  below a removed stage falls under the low mark; registers under the low
  mark get buf_2 stages of their own, grouped by driving net and within
  40 um, as many as they need to reach it (at most three). A register on a
  ``shift`` port path more than 0.68 ns after ``clk``'s mean there loses
  balancing stages on its own branch (at most eight registers below a
  stage, none of them pushed under the mean less 0.68 ns). The hold repair
  follows, against the changed clocks.
- Every ECO pass reads its extraction at sign-off's corners (capacitance
  1.12 times the extraction slow, 0.88 times fast). Before the setup pass the
  metal fill is drawn into the database (section Metal fill), so that the
  last two passes read its capacitance. The setup pass reads ``func``: a leaf
  net whose far register pins exceed 0.17 ns of slew gets a buffer beside
  them, and so does a register or lockup latch hung on a branch net; setup
  is then repaired by sizing and buffering, and ``func`` hold to 0.05 ns.
  The close pass, the last to change cells, repairs hold and removal in
  ``shift`` and then in ``func`` to 0.05 ns, takes the fill out, routes what
  both passes changed, and the fill is drawn again on the result.
- In ``shift`` the branch registers take ``clk`` through the test clock
  multiplexer, above their own tree of about 2.5 ns at the slow corner. The
  tree builder hangs the multiplexer's ``clk`` input on a leaf like any
  sink, which put the 364 branch registers about 1.5 ns after ``clk``'s
  mean in run r17, beyond the 0.75 ns port bound. Before its hold repair,
  the close pass moves that input to a buf_8 of its own on the ``clk`` tree
  net whose arrival brings the branch registers' mean nearest to the mean
  of the other registers, among the tree buffers within 800 um of the
  multiplexer with no SRAM in the box between them
  (``::mcrx_eco_retap_test_clock``). In ``func`` the input is not selected.

.. list-table:: Insertion and skew at the register clock pins, run r14, extracted parasitics (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Least
     - Mean
     - Most
     - Skew
   * - ``clk``
     - slow
     - 12,772
     - 4.079
     - 4.252
     - 4.547
     - 0.468
   * - ``clk``
     - fast
     - 12,772
     - 1.855
     - 2.010
     - 2.487
     - 0.632
   * - ``ddc_clk``
     - slow
     - 364
     - 1.985
     - 2.174
     - 2.357
     - 0.372
   * - ``ddc_clk``
     - fast
     - 364
     - 0.905
     - 1.026
     - 1.143
     - 0.238
   * - ``tck``
     - slow
     - 86
     - 1.022
     - 1.037
     - 1.447
     - 0.425
   * - ``tck``
     - fast
     - 86
     - 0.456
     - 0.469
     - 0.629
     - 0.173

Both clocks meet their bound at the slow corner in run r14 (``clk`` and
``tck`` as in r13; ``ddc_clk`` fell from 0.466 ns as branch B's FIFO
``entry[129]`` lost a stage). The ten lockup latches open between 4.99 and
5.02 ns (``clk``) and 2.82 and 2.97 ns (``ddc_clk``) at the slow corner. No
register or latch clock pin exceeds 150 ps at the typical corner in r14
(worst 129.3 ps, sign-off).

How the figures came there. In r09, after the tree, on the placement
estimate, the gate groups lay within 0.2 ns of one another and ``clk`` had
0.66 ns of skew; after routing the group means spread from 3.21 to 4.07 ns
(skew 1.124 ns), since the groups were balanced against estimated wires. The
ECO's balancing on the routed database brought it to 0.668 ns (r10, before
its hold pass) and 0.824 ns on the final layouts of r11 and r12, whose
latest register, lane 0's correlator-history ``rdata[0]`` at 4.770 ns, sat
behind two stages that the func pass had sized on an estimated branch net
(run record r12). The touch-up on the extracted route took those out and
raised the earliest registers: 0.458 ns in r13, 0.468 ns in r14 after the
setup pass's sizing and slew buffers. At the fast corner ``clk``
reads 0.632 ns in r13 and r14 (0.795 ns in r12), its latest register lane 0's
``rdata[2]`` on the same long branch net, which the tree step placed south
of the SRAM stack with every load north of it; the plan's bound is at the
slow corner, and the fast-corner spread is listed as open.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all four
   * - ``shift``
     - 1
     - free (shift and capture both timed)
     - ``clk`` at 25 ns drives every scanned flop, through the test clock
       muxes where needed; ``tck`` is held
   * - ``mbist``
     - 0
     - 0
     - as ``func``, with the MBIST enable held at 1 by case analysis

In ``shift`` the reset synchronisers are bypassed, so ``rst_n`` controls the
resets directly, and the TAP stays on ``tck`` and off the scan chains. Full
scan replaces every flop outside the TAP by a scan flop, stitched into eight
chains by location, in on ``bra_data[7:0]`` and out on ``brb_data[7:0]``.
The branch B data pads drive only while ``test_mode`` is 1. Lockup latches
join chain sections of different clock domains, and no chain ends on the
first stage of a synchroniser.

The statement of work asks for scan shift at 25 MHz (40 ns), and the
constraints time ``clk`` at 25 ns in ``shift``, so every shift and capture
path that meets 25 ns also meets 40 ns. Test mode clocks the TAP's two reset
synchronisers from ``clk`` through a test clock mux of their own
(``u_tap_clock_mux``), as it does the branch clock domain, so no chain flop
is clocked by ``tck`` and ``tck`` is held through shift and capture. The
shift constraints keep ``tck`` at its JTAG period of 100 ns with its port
budgets, which the specification requires in every mode. Timing ``tck`` at
the shift rate instead would not meet them, because the falling-edge
``tdo`` flop cannot reach its pad within 40% of a 25 ns period.

Data flow
---------

Carriers are split over ``LANES`` lanes in contiguous blocks (two lanes:
carriers 0 to 15 and 16 to 31). A stream is one carrier on one branch, and
its number within the chip is ``{carrier[4:0], branch}`` with branch A as 0.
Arithmetic below is two's complement. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity), ``sat(n)`` clamps a value to the range of
an n-bit signed number less its most negative value (for 8 bits, -127 to
127), and every divide is an integer divide rounding towards zero.

Input capture
~~~~~~~~~~~~~

Each branch port sends one frame per sample period: 128 bytes on consecutive
``ddc_clk`` cycles, carriers 0 to 31, each as I high, I low, Q high and Q low.
The frame pulse marks the first byte. The capture registers sample the byte
and frame pulse on the rising edge of ``ddc_clk`` and write them into a
16-entry asynchronous FIFO. After the ``ddc_clk`` side leaves reset the port
takes bytes only from the next frame pulse.

In ``clk`` the demultiplexer assembles each branch's bytes into 16-bit I and
Q words. A frame pulse restarts that branch's carrier count at 0. Branch A and
branch B words of the same carrier are paired and passed on as two samples,
A first, so samples leave the demultiplexer in stream order 0, 1, 2, ... 63.
Branch A and branch B must therefore send their frames in the same cycles,
or one at most 8 ``ddc_clk`` cycles after the other.

Slot timer
~~~~~~~~~~

``slot_strobe`` is synchronised into ``clk``. Its rising edge is the slot
boundary. The synchroniser and the edge detector leave reset high, so a pin
that is already high when ``rst_n`` rises or a soft reset ends makes no
boundary. It starts a decision pass over the period that has just ended, and
the first frame whose carrier 0 sample leaves the demultiplexer after the
boundary is frame 0 of the new period. Each period has its parity, which is 0 after chip reset and after soft
reset, since the slot timer belongs to the data path. Frames before the
first boundary form a period of parity 0. At each
boundary the parity toggles, unless a write to CONTROL has requested a
parity value, which it then takes. Within a period the lanes count frames
from 0 (``t``, 11 bits). Every lane counts every frame at its carrier 0
sample, also a frame that brings the lane none of its own samples. A period
holds 1,152 frames (144 DMR symbols of 8 samples, or 72 dPMR symbols of 16
samples). Frames past 1,151 are processed but store no symbol, however long
the period is. After frame 2,031 the count repeats 2,016 to 2,031 instead of
wrapping, so ``t`` mod 16 keeps counting for the correlator phase, and a
commit in such a frame keeps a ``t_c`` past 1,151 (a DMR commit is dropped,
a dPMR record takes position 71). A shorter period is legal: positions that
it does not write keep their old contents.

Discriminator
~~~~~~~~~~~~~

One vectoring CORDIC serves both branches, one sample a cycle, with at most
two iterations a stage.

1. Pre-rotation: with ``x``, ``y`` 18-bit signed, if I < 0 then ``x = -I``,
   ``y = -Q``, ``z = 32768``; otherwise ``x = I``, ``y = Q``, ``z = 0``.
   ``z`` is 16 bits and wraps.
2. Iterations i = 0 to 13: if ``y >= 0`` then ``x += y >>> i``,
   ``y -= x >>> i``, ``z += atan[i]``; otherwise ``x -= y >>> i``,
   ``y += x >>> i``, ``z -= atan[i]``. Both updates use the values from
   before the iteration. ``atan[i] = round(atan(2^-i) * 65536 / (2*pi))``:
   8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
3. Phase is ``z``. Magnitude is ``mag = min(255, x >> 8)`` (8 bits).
4. The frequency sample is ``f = (z - previous_z[stream])`` taken as a 16-bit
   signed value, and ``previous_z[stream]`` becomes ``z``. The 64 previous
   phases are flops, 0 after reset.

Full DMR deviation (+3 at 1,944 Hz) gives ``f`` of about 3,318.

Lane
~~~~

Each lane takes the samples of its carriers and starts each frame at the
frame's carrier 0 sample. Per frame it writes every
stream's sample into the filter history, then, for each enabled carrier in
order and for branch A then branch B, computes one filter output and runs the
correlator, power average, timing tracker and slot writer on it. Disabled
carriers keep their history writes and nothing else.

*Symbol filter.* A 64-tap root-raised-cosine filter (roll-off 0.2) on one
16 x 16 multiply-accumulate, one tap a cycle:

``y = sat(16)((sum over k = 0..63 of h[k] * x[n-k]) >>> 15)``

where ``x[n]`` is the stream's newest frequency sample. The coefficient sets
are generated by the coefficient generator of the reference model from the
standard root-raised-cosine response at ``t = k - 31.5`` samples with 8
samples a symbol (DMR) or 16 (dPMR), scaled so that the coefficients sum to
32,768 (DMR) or 65,536 (dPMR), and rounded to the nearest integer. The
history starts at zero. It holds 64 samples a stream and moves on by one
place at every frame start, so a stream that gets no sample in a frame keeps
the sample of 64 frames before in that place. From ``y``:

- ``soft8 = sat(8)(y >>> 5)`` goes to the slot writer (about +-103 for DMR
  +-3 and +-112 for dPMR +-3);
- ``soft5 = sat(5)(y >>> 8)`` goes to the correlator.

*Branch power.* Per stream, ``acc = acc - (acc >> 7) + mag * mag`` (24 bits,
unsigned, 0 after reset), updated with the magnitude of the stream's newest
sample before the correlator runs; the power is ``P = acc >> 8`` (16 bits).

*Correlator.* DMR carriers use every frame and phase ``p = t mod 8``. dPMR
carriers use even frames only, with ``p = (t >> 1) mod 8``. For each stream
and phase the history holds the last 24 ``soft5`` values of that phase
(``h[0]`` oldest, ``h[23]`` newest; zero after reset) and an 8-bit eye energy
``E``. Each use shifts ``soft5`` in and updates
``E = min(255, E - (E >> 4) + |soft5|)``.

Each of the four patterns is 24 dibits (pattern bits 47 and 46 are the oldest
symbol) with the DMR mapping 01 = +3, 00 = +1, 10 = -1, 11 = -3. A 12-symbol
pattern uses only its last 12 dibits (bits 23 to 0) against ``h[12]`` to
``h[23]``. A pattern is used for a carrier when it is enabled and its dPMR
flag equals the carrier's mode. For each used pattern j the branch
correlation is ``C_j = sum of s_i * h[i]`` over its symbols (12 bits signed).

Sync is decided once per carrier, after branch B's output of the frame:

1. ``S_j = C_j(A) + C_j(B)``, doubled for a 12-symbol pattern. The best j is
   the largest ``S_j`` (lowest j on a tie), with value ``V``.
2. If ``V`` reaches the threshold of the best pattern's length (SYNC_THRESHOLD
   has one for 24-symbol and one for 12-symbol patterns, because a doubled
   12-symbol correlation on random payload reaches about 1,450) and there is no candidate or ``V`` is larger
   than the candidate's value, the carrier's candidate becomes this one:
   value, pattern, frame ``t``, both branches' ``C_j`` and both powers.
3. A candidate is committed when the carrier has been processed four more
   times (four frames for DMR, eight for dPMR), and the candidate is cleared.
   A better candidate restarts the count. A candidate is also cleared by
   data path reset.

*Timing and idle state.* For DMR the lane keeps, per carrier and timeslot
(the period's parity), a signed timing offset ``d`` in samples (7 bits, 0
after reset) and a count ``n`` of completed periods of that timeslot since
the last one with a committed sync (3 bits, saturating at 7, 7 after reset).
For dPMR it keeps per carrier, ignoring parity, a sample phase ``d`` (4 bits)
and a count ``n`` (4 bits, saturating at 15, 15 after reset). The counts
move once per period, after the lane has decided every stream of the ended
period's last frame and before it takes the first stream of the new period's
frame 0. The count of the period that ended then becomes 0 if that period
committed a sync, and otherwise counts up. A carrier that is disabled in
frame 0 keeps its counts, and the ended period's commit no longer counts. A DMR
timeslot is idle in a period when its count, after the update at the
period's start, is 5 or more. A dPMR carrier is idle when its count is 11 or
more.

A DMR commit in period ``p`` at candidate frame ``t_c`` sets
``d = t_c - 8 * (OFFSET + 77)``, where ``OFFSET`` is the burst offset
register, since the candidate is the last of the 24 sync symbols, burst
symbol 77. The offset is not reduced modulo 8. A commit with ``d`` outside
-32 to 31 is dropped, writes nothing and does not count as a sync. A dPMR
commit sets ``d = t_c mod 16``. A new ``d`` takes effect from the next frame,
so both branches of one frame are stored with the same ``d``. Disabled
carriers keep their offsets unchanged. While a dPMR carrier is idle and has
not committed a sync in the period, ``d`` follows ``2 * best_phase``, where
``best_phase`` is the phase of largest ``E(A) + E(B)`` over the last complete
set of eight phases (lowest phase on a tie), renewed after each phase-7 use.
A commit in the same use wins, and the following stops for the rest of the
period, so the periods after a commit are sampled at its ``d``.

*Slot writer.* Every symbol is one ``soft8`` byte per stream at a position
fixed by the strobe.

- DMR, timeslot not idle: burst symbol ``k`` (0 to 131) is the sample of
  frame ``t = 8 * (OFFSET + k) + d``. Symbols 0 to 53 go to positions 0 to 53,
  symbols 78 to 131 to positions 54 to 107, and the 24 centre symbols are not
  stored.
- DMR, timeslot idle: the first half is stored at four sample phases,
  ``t = 8 * (OFFSET + k) + e`` for ``e`` in -4, -2, 0 and 2, as the 4-bit
  value ``soft8 >>> 4``. Byte ``2k`` holds ``e = -4`` in bits 3 to 0 and
  ``e = -2`` in bits 7 to 4, byte ``2k + 1`` holds ``e = 0`` and ``e = 2``.
  When a sync commits in that period, the writer compacts the first half
  with the new ``d``. Let ``d'`` be ``d``, or ``d + 1`` when ``d`` is odd,
  ``s = floor((d' + 4) / 8)`` and ``e = d' - 8 * s`` (so ``e`` is -4, -2, 0
  or 2 and ``s`` is -4 to 4). Byte ``k`` (k = 0 to 53) becomes the nibble
  of ``e`` held for index ``k + s`` (in byte ``2(k + s)`` or
  ``2(k + s) + 1``) shifted left by 4 when ``0 <= k + s <= 53``, and 0
  otherwise. The output words are built in rising order, each from the
  three words that hold its indices, which are never below it, so the
  compaction works in place. It takes about 8 cycles a word and ends before
  the first symbol of the second half is written, which follows four frames
  after the commit. Only the period's first commit compacts, and a later
  commit changes ``d`` for the second half alone. No second-half symbol is
  written before the period's first commit. After it the second half is
  stored as for a timeslot that is not idle, with ``d`` from the commit.
- dPMR: symbol ``j`` (0 to 71) of the period is the sample of frame
  ``t = 16 * j + d``. Symbols 1 to 71 go to positions 1 to 71. Symbol 0 goes
  to position 0 in a period of bank 0 and to position 72 in a period of
  bank 1, because the decision pass reads the previous period's symbol 0
  while the new period's is being written. The bank is a bit that toggles
  at every slot boundary, whatever a parity load sets, and is 0 after chip
  reset and soft reset. It travels with each frame like the parity.

*Sync record.* A commit writes one 64-bit record word for each of the
carrier's two streams: bit 0 found (1), bits 2 to 1 pattern, bits 9 to 3
position (DMR: ``d``; dPMR: ``(t_c >> 4)`` clamped to 0 to 71), bits 21 to
10 the stream's ``C_j``, bits 37 to 22 its power ``P``, other bits 0. A DMR
record is word 15 of the stream's area. A dPMR record goes to word 15 in a
period of bank 0 and word 14 in a period of bank 1. The record belongs to
the period in which the commit happens. The decision pass clears each record
that it reads.

*Busy counter.* The lane counts ``clk`` cycles from a frame's carrier 0
sample to the end of the last filter output of that frame, so lane 1's count
includes the 120 or so cycles before its own first sample arrives.
The largest count is readable as FILTER_BUSY_MAX. If a
frame starts while the filter is still busy with the previous frame, the
sticky filter overrun flag is set. A lane that waits for an enabled carrier
that a cut frame did not bring stays busy with that frame until the next
frame starts, which then sets the flag. A lane with no enabled carrier counts
only the cycles in which it skips its carriers, about 20.

*Register copies.* The register file broadcasts the fields that the lanes use
(carrier enables and modes, patterns and their controls, burst offset, sync
thresholds) on a narrow registered bus of 20 words, and each lane keeps local copies. A
register write reaches the copies within 64 cycles. Each lane takes its copies into use
only at a frame's carrier 0 sample, so every carrier of one frame, branch A and branch B,
is stored with one version, and a write that lands during a frame holds from the next.
The two lanes' copies take the same
writes, so synthesis is told to keep each lane's copy as its own rather than merge
them into one set of flops between the lanes.

*Memory clearing.* When datapath reset ends, each lane writes zeros to all
512 words of its three memories (the filter and correlator histories and the
slot buffer). The ``ddc_clk`` side stays in reset until this has finished, so
no frame is lost to it, and no decision pass starts before it has finished.

*Progress for the pass.* Each lane tells the combiner which frames of the
period that has just ended it has not finished. At the boundary a frame
whose mark is still in the discriminator, or has reached the lane but has not
begun there, is counted as not begun. The frame in work is open until the
tracker and slot writer are idle after its last filter output, and a frame
that begins while compaction of the ended frame still runs leaves the ended
frame open, with no carrier counted, until that work is out. Within the open
frame the lane counts the carriers whose writes are all done: those up to
the last branch B that the tracker took, each time the tracker and the slot
writer's record and symbol writes are idle, and never past the lowest carrier
with compaction left. At the boundary each lane also marks what that last
frame, or the one before it, can still write, with ``t`` counted at the
demultiplexer and held at 1,152 past the period's storing frames, for any
``d`` from -32 to 32:

- records and compaction, when ``t`` is within ``8 * OFFSET + 584`` to
  ``8 * OFFSET + 656`` (a DMR commit comes four frames after its candidate),
  when compaction is still pending, or when the first payload word that the
  frame can store is 0 or 1;
- otherwise DMR symbols, when ``t`` is within ``8 * OFFSET - 32`` to
  ``8 * OFFSET + 1080``, from the first payload word that a symbol of the
  frame can reach.

Decision pass
~~~~~~~~~~~~~

A boundary takes the pass slot if no pass is running or waiting, and
otherwise a one-deep record with its parity, which moves to the pass slot
when that frees. A boundary while both are taken is lost. The waiting pass
starts three cycles after its boundary at the earliest, once the output port
has finished streaming and the lane memories have been cleared, and once
the first two carriers are written. It decides the period that has just
ended, with that period's parity ``q`` and bank, and takes the lanes'
carriers in turn (0, 16, 1, 17 and so on up to 31), so that each lane's last
frame stays ahead of it. A carrier is pending while its lane has not yet
begun the ended period's last frame or has not yet finished the carrier in
it, whatever the carrier's enable bit. A pending carrier counts as unwritten
when it is dPMR or its lane's last frame can still write records. Before
each burst's cycle 0 the pass waits for the carrier that the burst prepares
to be written, and a wait also lasts until the previous burst has written
its loop state. The pass takes a carrier's enable and mode bits once, when
it requests the carrier's records after that wait, and decides the burst
with them. A pending carrier that the pass has taken as an enabled DMR
carrier, and whose lane's last frame can store only symbols, stops the
whole pass, with the combiner's clock gated, in cycle ``8 * W + 1`` of its
burst, where ``W`` is the lane's first payload word, until the lane has
finished it. No slot read is in flight and no request is held in that cycle,
so the pass goes on exactly as without the stop. For each carrier, it reads the two streams' records (DMR word 15; dPMR word
15 in bank 0, else word 14), clears them, and reads the loop state entry:
``{carrier, q}`` for DMR, ``{carrier, 0}`` for dPMR.

The loop state entry holds the DC estimate ``dc`` (16 bits signed, 6
fraction bits), the outer level ``L`` (16 bits unsigned, 6 fraction bits),
the branch A weight ``w`` (9 bits, 0 to 256) and the count ``n`` of periods
since the last sync (4 bits). A flop per entry marks it valid. Datapath reset
clears these flags, so loop state is empty after soft reset or MBIST. An
invalid entry reads as ``n`` at its maximum (7 for DMR, 15 for dPMR) and
``dc = 0``, ``L = 0`` and ``w = 0``. Word 0 of an invalid burst carries
the entry's ``w`` as read. The pass neither reads nor clears the records of
a disabled carrier, and leaves its loop state alone.

- Found (both records' found bit is 1; the records are written together):
  ``w = (256 * P_A) / (P_A + P_B)``, or 128 when both powers are 0. The level
  per branch is ``lvl = (C * 57) >> 3`` for a 24-symbol pattern and
  ``(C * 57) >> 2`` for a 12-symbol one (by PATTERN_CONTROL at the time of
  the pass), each clamped at 0 from below, and
  ``L = (w * lvl_A + (256 - w) * lvl_B) >> 8``. ``dc`` comes from the entry.
  The burst is decided and ``n`` becomes 0.
- Not found, entry valid and ``n`` at most 4 (DMR) or 10 (dPMR): decided with
  the entry's ``w``, ``L`` and ``dc``, and ``n`` counts up.
- Otherwise the burst is invalid. An entry that is valid keeps ``dc``, ``L``
  and ``w``, and ``n`` counts up, saturating.

Deciding a burst takes one symbol a cycle for 108 symbols (DMR, positions 0
to 107) or 72 (dPMR, positions 0 to 71, with symbol 0 from position 0 in
bank 0 and from position 72 in bank 1). For each symbol, with ``a`` and
``b`` the two branches' ``soft8`` values:

1. ``z = (w * a + (256 - w) * b) >>> 8`` and ``u = (z << 6) - dc``.
2. ``T = (L >> 1) + (L >> 3) + (L >> 5) + (L >> 7)`` and ``I = T >> 1``.
3. Decision: +3 if ``u >= T``, +1 if ``0 <= u < T``, -1 if ``-T <= u < 0``,
   -3 if ``u < -T``. Its ideal value ``r`` is ``L``, ``I``, ``-I`` or ``-L``.
4. ``e = u - r``; ``dc = dc + (e >>> KDC)``; for +3 ``L = L + (e >>> KL)``,
   for -3 ``L = L - (e >>> KL)``, otherwise ``L`` stays. ``dc`` and ``L``
   saturate at their widths (``dc`` at -32,768 and 32,767, ``L`` at 0 and
   65,535).
5. Quality ``min(3, |e| >> 9)``.

``KDC`` and ``KL`` come from LOOP_GAIN. Each symbol's update feeds the next
symbol's decision, so the loop closes in one cycle: the four candidate next
states are computed beside the comparisons and the decision selects one.
After the burst the entry is written back with ``dc``, ``L``, ``w`` and
``n``, and marked valid.

Each carrier writes 16 words of 32 bits to the output buffer at word address
``{carrier, 0..15}``:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bit 31 valid, 30 found, 29-28 pattern (0 unless found), 27 dPMR, 26 parity ``q``,
       25 enabled, 24-20 carrier, 19-13 symbol count (108, 72 or 0 when
       invalid), 12-4 ``w``, 3-0 zero
   * - 1 to 14
     - symbols 8 a word, symbol ``i`` in bits ``31 - 4 * (i mod 8)`` down,
       each as its dibit (01 = +3, 00 = +1, 10 = -1, 11 = -3) over its
       2-bit quality; zero past the last symbol and for an invalid burst
   * - 15
     - bits 31-16 final ``dc``, 15-0 final ``L``; zero for an invalid burst

A disabled carrier writes word 0 with only its carrier number and 15 zero
words. The next carrier's records and loop state are fetched during the
current burst, so bursts follow with no idle cycle. With every carrier in
DMR the pass takes 3,456 cycles plus its pipeline. ``irq`` is raised through
the pass-done interrupt in the cycle after the last word is written. The
output port then streams the 512 words, most significant byte first, at one
byte per ``out_clk`` cycle with ``out_valid`` high.

Frame timing
~~~~~~~~~~~~

With every carrier enabled, frames must be at least 2,200 ``clk`` cycles
apart, since each lane filter needs 64 cycles for each of its 32 streams.
With fewer carriers the limit is the arrival of the lane's last enabled
carrier (about 7.5 cycles per carrier position after the frame's first
byte, since a carrier takes 4 bytes on both ports) plus 64 cycles per
enabled stream of the lane plus 100, and at least the 240 cycles that a
frame takes on the branch ports. An invalid or disabled carrier takes 16
cycles of the decision pass and a dPMR carrier 72. A DMR carrier's burst
takes 108 cycles, while a lane finishes a carrier about every 128 cycles,
and lane 0 finishes carrier 0 about 200 cycles after the last frame's first
byte. When the last frame of the ended period stores nothing for DMR
carriers the pass does not wait, and with every carrier in DMR it ends within
3,500 cycles of the slot boundary (3,478 in the workload). The decision probe
(``scripts/decision_probe.py``) measures the pass with every carrier enabled
and the strobe 6 to 600 cycles after the last frame's first byte, and the
bench's ``late_strobe`` run times three such cases. When the last frame can
store DMR symbol 131, the pass stops for carrier 0 and then for carrier 16
and takes 3,570 cycles with the strobe 11 cycles after that byte, each cycle
of later strobe taking one cycle off, down to 3,478 from about 100 cycles
(3,522 in ``late_strobe`` with the strobe at 56 cycles). In dPMR it takes at
most 2,636 cycles. A short period that ends on the frame in which every DMR
carrier commits its sync while its timeslot is idle is the worst case. The
pass then waits before it starts for the records and the first-half
compaction of carriers 0 and 16, and takes 3,916 cycles with the strobe 11
cycles after the first byte (3,854 in ``late_strobe`` at 71 cycles). With one
decision loop at one symbol a cycle, no pass that reads a carrier only after
its lane has written it can meet 3,500 cycles in that case, because the first
carrier's records exist only after both of its streams have passed the
filter, about 130 cycles after its sample, and 32 bursts of 108 cycles
follow. The first and last cases exceed the 3,500-cycle target.
A DMR record of the new
period is never written before its burst's centre, and the new period's
dPMR symbol 0 and records are banked away from those that the pass reads.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Words
   * - ``u_lane[i].u_filter_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - filter history: 32 streams x 64 samples x 16 b; sample ``n`` of local
       stream ``s`` at word ``{s, n[5:2]}``, bits ``16 * n[1:0]`` up
     - 512
   * - ``u_lane[i].u_corr_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - correlator history: 32 streams x 8 phases x (24 symbols x 5 b + 8 b
       energy), two words each at ``{s, p, half}``
     - 512
   * - ``u_lane[i].u_slot_ram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - slot buffer: 32 streams x 16 words; byte ``b`` of stream ``s`` at
       word ``{s, b[6:3]}``, bits ``8 * b[2:0]`` up; records in words 14
       and 15
     - 512
   * - ``u_loop_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - loop state: 32 carriers x 2 timeslots, one word each
     - 64
   * - ``u_out_ram``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - output buffer: 32 bursts x 16 words
     - 512

Each macro sits in a wrapper with its BIST engine. ``A_DLY`` is tied to 1.
Read data goes straight into a flop beside the macro's pins. Requests that
meet on one macro have a fixed priority: BIST over everything, then on a
slot buffer the decision pass's reads and record clears over the slot
writer's writes and compaction, and on the output buffer the pass's writes
over the port's reads (they never overlap in normal operation, because the
pass waits for the port). A lane's own filter-history accesses put the
sample write first and the filter's read in the next free cycle.

A wrapper uses only the macro's read and write operations, and must keep
two rules at the macro's pins:

1. A write is never a write-through. On the port that ``A_BIST_EN``
   selects, ``A_REN`` (``A_BIST_REN``) is low at every clock edge where
   ``A_MEN`` and ``A_WEN`` (``A_BIST_MEN`` and ``A_BIST_WEN``) are high.
   The datasheet allows a write-through, so this rule is the project's own.
2. ``A_MEN`` and ``A_BIST_MEN`` are low at the clock edge before and the
   edge after a change of ``A_BIST_EN``, as the operation tables of the
   datasheet require.

The wrappers drive ``A_REN`` as the inverse of ``A_WEN``. ``A_MEN`` is high
only in a cycle with a functional request and never while the BIST engine
owns the macro, and the engine keeps ``A_BIST_MEN`` low in the cycle on each
side of its change of ``A_BIST_EN``. The testbench's models of the macros
check both rules at every edge of each port's clock once the first reset
has acted, and fail the run on a breach.

Timing
------

The slow corner is 1.08 V, 125 C, hold is also checked at the fast corner,
with 5% OCV, 3% setup uncertainty and 50 ps hold uncertainty. Paths are built
for about 7.5 ns of logic after scan muxes and margins. The known long paths
are the decision loop, the combining multipliers (two stages), the filter
multiply-accumulate (multiply in two stages), the correlator accumulators,
CORDIC stages and every SRAM read.

Reset path
~~~~~~~~~~

``rst_n`` is asynchronous in ``func`` and ``mbist``, where it must reach
each reset synchroniser and the test multiplexer behind it within the 8 ns
crossing bound, and it is timed against ``clk`` in ``shift``, where it
drives every flop's reset through that multiplexer and needs removal margin
against a clock tree of about 1.9 ns at the fast corner. One netlist serves
both. Five sg13g2_dlygate4sd3_1 stages follow the pad, inserted by the
ECO's func pass and placed at the pad, so that each drives a short wire and
only the last one the long net into the core; each adds about 0.23 ns at
the fast corner and 0.63 ns at the slow one. The shift pass's hold repair is
kept off the ``rst_n`` path, since the stages it added there in a trial
(three, on top of four) broke the func bound. After the route, the ECO's
hold pass reads the removal margin in ``shift`` from the extracted wires and,
where it falls short, puts delay cells at the synchronisers' reset pins,
off the path to the reset multiplexer that the 8 ns bound also covers.
In r09, four stages placed without a location drove about 200 fF each, and
func recovery missed by 1.71 ns. With the five stages at the pad, the ECO's
incremental route and its hold pass, run r14 reads recovery +1.066 ns in
``func`` and ``mbist`` at the slow corner (r13: +1.059 ns, r12: +1.115 ns),
and removal +0.864, +0.466 and +0.243 ns in ``func`` and +0.962, +0.396 and
+0.049 ns in ``shift`` at the slow, typical and fast corners, with ``rst_n``
inside its 8 ns budget to the reset multiplexers (sign-off timing). The fast
shift removal at the ddc reset synchroniser fell from r13's +0.100 ns; it is
met with little margin.

Floorplan
---------

The outline is fixed from RTL freeze on, and flow/floorplan.py states it as
a number: a core of 2,076.0 x 2,075.2 um at (365.28, 366.66) in a die of
2,807 um square (7,879,249 um2 of die area). It was derived once, from the
synthesis of run r08 at 53% utilisation over the core less the 250 um
keep-out at the northeast corner:

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after synthesis, synthesis buffers taken out
     - 78,568 cells, 1,220,019 um2
   * - Eight SRAMs
     - 1,030,823 um2
   * - Core area at 53%, plus the 62,500 um2 keep-out
     - 2,250,842 / 0.53 + 62,500 = 4,309,371 um2
   * - Core side
     - 2,075.9 um, 2,076.0 um on the 0.48 um site and 2,075.22 um
       on the 3.78 um row
   * - Pad ring outside the core (70 um bond pad, 70 um seal-ring margin,
       180 um pad, 45 um for the core ring)
     - 365.28 um west, 366.66 um south
   * - Die side
     - 2,807 um

The first synthesis (run record r01) gave 66,526 standard cells, twice the
plan's estimate of 33,100, mostly in flops (13,100 of 49 um2 each hold 60% of
the cell area): the per-carrier sync candidates, offsets and counts, the
per-stream power averages and the 64 previous phases of the discriminator.
Keeping each lane's register copies (run r08) brought that to 78,568. Scan,
the clock trees and repair then raise the utilisation of the core less the
keep-out from 53% at the floorplan to 65.7% in the final layout of run r09
(101,480 placed cells of 1,756,689 um2 and the SRAMs, 64.7% of the whole
core). In the final layout of run r14, 102,825 placed cells of
1,777,130 um2 and the SRAMs' 1,030,823 um2 take 65.2% of the whole core
(sign-off figures).

The mended RTL of commit 9407a04 adds a second set of lane register copies
and the pass's wait on the lanes, and gives 1,293,498 um2 of standard cells
at the floorplan (run r22), so the fixed outline starts at 54.7% instead of
53%. The placement check holds the floorplan to 54.7 +- 1%.

``LANES`` is 2. With three lanes the same synthesis script gives 62,753
cells against 51,933 for two (run record r01), so two lanes lie nearer the
30,000-cell estimate.

Data flows from the northwest to the south and east. The floorplan script
(flow/floorplan.py) finds every object by query and places:

- the north band (373 um in r01) with input capture beside the branch A and
  branch B pads and the discriminator, the keep-out at its east end;
- the west column (lane 0) and east column (lane 1), each from top to bottom
  the filter history (R0, pins down), the lane logic strip (585 um), the
  correlator history (MX, pins up) and the slot buffer back to back with it
  (R0, pins down), a whole number of rows lower so that at least 1.8 um of
  PWell separates the two macros' NWells (the kit's NW.b1);
- the channel between the columns (462 um in r01), which carries the
  discriminator bus to both lanes, the register bus and the slot-buffer
  buses;
- the south band (498 um) with the slot-buffer interface at each buffer's
  pins, the combiner between them, the loop state (MX) at the south edge and
  the output buffer (MX) in the southeast corner beside the east output
  pads, and control and test near the south pads.

Macros sit flush with the core edges. The keep-out has a hard placement
blockage and routing blockages on Metal1 to Metal5, and the power straps
pass over it. Because the macros block Metal1 to Metal4 and Metal5 carries
power over them, every north-south signal between a lane and the south band
passes through the channel. The floorplan script counts those wires from the
lane's port widths: 68 at the top of the channel and 482 at its bottom
(241 a lane, of which the slot writer's write bus to the slot port takes
140), against 1,155 usable vertical tracks on Metal2 and Metal4 after the
global-route reduction, so 42% of the bottom segment is used. At the plan's
150 um channel (374 tracks) the bottom segment would not fit; it fits
because the larger core widens the channel.

Metal fill
~~~~~~~~~~

Metal1 to Metal5 are filled to the kit's density rules by
``flow/metal_fill.py``: 1.6 um squares on open ground and pieces cut to fit
between wires, kept 1.68, 0.63, 0.84, 1.26 and 1.68 um from the signal
wires of Metal1 to Metal5 and 0.42 um from supply and macro metal. The fill
on Metal3 to Metal5 is drawn into the routed database as the wires of a
ground net of its own, ``metal_fill``, by ``flow/fill_db.sh``, which streams
the database with its seal ring, computes the fill and writes its
rectangles back. Extraction takes a ground net's wires as ground, so the
ECO's last two passes and sign-off time every net with the capacitance of
that fill beside it, taken as grounded, which is the larger of the grounded
and floating cases for setup. Power grid analysis reads only ``VDD`` and
``VSS``, and the fill has no pin for LVS to compare.

The Metal1 and Metal2 fill cannot stand in the database. The placement
check, the flow's and sign-off's alike, takes a special wire on Metal1 or
Metal2 over a cell as a blockage, and failed on 36,323 cells of run r17
with either layer's fill drawn there (it passes with Metal3 to Metal5
alone). Its rectangles are therefore written to a file beside the
database (``5_route.fill_lower.rects`` for the final layout), the GDS
places them on the kit's fill datatype (``flow/lower_fill.py``), and every
extraction that the project makes itself adds them: the ECO's passes and
``make fill-timing``, which times each mode at sign-off's corners with the
whole fill and fails below 0 ns of setup or 0.03 ns of hold. On run r17's
database before its setup pass the Metal1 and Metal2 fill cost 39 ps of
func setup (-0.120 to -0.159 ns) and 47 ps on ``tdo``. The GDS takes the
Metal3 to Metal5 fill from the database on the metals' drawing layers, as
sign-off's LVS and DRC require every database shape there, so that fill
must keep the drawing rules as well. The DEF that the stream reads writes
each fill rectangle as a path and leaves out one of odd width and odd
height, which has no centre on the 1 nm grid; in runs r17 and r18 that left
30,171 rectangles out of the GDS and 5 nm slivers beside them, which broke
M3.a, M3.b, M4.a, M4.b and M5.a. ``flow/fill_rects.py`` therefore snaps the
Metal3 to Metal5 fill to 10 nm before it goes into the database, and fails
on any width or space under 0.24 um that the snapping leaves. The fill is
drawn before the ECO's setup pass, taken out for the close pass's route,
and drawn again on the routed result.

Pads
----

The 44 signal pads, 12 core supply pads and 8 I/O supply pads are placed by
side as in the interface specification's port table, 16, 16, 15 and 17 to a
side, in data-flow order within each side. No supply pad lies within 400 um
of the keep-out. Outputs use sg13g2_IOPadOut16mA, the branch B data pads
sg13g2_IOPadInOut16mA (driving only in test mode), and inputs
sg13g2_IOPadIn.

Power grid
----------

Core supply is 1.2 V on VDD and VSS. The six VDD pads (``u_pad_vdd_w0``,
``w1``, ``s0``, ``s1``, ``n0``, ``e0``) and the six VSS pads of the same
names feed a core ring on TopMetal1 and TopMetal2, with VDD outside and VSS
inside. The ring feeds straps across the core, TopMetal1 running north to
south and TopMetal2 east to west, each as a VSS and VDD pair with VSS to the
west or south. Standard-cell rails on Metal1 follow the rows and are joined
to every TopMetal1 strap that crosses them by a via stack. Over each SRAM,
Metal5 stripes run east to west across the macro's Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) and are joined to the TopMetal1 straps
above.

The northeast quarter lies farthest from the supply pads, because no supply
pad may come within 400 um of the keep-out. The east half of the core
therefore has twice the TopMetal1 straps and the north half twice the
TopMetal2 straps, so the northeast quarter has half the pitch in both
directions. The extra straps sit halfway between the regular ones from the
first regular pair past the middle of the core, 1,072.0 um from its west
and south edges, to the far edge. The straps pass over the keep-out.

.. list-table:: Grid shapes, run r09
   :header-rows: 1

   * - Shape
     - Layer
     - Width (um)
     - Spacing or pitch (um)
     - Count, each net
   * - Core ring, one loop a net
     - TopMetal1 (west, east), TopMetal2 (north, south)
     - 10.0
     - 5.0 between the loops, 4.5 from the core
     - 1
   * - Vertical straps
     - TopMetal1
     - 4.0
     - 2.0 in the pair, pitch 75.6 (37.8 in the east half)
     - 41
   * - Horizontal straps
     - TopMetal2
     - 10.0
     - 5.0 in the pair, pitch 75.6 (37.8 in the north half)
     - 41 (VSS), 40 (VDD)
   * - Cell rails
     - Metal1
     - 0.44
     - pitch 7.56, two rows
     - 285
   * - SRAM stripes
     - Metal5
     - 2.0
     - 2.0 in the pair, pitch 20.0
     - 74 (VSS), 73 (VDD) over the eight macros
   * - Joins at the supply pads
     - TopMetal2, TopMetal1
     - 11.7 to 30
     - 5.5 from any strap
     - 9 drawn by the grid script, 3 by pdngen

The strap pitch is ten rail pitches, so that every strap meets the rails at
the same place in each pair of rows. The first strap of the first pair is
centred 13.6 um inside the core, more than 5 um from the ring. Each
direction has 28 regular pairs and 13 extra pairs.

TopMetal2 shapes wider than 5 um keep 5 um to any TopMetal2 shape that they
run beside for more than 50 um (the kit's TM2.bR). This covers straps, the
ring and the pad joins. The straps are counted up to the core edge, so on
some core heights the last pair ends beside the ring and pdngen leaves one
strap closer than 5 um to it. Such a strap is removed with its vias once the
grid is built (flow/strap_trim.tcl). In run r09 the trim ran in the grid
step of the floorplan and removed the VDD strap of the last TopMetal2 pair
(y 2,431.46 to 2,441.46 um, 4.9 um from the VSS ring) with 42 via arrays and
one pin shape, so the north edge ends on a single VSS strap. The ECO step of
r09 found nothing more to remove.

Pad joins
~~~~~~~~~

Every pad cell, signal pads included, carries VDD and VSS rails on its core
side, and the abutted cells join them into a rail loop around the die.
pdngen joins the ring to that loop at most pads with TopMetal2 pieces 3.3 to
20 um wide. Each core supply pad has a join from its own pin to the ring,
placed between the straps:

- a VDD pad on the west or east edge: TopMetal2 from the pad's TopMetal2 pin
  across the TopMetal1 VDD ring
- a VDD pad on the north or south edge: TopMetal2 from the pin, ending 6 um
  short of the TopMetal2 VDD ring, and TopMetal1 under both
- a VSS pad on the north or south edge: TopMetal1 from the pad's TopMetal1
  pin under the VDD ring into the TopMetal2 VSS ring
- a VSS pad on the west or east edge: pdngen's TopMetal2 from the pad's rail
  across the VDD ring into the TopMetal1 VSS ring

A join takes the widest span of the pad's pin that keeps 5.5 um to the
straps crossing the ring there, up to 30 um. The joins of run r09 and the
current that each pad delivers are listed under Results.

Peak power
~~~~~~~~~~

Peak power is the testbench's peak run (``+test=peak``) over its decision
pass. The sign-off power check counts activity from the run's slot strobe to
the rise of ``irq`` at the end of the pass, two times that the run prints as
``peak_from_ns`` and ``peak_to_ns``. In the RTL bench of commit c4dafc5 they
are 20,258,578 and 20,288,762 ns (30,184 ns, 3,478 ``clk`` cycles).

The window holds the three loads that the specification names at once:

- Every carrier is keyed on both branches with full-deviation random 4FSK,
  at amplitudes of 5,000 to 20,000 with the two branches within 6 dB of each
  other. The DMR bursts run on for six symbols past their last, so both
  frames that arrive inside the window carry 4FSK on all 64 streams.
- Sync search runs on every carrier. All 32 carriers are enabled in DMR, and
  PATTERN_CONTROL keeps its reset value, so each stream is correlated with
  the four DMR patterns. Lane 0's filter is busy 2,059 cycles a frame and
  lane 1's 2,179, counted from the frame's carrier 0 sample.
- The decision pass decides 32 bursts with sync and takes the whole window.
  Each of the 3,456 payload symbols is decided from slot-buffer data of the
  period, the first halves compacted from the four-phase store at sync and
  the second halves written directly.

The bursts lie in the first period after reset, with BURST_OFFSET at 1, and
the slot strobe comes one frame after the latest burst's last symbol (frame
1,058). That is the first boundary at which every burst is complete. The run
ends once the pass's output stream has been checked against the model, so it
lasts 2.35 million ``clk`` cycles. Frames come 2,200 ``clk`` cycles apart
instead of 3,000, so the lanes do more work in the window than they would in
operation.

The run counts what the window holds and fails when a count falls short.
The case generator checks that the pass reads only data of the period. Two
copies of the model start from other slot-buffer contents and must give the
same positions and the same output words.

.. list-table:: Contents of the power window, RTL bench of commit c4dafc5
   :header-rows: 1

   * - Item
     - Count
   * - Frames arriving inside the window
     - 2
   * - Carriers keyed in both frames, branch A and branch B
     - 32 and 32
   * - DMR carriers searched for sync
     - 32, with 4 patterns each
   * - Lane filter busy on the last frame, lane 0 and lane 1
     - 2,059 and 2,179 cycles
   * - Bursts decided with sync
     - 32
   * - Payload symbols decided
     - 3,456
   * - Output streams equal to the model's
     - 1 of 1

The output port starts its readout at the interrupt, after the window. Power
is computed at the typical corner (1.2 V, 25 C) from a simulation without
cell delays, so glitch power is left out, and the SRAM power comes from the
kit's typical Liberty.

On run r16 (release 1.0's layout rebuilt) the peak window reads 156.50 mW,
against 153.79 mW for the earlier window over the workload run's second
decision pass (``+test=workload``, 12,381,000 to 12,413,000 ns, run r14).
That window falls short of the peak in three ways. Branch B of carrier 5
and branch A of carrier 22 carry noise instead of 4FSK, eight carriers are
weak on both branches, and the second half of each burst (54 of 108 payload
symbols) is decided from the first-half samples that the four-phase store
left in positions 54 to 107. The difference is small, because the lanes'
filters and the clock tree, which take most of the power, work alike in
both windows.

.. list-table:: Power by group, peak window on run r16 (workload window on run r14)
   :header-rows: 1

   * - Group
     - Power (mW)
     - Share
   * - Clock network
     - 75.72 (74.49)
     - 48.4%
   * - Sequential
     - 54.53 (53.46)
     - 34.8%
   * - Combinational
     - 6.31 (6.18)
     - 4.0%
   * - Macros
     - 9.33 (9.07)
     - 6.0%
   * - Pads
     - 10.62 (10.59)
     - 6.8%
   * - Total
     - 156.50 (153.79)
     - 100%

The groups are the sign-off power check's own (its figures
``clock_power_mw`` and so on). At the peak window internal power is
123.32 mW, switching power 33.15 mW and leakage 0.03 mW. Of the pad power,
about 6.6 mW is charged to the eight branch B data pads, which only receive
in ``func`` and carry the 0.5 pF board net (r09). The sign-off ir check
leaves the pads' own current out. At the peak window on r16 the static drop
is 0.416% on VDD (4.99 mV) and 0.456% on VSS (5.47 mV), and the worst
current density at 1.25 times the current is 73.0% of the 70% share (run
record r16); both goals hold. On the release 1.1 layout's first sign-off
(run record r17) the peak window reads 148.5 mW (internal 117.6 mW,
switching 30.9 mW, leakage 0.03 mW), less than on r16, with the same bench
window; its drops, pad currents and densities are given under Results.

Sizes
~~~~~

The grid is sized for the whole workload power of run r09, pads included,
taken as core current.

.. list-table:: Currents and budgets, run r09
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Workload power
     - 151.6 mW
     - pads 10.6 mW, macros 9.1 mW
   * - Peak current, each net
     - 126.4 mA
     - 151.6 mW / 1.2 V
   * - Current at 1.25 times peak
     - 157.9 mA
     - 1.25 x 126.4 mA
   * - Current a pad, at 1.25 times peak
     - 52.6 mA
     - 157.9 mA / 6 pads, twice for uneven sharing
   * - Static drop budget
     - 19.2 mV
     - 1.6% of 1.2 V at the workload's power, which is 2% at 1.25 times peak

.. list-table:: Current limits, 70% of the technology LEF's DCCURRENTDENSITY
   :header-rows: 1

   * - Layer
     - LEF limit
     - 70%
   * - Metal1
     - 1 mA/um
     - 0.70 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.40 mA/um
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - TopVia2
     - 10 mA a cut
     - 7.0 mA a cut

The ring must carry a pad's 52.6 mA, which needs 5.0 um of TopMetal1 or
4.7 um of TopMetal2. It is 10 um wide for lateral resistance. That is the
most that fits between the core and the pads (45.1 um on the north edge),
since the offset, both loops and their spacing take 29.5 um and a north or
south VDD join then keeps at least 7.6 um of overlap between its two layers
outside the ring. A pad join needs 4.7 um of TopMetal2 and 8 TopVia2 cuts
for 52.6 mA, and is drawn 11.7 to 30 um wide.

Static drop is set by the straps. With straps of width w at pitch p, one net
has a sheet resistance of R x p / w in each direction, with R the layer's
0.021 ohm/sq (TopMetal1) or 0.0145 ohm/sq (TopMetal2). That is 0.40 ohm/sq
north to south and 0.11 ohm/sq east to west, and half of each in the dense
halves. A square sheet fed along its edges drops 0.074 x I x R at its centre,
with R the geometric mean, so the straps give about 2.0 mV at 126.4 mA. The
rest of the budget is left for the ring between pads, the via stacks and
rails near large cells, and the SRAMs' local current. The TopMetal1 straps
stay at 4 um, because the via stacks under them to the rails take Metal2 to
Metal5 tracks. The TopMetal2 straps join only TopMetal1 and take no signal
track, so they are made 10 um wide. Being wider than 5 um, a VDD and a VSS
TopMetal2 strap keep 5 um between them.

Results
~~~~~~~

At the peak window, on the recorded sign-off of the mended RTL's layout (run
record r23, whose grid is r14's), the sign-off ir check read a static drop of
5.65 mV on VDD (0.47%) and 6.05 mV on VSS (0.50%), 131.27 mA a net at the
pads (``scripts/pad_currents.py``: each net's six pads within 1% of its sink
current), and ``scripts/em_check.py`` a worst current density at 1.25 times
that current of 68.9% of the 70% share, on a Metal1 VSS rail at (2,440.38,
578.34) um. Every other layer and cut stays under 19%: TopVia1 18.3%, Metal3
to Metal5 16.2%, TopMetal1 13.0%, TopMetal2 12.5%, TopVia2 8.7%, Via1 to
Via4 4.4%, Metal2 3.4%. The peak window draws 168.5 mW there, against
148.6 mW on the release 1.1 layout (run record r20), since the mended RTL's
lanes and pass do more work in that window. That is more than the 151.6 mW
that the sizes above start from: 164.1 mA a net at 1.25 times, against the
157.9 mA of the table.

.. list-table:: Current by supply pad at the peak window, run r23
   :header-rows: 1

   * - Pad
     - Peak (mA)
     - 1.25 times (mA)
   * - ``u_pad_vdd_w0``
     - 11.65
     - 14.56
   * - ``u_pad_vdd_w1``
     - 35.01
     - 43.76
   * - ``u_pad_vdd_s0``
     - 6.95
     - 8.69
   * - ``u_pad_vdd_s1``
     - 15.21
     - 19.01
   * - ``u_pad_vdd_n0``
     - 21.61
     - 27.02
   * - ``u_pad_vdd_e0``
     - 40.85
     - 51.06
   * - VDD, all pads
     - 131.27
     - 164.09
   * - ``u_pad_vss_w0``
     - 18.92
     - 23.65
   * - ``u_pad_vss_w1``
     - 38.70
     - 48.38
   * - ``u_pad_vss_s0``
     - 16.87
     - 21.09
   * - ``u_pad_vss_s1``
     - 12.30
     - 15.38
   * - ``u_pad_vss_n0``
     - 29.55
     - 36.93
   * - ``u_pad_vss_e0``
     - 14.92
     - 18.65
   * - VSS, all pads
     - 131.26
     - 164.08

The largest, ``u_pad_vdd_e0`` at 51.1 mA, stays under the 52.6 mA that the
ring and joins are sized for, by 3%. The figures below, down to the end of this
section, are r14's at the workload window, for which the quarters and the
drop maps were also drawn.

Run r14's sign-off (its final layout; run record r14) read a static drop of
4.91 mV on VDD (0.41%) and 5.38 mV on VSS (0.45%) at the workload's power,
119.3 mA a net at the pads (``scripts/pad_currents.py``, each net's six pads
within 1% of its sink current), and a worst current density at 1.25 times
that current of 72.1% of the 70% share on a Metal1 VSS rail at (472.22,
858.06) um, every other layer and via under 17% (``scripts/em_check.py``).
The grid is the same as in r09 and r12, whose figures differ by the current
alone (r12: 4.92 and 5.37 mV, 118.8 mA, 71.6%; r09: 4.89 and 5.32 mV,
117.5 mA, 67.7%).

The sign-off ir check solves each net alone with ideal supplies at the feed
points listed under Checks, at the workload's power without the pads' own
current (143.2 mW in r14). It passed on both nets against its limit of
1.6%. Static drop scales with current, so the drop at 1.25 times peak is
1.25 times the solved drop.

.. list-table:: Static drop, run r14
   :header-rows: 1

   * - Rail
     - At the workload's power
     - At 1.25 times
     - Limit at 1.25 times
     - Worst point (um)
   * - VDD
     - 4.91 mV (0.41%)
     - 6.14 mV (0.51%)
     - 24.0 mV (2%)
     - 731.52, 2,071.44 (a filler cell's terminal), in the northwest
       quarter beside lane 0's gate-copy branch buffers
   * - VSS
     - 5.38 mV (0.45%)
     - 6.73 mV (0.56%)
     - 24.0 mV (2%)
     - 2,242.56, 1,840.86 (a filler cell's terminal), in the northeast
       quarter

.. list-table:: Worst static drop in each quarter of the core (split at its centre, 1,403.3 and 1,404.3 um), run r14, at the workload's power
   :header-rows: 1

   * - Quarter
     - VDD (mV)
     - VSS (mV)
   * - Northwest
     - 4.91
     - 5.27
   * - Northeast (dense)
     - 4.62
     - 5.38
   * - Southwest
     - 4.43
     - 5.12
   * - Southeast
     - 4.42
     - 5.11

VDD is worst in the northwest quarter, 0.29 mV above the dense quarter. VSS
is worst in the dense quarter, 0.11 mV above the northwest quarter. The VSS
pads nearest to the dense quarter are ``u_pad_vss_n0`` (x 1,200 um) and
``u_pad_vss_e0`` at the south end of the east edge. The quarters were read
from the sign-off's voltage files of r14 (each terminal by its location).

.. figure:: ../runs/r14_ir_vdd.png

   Static drop on VDD, run r14, at the workload's power: 0 to 4.91 mV over
   the die, supply pads red, no instance grey (``scripts/ir_map.py`` on the
   sign-off's voltage files).

.. figure:: ../runs/r14_ir_vss.png

   Static drop on VSS, run r14, at the workload's power: 0 to 5.38 mV.

The current that each pad delivers is the sum of the solver's segment
currents leaving the source shape at its feed point and the pad pins tied to
it. For each net the six sums add up to the net current of 119.3 mA.

.. list-table:: Current by supply pad, run r14
   :header-rows: 1

   * - Pad
     - Join
     - Workload (mA)
     - 1.25 times (mA)
   * - ``u_pad_vdd_w0``
     - TopMetal2, 11.7 um
     - 10.70
     - 13.37
   * - ``u_pad_vdd_w1``
     - TopMetal2, 30.0 um
     - 31.92
     - 39.90
   * - ``u_pad_vdd_s0``
     - TopMetal2 and TopMetal1, 21.1 um
     - 6.38
     - 7.97
   * - ``u_pad_vdd_s1``
     - TopMetal2 and TopMetal1, 16.8 um
     - 14.01
     - 17.51
   * - ``u_pad_vdd_n0``
     - TopMetal2 and TopMetal1, 30.0 um
     - 19.45
     - 24.32
   * - ``u_pad_vdd_e0``
     - TopMetal2, 30.0 um
     - 36.87
     - 46.09
   * - VDD, all pads
     -
     - 119.33
     - 149.17
   * - ``u_pad_vss_w0``
     - TopMetal2 (pdngen), 13.3 um
     - 17.32
     - 21.65
   * - ``u_pad_vss_w1``
     - TopMetal2 (pdngen), 13.3 um
     - 35.10
     - 43.88
   * - ``u_pad_vss_s0``
     - TopMetal1, 30.0 um
     - 15.47
     - 19.34
   * - ``u_pad_vss_s1``
     - TopMetal1, 16.8 um
     - 11.26
     - 14.07
   * - ``u_pad_vss_n0``
     - TopMetal1, 30.0 um
     - 26.55
     - 33.18
   * - ``u_pad_vss_e0``
     - TopMetal2 (pdngen), 13.3 um
     - 13.63
     - 17.04
   * - VSS, all pads
     -
     - 119.33
     - 149.16

No pad reaches the 52.6 mA that the ring and joins are sized for. The
largest is ``u_pad_vdd_e0`` at 46.1 mA, the only VDD pad on the east edge and
the one nearest to the dense quarter.

``scripts/em_check.py`` judged 1,252,862 segments of both nets at 1.25 times
the solved current (r14). Segments on the pins inside standard cells, pads
and macros are left to the cells.

.. list-table:: Worst current density at 1.25 times the workload current, run r14
   :header-rows: 1

   * - Layer or cut
     - Worst
     - Use of 70%
     - Net, size
     - Place (um)
   * - Metal1
     - 0.505 mA/um
     - 72.1%
     - VSS, 0.44 um rail
     - 472.22, 858.06
   * - Metal2
     - 0.044 mA/um
     - 3.1%
     - VDD, 0.44 um
     - 2,462.30, 1,277.64, via stack under the east VDD ring
   * - Metal3
     - 0.208 mA/um
     - 14.8%
     - VDD, 18.0 um
     - 2,498.00, 1,194.00, pad rail beside ``u_pad_vdd_e0``
   * - Metal4
     - 0.208 mA/um
     - 14.8%
     - VDD, 15.8 um
     - 2,519.10, 1,194.00, pad rail beside ``u_pad_vdd_e0``
   * - Metal5
     - 0.208 mA/um
     - 14.8%
     - VDD, 18.0 um
     - 2,518.00, 1,194.00, pad rail beside ``u_pad_vdd_e0``
   * - TopMetal1
     - 1.253 mA/um
     - 11.9%
     - VDD, 10.0 um
     - 2,465.78, 1,236.13, east VDD ring at the join of ``u_pad_vdd_e0``
   * - TopMetal2
     - 1.255 mA/um
     - 11.2%
     - VSS, 10.0 um
     - 1,200.78, 2,451.38, north VSS ring at the join of ``u_pad_vss_n0``
   * - Via1 to Via4
     - 0.016 mA a cut
     - 5.8%
     - VDD, 10 cuts
     - 687.28, 2,071.44, rail stack under a TopMetal1 strap, 44 um from the
       worst VDD drop
   * - TopVia1
     - 0.163 mA a cut
     - 16.6%
     - VSS, 4 cuts
     - 1,059.28, 370.66, SRAM stripe to strap over ``u_loop_ram``
   * - TopVia2
     - 0.552 mA a cut
     - 7.9%
     - VSS, 30 cuts
     - 355.78, 1,477.65, join of ``u_pad_vss_w1`` on the TopMetal1 VSS ring

The highest density is on Metal1, in a VSS cell rail at 472.22, 858.06 um;
it stays under the 70% share (72.1% of that share is 50.5% of the LEF's
limit). Every other layer and cut stays under 17% of its limit.

``scripts/tm2_spacing.py`` found no TopMetal2 line within 5 um of a wide
line over more than 50 um in the final GDS of run r14 (20,322 TopMetal2
polygons, 380 of them wider than 5 um; the same in r09).

Checks
~~~~~~

The sign-off ir check feeds each net at one point on the join of each supply
pad, as listed below. The points follow the pads, so they are read again from
the grid step's log (its ``pad feed`` lines) and from pdngen's own west and
east VSS joins whenever the floorplan changes. ``scripts/em_check.py`` reads
the VDD and VSS current files and the database that they were solved on,
multiplies each segment's current by 1.25 and compares it with 70% of the
LEF limit, over the width of the wire or the cuts of the via array.
``scripts/tm2_spacing.py`` checks the TopMetal2 rule on the final GDS, and
``scripts/ir_map.py`` draws the static drop of each net from the voltage
files.

.. list-table:: Feed points for the sign-off ir check, floorplan of run r09
   :header-rows: 1

   * - Pad
     - Net
     - Layer
     - x, y (um)
   * - ``u_pad_vdd_w0``
     - VDD
     - TopMetal2
     - 289.00, 411.63
   * - ``u_pad_vdd_w1``
     - VDD
     - TopMetal2
     - 289.00, 1332.76
   * - ``u_pad_vdd_s0``
     - VDD
     - TopMetal2
     - 402.94, 289.00
   * - ``u_pad_vdd_s1``
     - VDD
     - TopMetal2
     - 2026.18, 289.00
   * - ``u_pad_vdd_n0``
     - VDD
     - TopMetal2
     - 650.64, 2518.00
   * - ``u_pad_vdd_e0``
     - VDD
     - TopMetal2
     - 2518.00, 1257.16
   * - ``u_pad_vss_w0``
     - VSS
     - TopMetal2
     - 309.00, 529.66
   * - ``u_pad_vss_w1``
     - VSS
     - TopMetal2
     - 309.00, 1477.66
   * - ``u_pad_vss_s0``
     - VSS
     - TopMetal1
     - 1024.48, 309.00
   * - ``u_pad_vss_s1``
     - VSS
     - TopMetal1
     - 2404.18, 309.00
   * - ``u_pad_vss_n0``
     - VSS
     - TopMetal1
     - 1182.49, 2498.00
   * - ``u_pad_vss_e0``
     - VSS
     - TopMetal2
     - 2495.00, 398.66

Run r09 was solved with the points of the floorplan of run r05. Those of
``u_pad_vdd_n0``, ``u_pad_vdd_e0`` and ``u_pad_vss_n0`` lie 3 um from the
points above, that of ``u_pad_vss_w0`` 1 um and that of ``u_pad_vss_w1``
2 um, each on the same join.

Known limitations
-----------------

These behaviours follow from the arithmetic above. The reference model
shows each of them, and the bench runs expect them as the model computes
them.

- A timing step between two bursts of a timeslot that is not idle (a new
  mobile keying up fewer than five slots after the last one) leaves the
  first half sampled at the old offset until the new burst's sync. A
  4-sample step costs about 31 of the 54 first-half symbols.
- The eye energy of a dPMR carrier peaks only about 3% above the
  neighbouring phases, so the idle phase is one step (2 samples) off for
  about a quarter of the time before the first sync.
- The four phases of an idle DMR first half are 2 samples apart, so an odd
  offset is sampled one sample away from the symbol centre.
- With BURST_OFFSET below 5 and an early burst (``8 * OFFSET + d`` below
  2), the slot writer stores the new burst's first symbols before the
  decision pass has read the old ones. The default offset of 6 leaves 16
  frames.
- A carrier disabled after its sync and enabled again later finds its old
  record and takes it as found in its next pass.
- The first frame after a reset gives each stream a frequency sample equal
  to its absolute phase, since the previous phases start at 0, and the
  filter history starts at zero, so the first 64 filter outputs after a
  reset are not those of a running receiver.
- For a sync candidate still pending at a slot boundary (possible only for
  dPMR, since a DMR sync lies mid-burst) the record and phase follow the
  frame numbering of the period in which the candidate was found; the
  reference model flags this case and the bench runs avoid it.
