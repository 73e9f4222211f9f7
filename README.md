# Hunstanton-MCRX

The MCRX is a 32-carrier DMR and dPMR 4FSK diversity receiver for
multi-carrier PMR repeaters, implemented in IHP SG13G2 at 115.2 MHz as one
flat level, `mcrx_chip`, with eight SRAM macros in a 64-pad ring. An
external digital down-converter delivers baseband I/Q of every carrier for
two antenna branches. The chip turns each carrier's branches into frequency
samples, filters them to symbols, finds frame sync, and at each slot
boundary combines the two branches and decides 32 bursts, which it sends out
on a byte-wide port.

![Routed layout, run r15 (release 1.0): pads grey, SRAMs blue, logic orange, keep-out hatched](runs/r15_routed.png)

Release 1.0 (commit **b59ba16**, run r15) is the last release. Its run,
`make signoff SIGNOFF_FLAGS=--release NUM_CORES=8` from a clean checkout
with an empty build folder, read `SIGNOFF PASS mcrx_chip: 30 passed; not
applicable: frozen, rebuilt, levels, faults` (section Release 1.0).

The RTL is that of commit 5e38c35: the release 1.1 design with the
mends of sections Functional mends after run r20 and Mends after run r23.
Run r28 (run record r28) is its layout: the flow from synthesis through
the ECO's close pass laid out from an empty build folder at the fixed 8
threads (`FLOW_THREADS`, since the layout repeats exactly only at one
thread count; run record r27), then the patch stage, which sizes up the
weak cells on every path within 0.25 ns of setup at the slow corner on its
own extraction at sign-off's corners, the metal fill, the final stage and
the GDS. Its sign-off, `make signoff SIGNOFF_FLAGS=--record NUM_CORES=11`,
read

    SIGNOFF FAIL mcrx_chip (not signed off): 27 passed; failed: gatesim; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Two items fail, so the chip is not signed off. The gate simulation's
`late_strobe` run on the final netlist gave no verdict within the check's
time-out at the configuration's patience of 4 (its four starts stopped
after 80 to 90 minutes); it passes on the synthesised netlist in 826 s, and
the bench's other runs took 12 to 16 times as long on the final netlist.
The decision pass's goal of 3,500 cycles fails on the bench's `late_strobe`
figure of 3,854 cycles. Both stand in the sign-off's pending list
(`signoff/pending`, and section Closed and open), so that a run whose only
failures they are reads SIGNOFF OPEN. Every other check of the command
passed, among them slack (63 of 63 items: register setup +0.209 ns and
`tdo` +0.049 ns at the slow corner), DRC, LVS, IR drop and the 23 other
gate simulation items. Every own check passed, but the final clock report
(`make clock-report-final`) fails on `clk`'s skew at the slow corner:
0.569 ns against the plan's 0.5 ns (section Closed and open).
`runs/signoff.csv` holds r28's figures, and the tables below give r28's
layout. No single run has gone from
an empty build folder through the end of the sign-off: r27 laid the stages
through the ECO's close pass out from an empty folder, and r28 went on from
its build, whose stamps matched the checkout's inputs, so that those stages
did not run again. The last layout that passed sign-off is r23 (commit e7958ac,
run record r23), whose RTL lacks the mends after run r23.

![Routed layout, run r28 (RTL of commit 5e38c35): pads grey, SRAMs blue, logic orange, keep-out hatched](runs/r28_routed.png)

## Targets and results

Each row names the run that gave its figure: r28, the recorded sign-off of
the RTL of commit 5e38c35, unless another run is named.

| Target | Specification | Result | From |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.6806 ns) | met: register setup +0.209 ns slow (lane 0's tracker, `correlation_a[25]` to `summed[25]`), +3.283 ns typical, +3.900 ns fast; TNS 0 in every mode | r28 |
| hold | not negative at every corner | met in every mode at every corner, worst +0.049 ns fast (lane 0's correlation RAM read register `rdata[0]` to the scan input of the correlator's `g_pattern[3].sum[4]`) | r28 |
| recovery and removal | not negative | met: recovery +1.692 ns slow (`rst_n` within its 8 ns budget), removal +0.291 ns fast in `func` and `mbist` (the TAP's reset synchroniser to `dr_shift[6]`) | r28 |
| branch inputs | 1.0 to 7.3 ns after `ddc_clk` at the pins | met at every corner, 0.5 pF board net on branch B | r28 |
| output port | 13 ns into 10 pF against `out_clk` | met at every corner (+10.740 ns slow at `out_data[7]`, with the clock-based multicycle of the mended constraint) | r28 |
| JTAG | 40% of `tck` each side | met, `tdo` +0.049 ns slow (+0.015 ns with the whole fill) | r28 |
| scan shift | 25 MHz (40 ns) | timed at 25 ns (see below): setup +5.048 ns slow, hold met; the scan shift simulation passes through all eight chains | r28 |
| decision pass | at most 3,500 cycles | not met in every allowed case: 3,478 cycles with every carrier in DMR in the workload; 3,522 with the strobe 56 cycles into a last frame that stores DMR symbol 131 and 3,570 with it 11 cycles in; 3,854 and 3,916 in a short period that ends on the frame of every carrier's sync commit (strobe 71 and 11 cycles in); dPMR at most 2,636 | RTL of commit 5e38c35: bench of commit 23e2332, `workload` and `late_strobe` runs; decision probe (`scripts/decision_probe.py`, run record r25) |
| lane filter | at most 3,000 cycles a sample period | 2,180 cycles (lane 1, counted from the frame's carrier 0 sample) | r28 bench |
| cells | about 30,000 (estimate) | 107,632 standard cells with `LANES` = 2 besides fill and 404 antenna diodes, buffers and hold buffers included; 167,939 at synthesis | r28 |
| die, core, utilisation | 64-pad ring, die at most 7,880,000 um2 | die 2,807 um square (7,879,249 um2), core 2,076.0 x 2,075.2 um; 55.0% at the floorplan, 67.7% of the core in cells, SRAMs and diodes | r28 |
| routing | Metal1 to Metal5, clean | router clean (0 of 107,105 signal nets open, no short); every signal wire and via on Metal1 to Metal5 (`scripts/check_layers.py`); DRC of the kit's decks, 863 rules with density: clean (the 825 Pad.fR markers inside the kit's pad cells are not counted) | r28 |
| scan | full scan, eight chains | 14,101 flops in eight chains of 1,761 to 1,764, shift simulation passes | r28 |
| static IR drop | at most 1.6% at the workload's power | VDD 0.55% (6.54 mV), VSS 0.48% (5.79 mV) at the peak window, fed at the twelve core supply pads | r28 |
| strap and via current density | under 70% of the LEF's DC limits at 1.25 times the current | worst 69.4% of that share (a Metal1 VDD rail at 2,440.4, 1,300.3 um); every other layer and via under 19% | r28, `make em-check` |
| clock trees | `clk` and `ddc_clk` skew at most 0.5 ns slow; fanout 8, clock-pin slew 150 ps | not met: `clk` 0.569 ns slow (latest sink lane 0's tracker `candidate_power_a[85]`) and 0.212 ns fast; `ddc_clk` 0.311 ns slow and 0.129 ns fast; no tree net past an SRAM; the sign-off's clocks check passes 30 of 30 | r28, `make clock-report-final` |
| MBIST | March C- on every macro over JTAG and SPI | all eight pass on the final netlist, 5,122 BIST_EN cycles for a 512-word macro and 642 for the 64-word one; a stuck data bit fails its macro alone | r28, `make mbist-final` |
| power | -- | 168.3 mW at the peak window, typical corner (148.6 mW on r20, before the mends) | r28 |

WNS and hold per mode and corner (sign-off timing of r28, ns; TNS is 0
everywhere). Setup is register and macro setup; `tdo` output setup reads
+0.049 ns slow, +2.612 ns typical and +3.914 ns fast in every mode.

| Mode | Corner | Setup WNS | Hold WNS | Recovery | Removal |
|---|---|---|---|---|---|
| func | slow | 0.209 | 0.130 | 1.692 | 0.847 |
| func | typical | 3.283 | 0.078 | 4.031 | 0.487 |
| func | fast | 3.900 | 0.049 | 5.328 | 0.291 |
| shift | slow | 5.048 | 0.130 | 4.625 | 1.158 |
| shift | typical | 6.669 | 0.078 | 5.902 | 0.682 |
| shift | fast | 7.167 | 0.049 | 6.653 | 0.418 |
| mbist | slow | 0.209 | 0.130 | 1.692 | 0.847 |
| mbist | typical | 3.283 | 0.078 | 4.031 | 0.487 |
| mbist | fast | 3.900 | 0.049 | 5.328 | 0.291 |

With the whole metal fill (`make fill-timing`, r28), whose Metal1 and
Metal2 part the sign-off's extraction cannot hold, setup reads +0.015 ns
slow (`tdo`) and hold +0.046 ns fast.

The scan shift of the statement of work is 25 MHz, and `shift` times `clk`
at 25 ns, so every path that meets 25 ns also meets 40 ns. Since commit
23c5d09 every chain flop shifts on `clk`, and `tck` is held in shift while
the constraints keep it at 100 ns for the TAP. The plan's section Modes gives
the reasons.

## Functional mends after run r20

Eleven functional defects, each seen at the chip's pins with input that the
interface specification allows, were mended in the RTL and one constraint
after run r20. Each has a check in the bench that fails on the RTL of run
r20 and passes now. The plan and the interface specification state the
mended mechanisms.

| Defect | Mend | Bench check |
|---|---|---|
| The pass read a carrier before its lane had written the ended period's last frame | the pass waits for each carrier that its lane has not yet finished in a frame of the ended period that can still store for it (plan, Decision pass) | `timeslots`: strobe 80 cycles into a last frame that stores carrier 0's symbol 1 |
| A boundary during the memory clearing decided bursts from before the reset; a strobe high at the release made a boundary | the pass waits for the clearing; the strobe synchroniser resets high | `resets`: strobe about 50 cycles after a soft reset ends; strobe held high through a soft reset and through `rst_n` |
| A dPMR sync found while idle lost its sampling phase to the eye energy | a commit ends the eye-phase following for the rest of the period | `dpmr`: carriers 1 and 17 at peaks 14 and 15 |
| An idle DMR timeslot's first half was compacted from the wrong index | byte k takes nibble e of index k + s, where d = 8s + e | `timing`: new calls at d = -28, -14, 6, 10 and 26 |
| Second-half symbols with the kept d overwrote the idle first half | no second-half write before the period's first commit | `timing`: kept d -28, new d 0 |
| PARITY_LOAD repeating the parity let symbol 0 and the record of the new period overwrite the old | a bank bit that toggles at every boundary banks dPMR symbol 0 and the record | `timeslots` and `workload`: PARITY_LOAD of the current parity |
| A second boundary while a pass waited for the port was lost | a pass slot and a one-deep record, each with its parity and bank | `superframe`: two boundaries during a stream |
| A lane register write between branch A and branch B of a carrier | each lane takes its register copies into use at a frame's carrier 0 sample | `spi`: BURST_OFFSET and CARRIER_ENABLE landing mid-frame |
| The frame count wrapped after 2,047 frames | past 2,031 the count repeats 2,016 to 2,031, so no late frame stores | `dpmr`: one period of 2,300 frames |
| A frame that brought lane 1 none of its samples was not counted there | every lane starts a frame at its carrier 0 sample | `capture`: carrier 16 enabled through frames with `clk` held |
| A soft reset cleared `out_valid` and `out_data` at any `clk` phase | the clear waits for the port's update cycle; the port's assertion covers it | `resets`: soft reset at all eight phases of the divider |

## Mends after run r23

Four defects seen at the chip's pins after run r23 were mended in the RTL.
Each has a check in the bench that fails on the RTL before its mend. The plan
states the mended mechanisms (sections Timing and idle state, Progress for
the pass, Decision pass and Frame timing).

| Defect | Mend | Bench check |
|---|---|---|
| A wait before a burst could let a carrier's loop-state read meet the running burst's write | the hold counts the bursts in flight | `capture`: eight periods of two frames whose pass waits right after a burst |
| The decision pass waited for each lane's last frame carrier by carrier, up to 5,686 cycles | carriers in lane turns, a mid-burst stop before the first word that a symbol-only last frame can write, compaction counted per carrier, the ended frame open while its compaction runs | `late_strobe`: strobe 56 cycles into frame 1,151 with symbol 131 stored there, and 71 cycles into a last frame of every carrier's sync commit (the figure goes to the sign-off's goal) |
| A sync committed in a period's last frame counted to the next period at the minimum frame spacing | the tracker rolls its counts and committed flags after the ended period's last frame is decided | `late_strobe`: carrier 31 committing in frame 668, frames 2,202 cycles apart |
| A CARRIER_ENABLE write during the pass's last-frame stop ended the stop | the stop follows the enable and mode that the pass took for the burst, and the waits before a burst read no enable | `late_strobe`: carrier 0 cleared 43 cycles after the strobe, during its stop |

## RTL freeze

The RTL is frozen from commit b136cc4. Until release 1.0 no later change
touched `rtl/`, and every fix was in the flow, the constraints, the bench or
the sign-off configuration. Commit 23c5d09 adds a test clock mux for the
TAP's reset synchronisers, for design review finding 13 (timing `tck` at the
shift rate cannot meet the locked limits). After run r20, commits 415f1f2,
b6009c4, 0c4b0e5, f63e7fb, ee75d24 and bea4cf6 changed `rtl/` for the eleven
defects of section Functional mends after run r20, each commit naming its
defects by rule and symptom, and commit c4dafc5 moved one declaration ahead
of its use, since the floorplan's elaboration of `mcrx_core` stopped on it.
Commit 9407a04 moved the timing tracker's threshold test to a register
after run r21's global route read a setup miss there. After run r23, commit 0a027f6 mends the
combiner's hold before a burst for the decision probe's assertion failure,
commits d5df399, eb552b3 and 774427a make the mends of section Mends after
run r23 (774427a for the `late_strobe` run's failure on the ended frame's
compaction), and commit 0f95d97 moves one declaration ahead of its use for
the floorplan's elaboration. Commit 5e38c35 makes the pass's last-frame
stop follow the enable that the pass took for the burst, and its waits
read no enable, for a failing case at the pins (a CARRIER_ENABLE write
landing during the stop for carrier 0).
A later change to `rtl/` must name its reason in its commit: a report, a
review finding or a failing test.

## Closed and open

For the RTL of commit 5e38c35 with the bench of commit 23e2332: every bench
run passes (17 of 17 items of `signoff run --only lock,design,bench`, the
twelve runs taking 129 s in all against the command's 40 s guide), coverage
passes (99.1% of lines, 97.4% of branches), and the mutant run of that
bench (`make bench NUM_CORES=6`) caught 27 of 30 and 18 of 20 in control
logic, over the bars of 26 and 14. Its survivors are 1 and 4 (design
review, section Equivalent mutants, as before), 99 (the combiner's
`prepared_decided` without reset), 97 (lane 0's `taken_any` without reset)
and 5 (lane 0's `first_payload[2]` inverted in a comparison that the bit
cannot change, which the tool's proof did not decide), all in the same
table. The `late_strobe` run's `late_symbols` case writes CARRIER_ENABLE
during carrier 0's last-frame stop, and fails on the combiner of commit
b1bce04 (carrier 0's words 14 and 15).

Open for the mended RTL:

- Run r28's layout of the RTL of commit 5e38c35 is not signed off. Its
  sign-off passes every check but the gate simulation and the goals. The
  gate simulation's `late_strobe` run on the final netlist, which the bench
  gained with the mends after run r23 (7.1 million cycles, about half again
  the bench), gave no verdict within the check's time-out at patience 4; on
  the synthesised netlist it passes in 826 s, and the bench's other runs
  took 12 to 16 times as long on the final netlist, so it needs about three
  hours there. The gate simulation check ran 15,165 s of r28's sign-off.
  The goal is the decision pass's (next item). Register setup holds by
  +0.209 ns at the slow corner after the patch stage's sizing, which on the
  close pass's routed database (-0.112 ns on four endpoints of lane 1's
  tracker at the sign-off's slack check) upsized 72 cells on the paths of
  27 endpoints.
- The decision pass misses its target of 3,500 cycles in allowed cases.
  With every carrier enabled, from `slot_strobe` to `irq`, the decision
  probe (`python3 scripts/decision_probe.py`, outside the bench and CI, 745 s
  at three jobs on commit 774427a's RTL) measured 3,570 cycles in DMR at
  BURST_OFFSET 9, 10 and 11 when a late `d` stores symbol 131 in frame
  1,151 and the strobe comes about 11 cycles after that frame's first byte
  (3,480 from about 100 cycles on), 2,636 in dPMR, and 3,916 in DMR at any
  BURST_OFFSET when a short period ends on the frame in which every carrier
  commits its sync while its timeslot is idle. The `late_strobe` run gives
  3,522 and 3,854 cycles for its two cases, and its figure of 3,854 is the
  largest FIGURE decision_cycles of the bench, so the sign-off's goal reports
  the miss. In the last case the first carrier's records exist only about
  130 cycles after its sample, and 32 bursts of 108 cycles follow at one
  symbol a cycle, so no pass with one decision loop that reads a carrier
  after its lane has written it can meet 3,500 cycles there (plan, Frame
  timing). Meeting it needs a change of the architecture's decision pass or
  of the rule that gives the frame in the lanes at the boundary to the ended
  period; neither is made.
- A CARRIER_DPMR write that lands during the period's last frame can make
  the pass's wait before a burst, which reads the live mode bit, differ from
  the copy that the lane took at the frame's carrier 0 sample, so that
  carrier's burst in that pass may hold symbols that the lane had not yet
  written. The register's description leaves the carrier's idle counts and
  offsets unspecified until its first sync in the new mode, and so its
  bursts. Found by reading the RTL, not tested. A CARRIER_ENABLE write
  changes no wait or stop of the pass (plan, Decision pass).
- The tracker's period roll, which waits for the ended period's last
  stream, and its committed flag, set from the registered commit, rely on
  frames at least 2,200 cycles apart with every carrier enabled, so that the
  filter's output register is never overwritten before the tracker takes
  it. Closer frames are outside the specification. Found by reading the RTL,
  not tested.
- Lane 1's filter, which now counts from the frame's carrier 0 sample, is
  busy 2,180 cycles a frame with every carrier enabled, 20 under the
  2,200-cycle minimum frame spacing.
- Bench gaps: the pass is checked against the lanes at three strobe
  positions (the `timeslots` run's and the two of `late_strobe`), while the
  probe's sweep stays outside the bench; the `rst_n` case of
  a boundary during the memory clearing with committed records, the dPMR
  record's banking, and how soon `out_valid` falls after a soft reset have
  no check of their own. The reference model moves the idle counts at the strobe,
  with the enables of that moment, while the RTL moves them at the next
  period's frame 0, so a CARRIER_ENABLE write between the two can make them
  differ; no bench case reads a count that differs.
- The `tdo` output budget holds by +0.049 ns at the slow corner (+0.015 ns
  with the whole fill); the output pad alone takes 4.6 ns of the 7 ns less
  3 ns of uncertainty that the budget leaves.
- `clk`'s skew at the slow corner is 0.569 ns on r28's final layout
  (`make clock-report-final` on the sign-off's parasitics), over the plan's
  0.5 ns bound, with its latest sink in lane 0's tracker
  (`candidate_power_a[85]`, 4.014 ns against a mean of 3.700 ns); the same
  report on the close pass's routed database, with the parasitics of the
  sign-off's slack check there, read 0.540 ns, so most of the excess was
  there before the patch stage, which with its fill added 0.029 ns. The sign-off's clocks
  check passes 30 of 30 items, and every setup and hold item passes. Not
  repaired.
- The peak window's power rose from 148.6 mW (r20) to 168.3 mW (r28) with
  the mended RTL, above the 151.6 mW that the grid was sized from; the drop
  (0.55% on VDD) and the current density (69.4% of the share) still hold,
  with less margin (plan, section Power grid). The supply pad currents
  (`make pad-currents`) were not listed on r28.

Release 1.0 (run r15) closed: the specification, reference model, full RTL
of every unit, the testbench with its runs (all pass), coverage, mutants (28
of 30 caught and 20 of 20 in control logic in the mutant run of commit
4b1cbf0's bench, `signoff run --only lock,design,bench,coverage,mutants`; 26
and 19 in release 1.0's run r15), the three SDC files with port budgets at
the pins, the fixed outline, pad ring and power grid, scan stitching with
the forwarded clock's divider feeding its chain from its inverted output,
clock trees with a gate copy for each compact register group and a touch-up
on the extracted route, the SRAM read-data flops and data-input drivers at
their pins, routing, the ECO stage with its incremental route and its setup
pass at sign-off's corners, GDS with seal ring and fill, the hand-off views
(written from r15's layout, not committed), the MBIST simulation of the
final netlist and the integration notes. In r15, the release run, every
check of the sign-off command passes at the release bars: lock, design,
bench, placement, size, structure, antennas, equivalence, grid, parasitics,
crossings, electrical, corners, slack, macros, coverage, exceptions, clocks,
constraints, SDC, power, routing, LVS, IR drop, the RTL proof, gate
simulation (18 items), mutants, DRC, goals and record; the pending list is
empty. Release 1.0's recorded figures were written by `signoff run
--record` on r14, and r15's figures equal them; `runs/signoff.csv` now holds
r28's.

Own checks beyond the sign-off command, each seen to fail on a bad input:
`scripts/check_placed.py` (floorplan, pads, macros, layers, chains),
`scripts/fourstate.sh` (no control output unknown after reset, with
`trst_n` held high), `scripts/scan_shift.py` (a pattern through every chain
of the final netlist, with `tck` held), `scripts/clock_report.py` (skew and
insertion per clock and corner on sign-off's slow and fast parasitics,
failing above the plan's 0.5 ns for `clk` and `ddc_clk` at either corner and
on a tree net whose loads lie past an SRAM; it fails on r16, the rebuild of
release 1.0), `scripts/views_check.py` (each hand-off timing model against
the flat timing at the pins, per corner),
`scripts/fill_timing.py` (setup and hold of each mode at sign-off's corners
with no fill, with sign-off's fill and with the whole metal fill, whose
Metal1 and Metal2 part sign-off's extraction cannot hold, and the nets whose
capacitance rose or held; it fails on r17's database before the ECO's setup
pass, at -0.159 ns of `func` setup),
`scripts/check_layers.py` (signal wires and vias on Metal1 to Metal5),
`scripts/em_check.py` (strap and via current density against 70% of the
LEF's limits at 1.25 times the sign-off currents), `scripts/tm2_spacing.py`
(TopMetal2 wide-line spacing on the GDS), `scripts/pinout.py` (the pad table
in `doc/pinout.rst`, regenerated from r15 unchanged but for its commit line)
and `scripts/mbist_final.py`. In r15 every one of them passes: the placement
check (0 misses), the four-state simulation, scan shift through all eight
chains (13,140 flops), the clock report (`clk` 0.468 ns, `ddc_clk`
0.372 ns at the slow corner), signal layers, current density (72.1% of the
70% share at worst), TopMetal2 spacing, the pinout and MBIST.

Open in release 1.0:

- Hold in `shift` at the fast corner is met by +0.008 ns (branch B's
  read-pointer synchroniser, a crossing that `shift` clocks from `clk` at
  both ends) and `rst_n` removal there by +0.049 ns. The ECO's func, shift
  and hold passes read the extraction as written, with margins; only the
  setup pass reads sign-off's corners (capacitance 1.12 times slow, 0.88
  times fast), so sign-off's fast corner takes part of the hold pass's
  0.05 ns margin.
- `clk` skew at the fast corner is 0.632 ns (r15), against 0.468 ns at the
  slow corner, which the plan bounds. Cause (run record r15): the tree stage
  `clkbuf_6_7_0_core_clk_regs` stands south of lane 0's SRAM stack while its
  eight loads stand north of it, so its net crosses the stack (2,086 um,
  0.45 pF, 0.80 ns of slew at the far end at the fast corner); the wire's
  0.42 ns shrinks less from slow to fast than the buffers do, so that branch
  lies furthest above the mean at the fast corner. Moving the stage beside
  its loads would cure it; it changes the layout, so it was left for a later
  release.
- Metal fill keeps 1.68, 0.63, 0.84, 1.26 and 1.68 um from the signal wires
  of Metal1 to Metal5, the widest spaces that keep the density rules; a
  grounded neighbour at those spaces adds 3.7 to 52.9 aF/um to a minimum wire
  (`scripts/fill_coupling.py`), and the sign-off parasitics still hold no
  fill. The bound with and without it was read on r08's layout only (worst
  register-to-register setup -0.256 ns without, -0.812 ns with the bound on
  every wire).
- The kit's extra DRC rules did not run in the release run (the command
  leaves them out at a release of over 10,000 cells); they read clean on
  r14's GDS, which holds the same elements.
- The branch B data pads' own slew (1.37 to 1.44 ns typical, r09) exceeds
  their Liberty's 1.2 ns on the three-state arc; the sign-off does not judge
  pad pins. The 825 Pad.fR markers lie inside the kit's pad cells and are
  not counted.
- Release 1.0 times `tck` at 100 ns in `shift`, while its scan shift pulses
  `tck` with every `clk`, as its two chains that end on `tck` flops need.
  Commit 23c5d09 clocks those flops from `clk` in test mode; run r20's
  layout holds it, and release 1.1 is not made yet.
- The cell count is three times the plan's estimate (run record r01).
- The known functional limitations are listed in the design plan.

CI (`.ci/run` on a clean clone with an empty HOME) took 8 min 30 s on
commit a95d259 on an idle machine, with the bench beside the flow (its
mutants, 503 s, the longest part); 25 min 45 s on commit 5b726e2, with the
two one after the other.

## Release 1.1 work

Release 1.1 answers six weaknesses of release 1.0 that its sign-off does
not judge, each decided in the plan and reviewed (design review table,
findings 13 to 17). Run r20 (run record r20) is the layout of the release
1.1 design: r17's build (run record r17) from the ECO's hold pass on, with
the fill snapped to 10 nm and the close pass of commit b01de49. Its sign-off,
`make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`, read `SIGNOFF PASS
mcrx_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, and every own check and the final clock report passed.

| Item | Change | Before (release 1.0, r15) | r20 |
|---|---|---|---|
| Metal fill in the sign-off timing | the Metal3 to Metal5 fill, snapped to 10 nm, is drawn into the database as its own ground net (`flow/fill_db.sh`) before the ECO's setup pass and again after the close pass, so that the ECO's and sign-off's extractions hold it; the Metal1 and Metal2 fill stays beside the database, since the placement check (sign-off's too) takes a special wire on those layers over a cell as a blockage (36,323 cells of r17); `make fill-timing` times every mode at sign-off's corners with no fill, with sign-off's fill and with the whole fill. The part outside the database is a limit of the command, for which that check stands in | no fill in any extraction; on r08's layout the fill's bound moved the worst setup from -0.256 to -0.812 ns | with the whole fill `func` +0.298 ns slow (+0.338 at sign-off, +0.384 with none), hold +0.044 ns fast; 93,365 of 101,093 nets rose in capacitance (total +5.7%), `u_core.u_lane[1].filter_wdata[24]` held (0.1545 to 0.1547 pF); DRC clean on all 863 rules with the fill in the GDS |
| One scan shift waveform | the TAP's reset synchronisers take `clk` through a test clock mux in test mode (commit 23c5d09); `tck` is held in shift and stays at 100 ns in the shift SDC; the scan shift simulation holds `tck` | chains 3 and 4 ended on `tck` flops | 13,140 flops in eight chains, none on `tck`; `make scan-shift` passes with `tck` held; shift setup +0.338 ns slow, hold +0.039 ns fast |
| `clk` skew at the fast corner | gate groups split at an SRAM, tree cells placed by band with the channel between the stacks (`flow/clock_sides.tcl`); the close pass touches up `clk`'s tree on the filled extraction, moves the test clock mux's `clk` input near the root, and takes a clock pad's net round an SRAM; the final clock report reads sign-off's slow and fast SPEF, bounds both corners, lists the trees' worst slew and fails on a tree net whose loads lie past an SRAM | `clk` 0.468 / 0.632 ns slow / fast, 68 tree nets past an SRAM | `clk` 0.428 / 0.285 ns, `ddc_clk` 0.186 / 0.087 ns, no tree net past an SRAM; every port register within 0.537 ns of its clock's mean |
| Margins at sign-off's corners | every ECO pass reads its extraction at sign-off's corners; the close pass repairs hold and removal in `shift` and `func` with 0.05 ns and buffers delay cells near their capacitance limit | hold +0.008 ns fast in `shift` | hold at least +0.039 ns and removal +0.282 ns in every mode at every corner, with the fill |
| Peak power | bench run `peak`: every carrier keyed on both branches at full deviation, sync search on every carrier, 32 complete DMR bursts decided from live data; the power window of the sign-off reads it | 153.8 mW at the workload's window | 148.6 mW at the peak window, static drop VDD 0.41% (4.88 mV) and VSS 0.42% (5.02 mV), worst current density 66.9% of the 70% share, at most 44.2 mA a pad at 1.25 times (`u_pad_vdd_e0`); both goals hold |
| Hand-off timing models | `make views-check` reads each model per corner under sign-off's driver, slew and loads and compares it with the flat timing at the pins; setup and hold in the models carry the derates, and the asynchronous inputs' arcs keep their clock latency | not compared | written from r20's layout; `make views-check` passes, all 36 port-group rows within 1 ps at every corner after the driver and table shares (integration notes, section Hand-off views) |

The bench gained the `peak`, `capture` and test-mode reset runs, and models
of the SRAM macros that check the wrappers' pin rules (plan, section
Memories). The mutant survivors of release 1.0's run are answered by the
`capture` run (survivor 93), by those pin rules (survivors 11 and 24) and
by the review table (survivors 1 and 4, which no allowed input tells apart;
design review, section Equivalent mutants). The mutant run of commit
4b1cbf0's bench, `signoff run --only lock,design,bench,coverage,mutants`,
caught 28 of 30 and 20 of 20 in control logic, with survivors 1 and 4; its
bench runs took 54 s in all. r20's own sign-off ran the bench of commit
b01de49, before those models, and caught 26 of 30. On r20's layout,
`signoff run --only lock,design,bench,gatesim,mutants` with commit
3d65354's bench and models passed: bench 16 of 16 (52 s), gate simulation
22 of 22 on the synthesised and final netlists, mutants 28 of 30 and 20 of
20, survivors 1 and 4.

Open:

- The release run (`make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of the commit that holds r20's `runs/signoff.csv`) has not been
  made, so release 1.1 is not made.
- The bench's time (run record r19): about 71 to 78 s on an idle machine
  against the 45 s aimed at, because the rest is the design's own
  evaluation.
- The fast-corner hold margin is +0.039 ns, over the +0.03 ns bound but
  under the 0.05 ns that the close pass repairs to, since the route of the
  changed nets takes part of it.

## Release 1.0

Release 1.0 is commit **b59ba16**. Its run, r15 (run record r15), was
`make signoff SIGNOFF_FLAGS=--release NUM_CORES=8` in a clean clone of that
commit, beside the locked copy, with `build/` a link to an empty folder: the
flow from synthesis to the GDS with seal ring and fill (2 h 42 min), then
`signoff run signoff/mcrx_chip.toml -j 8 --release` with the own checks
beside and after it (1 h 40 min). Its verdict:

    SIGNOFF PASS mcrx_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and `make signoff` exited 0, every own check passing. Nothing was open: the
pending list is empty, and the release bars (every check, no `--only`, the
lock and record checks) were met. At a release of over 10,000 cells the
command runs the kit's main DRC rules and leaves out the extra ones; those
read clean on r14's GDS, which holds the same elements. Release 1.0's
figures are in run record r15. Commits after b59ba16 change the CI target, the
documents and the records only, not the design, the flow or its inputs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan (specification with floorplan, clocking and power grid), the interface specification, the integration notes, the pad table, the design review table |
| `rtl/` | SystemVerilog, one module per file; `mcrx_chip` is the top |
| `tb/` | the self-checking top-level testbench, its models of the SRAM macros with their pin rules, and the MBIST harness for the final netlist |
| `model/` | the Python reference model, stimulus and case generator, and their tests |
| `tests/cases/` | the bench's case files, generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan, power grid, scan, clock tree, ECO and fill scripts |
| `scripts/` | own checks, reports and the hand-off views |
| `signoff/` | the sign-off configuration, its pending list and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d).
Besides it the project needs OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with its slang front end, OpenROAD, KLayout, Icarus Verilog,
Verilator, and Python 3 with numpy and pytest.

## Test command

    make ci

This runs the reference model's tests, then `signoff run
signoff/mcrx_chip.toml --only lock,design,bench,coverage,mutants` (7 jobs,
`CI_BENCH_JOBS`) beside the flow through global placement (at the flow's fixed 8
threads, `FLOW_THREADS`, so that its placement is the build's), `signoff run
--early` on the placed database and the own placement check
(`scripts/check_placed.py`); the bench's output follows the flow's, and
`make ci` fails if either part fails. `.ci/run` installs what it needs and
calls it.

Other targets: `make cases` regenerates the bench cases; `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route` (detailed routing and the ECO),
`final` and `gds` run the flow to each stage; `make eco` repeats the ECO's
five passes (func, shift, hold, setup, close) alone on `5_route_pre_eco.odb`,
with the fill drawn before the setup pass; `make patch` repeats the patch
stage (`flow/eco_patch.tcl`: the `tdo` path's stray buffers, sizing on the
paths within 0.25 ns of setup at the slow corner, hold rounds in `func` and
`shift`) on the close pass's routed result and draws the fill again. The ECO and the patch are
stages of their own, so that an edit to either restarts there; `make signoff` builds the layout and runs
the sign-off command and every own check (`SIGNOFF_FLAGS=--record` or
`--release` passes on to the command); `make views` writes the hand-off
views into `build/views`; `python3 scripts/decision_probe.py` times the
decision pass with the strobe inside a period's last frame, outside the
bench and CI; `make mbist-final` simulates MBIST on the final
netlist; `make ir-map` and `make pad-currents` draw the drop maps and list the
supply pad currents of the last sign-off run.

Make judges each flow stage by a stamp of its inputs' content (the RTL, the
scripts and SDC that the stage reads, and the stamp of the stage before it),
so a fresh checkout over a restored `build/` reruns nothing, and an edit
restarts the flow at the first stage that reads the edited file. An empty
`build/` rebuilds everything. `make adopt-stamps` takes over a build made
before the stamps, as built from the current checkout; `ADOPT_STAGES`
limits it to the first stages, as for r10.
