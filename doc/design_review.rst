MCRX receiver: design review
============================

The plan was reviewed against the statement of work before design started,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below was shown with a
failing case and the plan was corrected. A second reading of the corrected
plan found the cases in the second table. The bench runs named here are the
``+test=`` runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - DMR voice bursts B to F carry embedded signalling, not sync. A
       134-symbol window placed by the sync overran a 128-symbol ring, so
       bursts without sync landed at unknown positions and the first payload
       symbols were overwritten.
     - serious
     - Symbols are placed by the slot boundary: the 132-symbol burst starts
       BURST_OFFSET symbols after it, payload goes to positions 0 to 107 and
       the centre 24 are skipped. Sync only refines the timing.
     - bench run ``superframe``: a six-burst superframe with sync in burst A
       only on two carriers, one in each lane, every symbol checked against
       the model
   * - 2
     - The two timeslots of one carrier, used by two mobiles with different
       delay, frequency offset and stronger branch, shared one timing phase,
       one set of weights and one DC estimate.
     - serious
     - Sync-latched state and loop state are kept per carrier and timeslot;
       the timeslot parity toggles at each boundary and can be loaded from
       CONTROL. The loop state memory holds one word per carrier and
       timeslot.
     - bench run ``timeslots``
   * - 3
     - The first burst after idle had its 54 pre-sync symbols sampled at a
       stale phase, up to half a symbol off.
     - serious
     - The phase before sync was to come from the eye energy per phase in
       the correlator history. The second review (case 2 below) showed that
       this is not reliable for DMR, which now stores the first half at four
       phases while a timeslot is idle. Eye energy still sets the idle phase
       of a dPMR carrier.
     - bench run ``timing``: a 4-sample timing step after five idle slots,
       whose first half decodes from the four-phase store, and a step
       between bursts of an active timeslot, whose first-half errors the
       model predicts (a listed limitation)
   * - 4
     - Sync decided per branch let a branch that faded over the sync field
       keep a stale power and be added misaligned, so diversity lost bursts
       that one branch alone could decode.
     - serious
     - Sync is one decision per carrier from the sum of both branches'
       correlations, and both powers are latched on that event, so a faded
       branch gets a low weight. A carrier and timeslot without sync in six
       slots is idle, written as invalid, and its loop state is left alone.
     - bench run ``fade``: one branch 15 dB down across the sync field, and
       a carrier that never syncs
   * - 5
     - dPMR has no timeslots and 72 symbols per 30 ms, so deciding 108
       symbols per boundary repeated 36 and lost the frame relation. The
       12-symbol FS2 and FS3 patterns could not match.
     - serious
     - A dPMR carrier stores and decides the 72 symbols of each period, its
       record marks where a sync fell, and each pattern has a 12-symbol
       length flag.
     - bench run ``dpmr``
   * - 6
     - MBIST started during traffic switched ``A_BIST_EN`` next to
       functional accesses, against the macro's datasheet, dropped data path
       writes for 15 sample periods and left zeroed loop state.
     - serious
     - MBIST is accepted only in soft reset and is otherwise refused with a
       status bit. Wrappers hold both enables low around the switch. Loop
       state counts as empty after soft reset.
     - bench run ``mbist``; MBIST simulation on the final netlist
   * - 7
     - With ``trst_n`` left undriven, ``rst_n`` alone left the TAP's MBIST
       control unknown, so every macro could stay in BIST and X reached the
       outputs in a four-state simulation.
     - moderate
     - ``rst_n`` also resets the TAP. The MBIST controller is in ``clk``,
       reset by ``rst_n``, and takes TAP requests by a synchronised toggle.
     - bench run ``mbist`` with ``trst_n`` held high; four-state simulation
       after reset; reset runs from a random start
   * - 8
     - At ``spi_sck`` = ``clk``/8, MISO shifted on the falling edge needed
       about 30.5 ns of a 34.7 ns half period, leaving the master no setup
       margin.
     - moderate
     - MISO moves on the synchronised rising edge, leaving nearly a whole
       period. The interface specification budgets the round trip.
     - bench run ``spi`` with MISO sampled on the rising edge at the pin
   * - 9
     - A soft reset with ``ddc_clk`` stopped never got its acknowledge and
       held the ``clk`` side in reset. Nothing ordered the release, so bytes
       could enter the FIFO while the demultiplexer was still in reset.
     - moderate
     - The request asserts the ``ddc_clk`` side's reset asynchronously and
       holds it until acknowledged. The ``clk`` side leaves first, then the
       ``ddc_clk`` side, and bytes are taken from the next frame pulse. A
       status bit shows a pending soft reset.
     - bench run ``resets``: soft reset in each cycle of a frame, and with
       ``ddc_clk`` stopped
   * - 10
     - About 412 signals from both lanes to the south band had a 100 um
       channel of about 250 usable tracks, because the macros block Metal1
       to Metal4 and Metal5 carries power over them.
     - serious
     - Register fields reach the lanes over a narrow bus into local copies,
       lane records and slot reads are narrow registered buses, the channel
       is 150 um wide, and the slot-buffer interface logic sits at the
       buffer's pins.
     - channel count in the floorplan script's output and the plan's
       Floorplan section; global-route congestion map of the first placement
   * - 11
     - The lane logic strip (266 x 800 um) reached about 77% after scan and
       repair while the north band stayed at 16%.
     - moderate
     - The north band is cut to about 300 um, giving a lane strip of about
       470 um.
     - per-region density in the first placement record
   * - 12
     - A 1.7 mm core left 14.1 um2 per cell, less than the area of the flops
       that the plan names.
     - moderate
     - The plan uses about 18 um2 per cell (core about 1.77 mm, die about
       2.5 mm), and the first synthesis fixes both.
     - first synthesis record: cell count, area per cell and the derived
       core side

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A DMR burst that arrives one sample later than the last one crosses
       the symbol-phase wrap: with the phase kept modulo 8, every symbol is
       stored one position late, and the last symbol of each half is lost.
     - serious
     - The timing offset is a signed number of samples taken from the sync
       frame and not reduced modulo 8; burst symbol ``k`` is the sample of
       frame ``8 * (OFFSET + k) + d``.
     - bench run ``timing``
   * - 2
     - Eye energy averaged over 54 random 4FSK symbols scatters by about
       11%, more than the 10% difference between the symbol centre and
       midway, so the phase chosen before the first sync of a new call is
       close to random and the first half cannot be recovered later.
     - serious
     - While a DMR timeslot is idle, the first half is stored at four
       sample phases as 4-bit values. When the sync commits, the writer
       keeps the phase nearest to it, before the second half is written.
     - bench run ``timing``: a new call's first burst after an idle
       timeslot
   * - 3
     - Parity-split state broke continuous dPMR: with frame sync every 160
       ms (5.33 periods), one parity saw too few syncs and valid periods were
       written as invalid.
     - serious
     - A dPMR carrier keeps one entry, ignoring parity, and is idle only
       after 12 periods without sync.
     - bench run ``dpmr``: continuous transmission, every period decided
   * - 4
     - The slot writer could store a dPMR carrier's new symbol 0 (and a new
       sync record) before the decision pass reached that carrier, and a DMR
       burst offset of 0 had the same fault.
     - serious
     - dPMR symbol 0 and the dPMR record are banked by period parity in the
       stream's spare positions, and BURST_OFFSET is limited to 1 to 11.
     - bench run ``workload``: carrier 31 dPMR at phase 0 with a frame 100
       cycles after the boundary, after its measured pass; bench run
       ``dpmr``: a BURST_OFFSET write of 0 reads back 1
   * - 5
     - ``trst_n`` reset the TAP's MBIST request toggle, which the ``clk``
       side took as a second request while soft reset was still set, so a
       run could continue after the host released soft reset.
     - serious
     - The request toggle is reset by ``rst_n`` only, and the data path
       stays in reset until any MBIST run has ended.
     - bench run ``mbist``: a ``trst_n`` pulse after a passing run

Review for release 1.1
----------------------

Release 1.0 signed off, and the plan then took up what its sign-off does not
judge: metal fill in the timing, one scan shift waveform, clock skew at the
fast corner, margins at sign-off's corners, the peak power window and the
hand-off timing models. A reading of those decisions against the released
files and the locked limits found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Timing ``tck`` at the shift rate cannot meet the locked limits. They
       hold ``tck`` to 100 ns and ``tdo`` to 40% of it in every mode, and
       ``tdo``, launched on the falling edge, has +0.334 ns at 100 ns (r15).
     - serious
     - No chain flop is clocked by ``tck`` in shift. The TAP's reset
       synchronisers take ``clk`` through a test clock mux in test mode, and
       ``tck`` is held in shift while keeping its 100 ns and port budgets.
     - the shift constraints with ``tck`` at 100 ns; ``make scan-shift``,
       which holds ``tck`` and fails on a chain element that test mode does
       not clock from ``clk``; the integration notes' tester waveform
   * - 14
     - The fill was drawn on the GDS after the ECO, so no ECO pass could
       repair what it costs, and the last pass read only ``func`` and
       repaired hold to 0.
     - serious
     - The fill is drawn into the database before the ECO's setup pass, and
       the close pass, the last to change cells, repairs hold and removal in
       ``func`` and ``shift`` at sign-off's corners with 0.05 ns of margin.
     - run record r20 (worst paths with no fill, sign-off's fill and the whole fill, ``make fill-timing``); sign-off
       hold and removal of at least 0.03 ns (r20: +0.039 and +0.282 ns)
   * - 15
     - The final clock report read the nominal SPEF for both corners, so
       the 0.5 ns bound was judged on other parasitics than sign-off's.
     - moderate
     - The report reads the slow and fast SPEF that sign-off extracts and
       times with, and bounds both corners.
     - ``make clock-report-final``, run on r20's sign-off SPEF (0.428 / 0.285 ns) and in the release run
   * - 16
     - The hand-off Liberty is written without the board's driver, so a
       plain comparison with sign-off at the pins differs by design.
     - moderate
     - Each model is read under sign-off's driver, slew and loads per corner
       and compared with the flat timing; the integration notes state the
       convention.
     - ``make views-check``, one table per corner
   * - 17
     - ``--release`` does not record, and the record check holds a run
       within 2% of the committed figures, so a release run with new power
       and slack fails against release 1.0's file.
     - moderate
     - The figures are recorded on a full run of the final layout and
       committed, and the release run is made from a clean checkout of that
       commit.
     - the release run's record check

Equivalent mutants
------------------

The sign-off's mutants check inverts or sticks one bit of the RTL at a time
and expects some bench run to fail. A mutant in this table changes no output
under any input that the interface specification allows, so it is answered
here by its reasoning and not by a test. The second changes only a clock
gate's enable, which no pin of the chip shows, the third a register that is
always loaded before it is read, the fourth a comparison that the inverted
bit cannot change, and the fifth a register whose only reader cannot act
between a reset and the next frame, which clears it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Place
     - Change
     - Why no input shows it
   * - ``mcrx_slot_port``, ``ram_wmask`` of the decision pass
       (``pass_req ? '1 : write_wmask``)
     - bit 42 of the all-ones mask inverted, so a record clear leaves bit 42
       of the word as it was
     - The pass clears only record words (words 14 and 15 of a stream's
       area). These words are written only by the slot writer's records,
       whose bits 38 to 63 are 0, by the memory clear after every data path
       reset, and by MBIST, which ends on all-zero words and is followed by
       that clear. Bit 42 is therefore 0 before every record clear. The pass
       reads bits 0 to 37 of a record, and no other read addresses words 14
       and 15, so the bit could not be seen even if it were left set.
   * - ``mcrx_correlator`` of lane 1, ``active = state != IDLE``
     - ``state[0]`` stuck at 1 in the comparison, so ``active`` is always 1
       and lane 1's datapath clock gate never closes
     - ``active`` drives only the gate's enable. While the lane's units are
       idle, each register behind the gate holds its value, reloads the
       value it already has, or changes a value that is read only while its
       unit works (the correlator's ``term``, summed only in state SUM). The
       extra clock edges cost power and change no output.
   * - ``mcrx_combiner``, ``prepared_decided``
     - its reset lost, so it keeps its value through a reset
     - It is read only in cycle 7 of a burst. After any reset no burst runs
       until a pass starts, and the pass's head loads ``prepared_decided``
       from carrier 0's record B in cycle 6 after the start, from inputs
       that do not include its old value, before frame 0 reaches cycle 7
       in cycle 11. The pass clock stops during a pass only for the stop
       before a symbol word, which holds every register of the pass alike,
       so the load still comes before the read. A k-induction proof (SymbiYosys) on a copy of
       ``mcrx_combiner`` of commit c4dafc5 with a flag set by that load, the
       memory data and every input free, and the symbol feed, weight divider
       and decision loop cut out, showed every read after such a load; the
       same property failed with the head's record B request removed. The
       proof's files are not kept in the repository, and the proof was not
       repeated on the combiner with the stop.
   * - ``mcrx_lane`` of lane 0, ``first_payload <= 15`` in ``ended_records``
     - bit 2 of ``first_payload`` inverted in the comparison
     - Inverting bit 2 moves a value by 4 within its group of eight, so a
       value of 15 or less stays at 15 or less and a value of 16 or more
       stays at 16 or more. The comparison, and so ``ended_records``, is
       the same for every value.
   * - ``mcrx_lane`` of lane 0, ``taken_any``
     - its reset lost, so it keeps its value through a reset
     - It is read only to load ``ended_done`` from the last carrier taken,
       and that load yields to ``frame_finished``. Every reset of the data
       path (``rst_n``, soft reset and the hold through MBIST) acts through
       ``dp_rst_n``, which sets ``filter_done`` and clears ``back_stale``
       and the filter's ``out_full``. They keep these values until the first
       ``frame_begin``, because ``out_full`` can be set only by a frame that
       has started. Until then ``frame_finished`` equals ``back_quiet``, and
       ``back_quiet`` equals the ``front_quiet`` of the load, since no
       compaction can be pending before a frame has brought a commit, so
       the load never acts, and ``frame_begin`` clears ``taken_any`` in both
       designs. ``ended_done``, and with it ``ended_open`` and the decision
       pass, is therefore the same in every cycle. A k-induction proof
       (SymbiYosys) on a copy of ``mcrx_lane`` of commit 9407a04 with a
       second ``taken_any`` without reset and the ``ended_done`` that it
       gives showed the two ``ended_done`` equal in every cycle after the
       first reset. The copy kept the symbol filter and cut out the tracker,
       the slot writer, the correlator, the branch power, the slot port, the
       register copies and the clock gate, and every input, ``dp_rst_n`` and
       the memory data were free. The same property failed with
       ``filter_done`` reset to 0. The proof's files are not kept in the
       repository.

Two mutants that change only a macro's pins are caught by the testbench's
models of the SRAM macros, which check the wrappers' pin rules (the plan,
section Memories) at every clock edge once the first reset has acted.
``A_REN`` of the loop state memory (``mcrx_sram_64x64``) stuck at 1 makes
every loop state write a write-through, which breaks the first rule at the
first such write (``capture`` in the mutants check). ``mem_enable`` of lane
0's filter history memory (``mcrx_sram_512x64``) stuck at 1 leaves
``A_MEN`` high at the edges next to each change of ``A_BIST_EN``, which
breaks the second rule in the ``mbist`` run.
