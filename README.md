# Hunstanton-MCRX

The MCRX is a 32-carrier DMR and dPMR 4FSK diversity receiver for
multi-carrier PMR repeaters, implemented in IHP SG13G2 at 115.2 MHz as one
flat level, `mcrx_chip`, with eight SRAM macros in a 64-pad ring. An
external digital down-converter delivers baseband I/Q of every carrier for
two antenna branches. The chip turns each carrier's branches into frequency
samples, filters them to symbols, finds frame sync, and at each slot
boundary combines the two branches and decides 32 bursts, which it sends out
on a byte-wide port.

![Routed layout, run r09: pads grey, SRAMs blue, logic orange, keep-out hatched](runs/r09_routed.png)

The design is **not signed off**. The layout of run r09 (flow of commit
ea2eb70, built from an empty folder) has been through `signoff run` in every
mode and at every corner, gate simulation included, with DRC as a run of its
own. That run read FAIL against the pending list written for r08; with this
commit's list, a repeat of the slack, electrical and clocks checks reads
OPEN, and DRC has one marker (a Metal2 fill piece under 1 um wide), also
pending. Every item that fails stands in `signoff/pending` with its figure
and cause; the open items are listed below and in the run record r09.

A later ECO run, r10 (record `runs/r10_post_route_eco.rst`), took r09's
routed database through this commit's ECO: the clock trees balanced again
against the extracted wires, the SRAM clocks with them, `rst_n`'s stages at
its pad, and a post-route pass for hold and removal. Read on its layout,
func setup was -0.240 ns on 2 endpoints and hold, recovery and removal were
met in every mode at every corner, with `clk` skew 0.668 ns; but its route
left 2,398 hold-cell nets without wires, so none of this is a sign-off
result. The flow now routes every net again when a route leaves nets open,
and stops if any remain. r10's final layout, routed so, read in a partial
sign-off (no DRC, LVS, power, IR or gate simulation): func setup -0.606 ns
on 963 endpoints (the full reroute moved what the func pass had repaired),
`rst_n` recovery -0.306 ns, shift hold -0.035 ns fast, two nets at 304.5 fF,
`clk` skew 0.674 ns and `ddc_clk` 0.508 ns. r09 stays the last layout
through the full sign-off, and its pending list stands.

## Targets and results

Figures are from run r09 (commit ea2eb70) unless the row says otherwise.

| Target | Specification | Result | From |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.6806 ns) | -1.597 ns on 114 endpoints: SRAM inputs, gate enables and tracker paths against a macro tree ahead of the registers; `rst_n` 1.71 ns over its 8 ns bound | r09 |
| hold | not negative at every corner | met in `func` and `mbist`; -0.170 ns fast in `shift` on 6 branch B capture endpoints | r09 |
| branch inputs | 1.0 to 7.3 ns after `ddc_clk` at the pins | met at every corner, 0.5 pF board net on branch B | r09 |
| output port | 13 ns into 10 pF against `out_clk` | met at every corner | r09 |
| JTAG | 40% of `tck` each side | met, tdo included | r09 |
| scan shift | 25 MHz (40 ns) | timed at 25 ns (see below); -0.786 ns on 2 `scan_en` endpoints | r09 |
| decision pass | at most 3,500 cycles | 3,475 cycles | bench, workload run |
| lane filter | at most 3,000 cycles a sample period | 2,059 cycles | bench, workload run |
| cells | about 30,000 (estimate) | 101,480 placed standard cells with `LANES` = 2, buffers and hold buffers included | r09 |
| die, core, utilisation | 64-pad ring, die at most 7,880,000 um2 | die 2,807 um square (7,879,249 um2), core 2,076.0 x 2,075.2 um, 64.7% of the core (65.7% of the core less the keep-out) in cells and SRAMs | r09 |
| routing | Metal1 to Metal5, clean | router clean, DRC one Metal2 fill marker; every signal wire and via on Metal1 to Metal5 (`scripts/check_layers.py`), the 44 signal ports are TopMetal2 bond pads | r09 |
| scan | full scan, eight chains | 13,140 flops in eight chains of 1,640 to 1,644, shift simulation passes | r09 |
| static IR drop | at most 1.6% at the workload's power | VDD 0.41% (4.89 mV), VSS 0.44% (5.32 mV), fed at the twelve core supply pads | r09 |
| strap and via current density | under 70% of the LEF's DC limits at 1.25 times the current | worst 67.7% of that share (a Metal1 VSS rail at 472, 858 um), every other layer and via under 17% | r09 |
| clock trees | `clk` and `ddc_clk` skew at most 0.5 ns slow; fanout 8, clock-pin slew 150 ps | `clk` skew 1.124 ns slow and 0.788 ns fast, mean insertion 3.53 ns slow; `ddc_clk` 0.348 / 0.245 ns; 12 clock pins over 150 ps (404.5 ps) | r09 |
| MBIST | March C- on every macro over JTAG and SPI | all eight pass on the final netlist, 5,127 cycles a run; a stuck data bit fails its macro alone | r09, `make mbist-final` |

WNS / TNS and hold per mode and corner (r09, sign-off timing, ns):

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS |
|---|---|---|---|---|---|
| func | slow | -1.597 | -33.15 | 0.288 | 0 |
| func | typical | 2.358 | 0 | 0.152 | 0 |
| func | fast | 4.165 | 0 | 0.041 | 0 |
| shift | slow | -0.786 | -1.49 | -0.004 | -0.004 |
| shift | typical | 4.367 | 0 | -0.098 | -0.12 |
| shift | fast | 7.258 | 0 | -0.170 | -0.47 |
| mbist | slow | -1.597 | -33.15 | 0.288 | 0 |
| mbist | typical | 2.358 | 0 | 0.152 | 0 |
| mbist | fast | 4.165 | 0 | 0.041 | 0 |

Recovery at the slow corner in `func` and `mbist`: -1.711 ns, `rst_n` to eight reset synchroniser flops (TNS -12.75 ns).

The scan shift of the statement of work is 25 MHz, and `shift` times `clk`
at 25 ns, since `tck` at its 100 ns then shares an edge every four `clk`
periods, which the crossings between them in the chains need; every path
that meets 25 ns also meets 40 ns. The plan's section Modes gives the
reasons.

## RTL freeze

The RTL is frozen from commit b136cc4. No later change has touched `rtl/`:
every fix since then is in the flow, the constraints, the bench or the
sign-off configuration. A later change to `rtl/` must name its reason in its
commit: a report, a review finding or a failing test.

## Closed and open

Closed: the specification, reference model, full RTL of every unit, the
testbench with its runs (all pass), coverage, mutants (26 of 30 caught, 19 of 20 in control logic), the three
SDC files with port budgets at the pins, the fixed outline, pad ring and
power grid, scan stitching with the forwarded clock's divider feeding its
chain from its inverted output, clock trees with a gate copy for each compact
register group, the SRAM read-data flops and data-input drivers at their
pins, routing, the ECO stage, GDS with seal ring and fill, the hand-off
views, the MBIST simulation of the final netlist and the integration notes.
On r09, equivalence (with the gate copies), the RTL proof, crossings, structure, placement, macros, grid, routing, antennas, power, IR drop, corners, parasitics, the SDC checks, goals, LVS and gate simulation (18 items, synthesised and final netlists) pass. The figures of the run are recorded in `runs/signoff.csv`,
written by `signoff run --record` for every check but DRC, which ran on its
own.

Own checks beyond the sign-off command, each seen to fail on a bad input:
`scripts/check_placed.py` (floorplan, pads, macros, layers, chains),
`scripts/fourstate.sh` (no control output unknown after reset, with
`trst_n` held high), `scripts/scan_shift.py` (a pattern through every chain
of the final netlist), `scripts/clock_report.py` (skew and insertion per
clock and corner, failing above the plan's 0.5 ns for `clk` and `ddc_clk`),
`scripts/check_layers.py` (signal wires and vias on Metal1 to Metal5),
`scripts/em_check.py` (strap and via current density against 70% of the
LEF's limits at 1.25 times the sign-off currents), `scripts/tm2_spacing.py`
(TopMetal2 wide-line spacing on the GDS), `scripts/pinout.py` (the pad table
in `doc/pinout.rst`, regenerated unchanged from r09) and
`scripts/mbist_final.py`. On r09 every own check passes except the clock
report (`clk` skew 1.124 ns against 0.5 ns; `ddc_clk` 0.348 ns passes).

Open (each failing sign-off item stands in `signoff/pending` with its
figure and reason):

- Clock skew. `clk` has 1.124 ns of skew at the slow corner (r08: 2.03 ns)
  and `ddc_clk` 0.348 ns, against 0.5 ns for each. After the tree, on the
  placement estimate, the gate groups lay within 0.2 ns of one another and
  `clk` had 0.66 ns; after routing the group means spread from 3.21 to
  4.07 ns, because they were balanced against estimated wires. The same
  spread puts 60 shift port registers beyond 0.75 ns of the mean (0.791 ns)
  and 12 clock pins over 150 ps at the typical corner (404.5 ps). The ECO
  now balances both trees again per tree cell against the extracted wires
  (third attempt at the structure): on r10's routed database `clk` skew was
  0.668 ns slow and 0.447 ns fast, `ddc_clk` 0.455 ns, with one shift port
  register beyond 0.75 ns (0.774 ns) and two lockup-latch clock pins over
  150 ps (182.6 ps); the earliest sinks share a leaf with a late register,
  which the balancing does not push past its target.
- Setup in `func` and `mbist`: -1.597 ns on 114 endpoints at the slow corner
  (r10, on its open layout: -0.240 ns on 2 endpoints, lane 0's slot RAM data
  inputs, with the SRAM clocks balanced with the registers).
  The SRAM clocks and the gate copies hang on the macro tree, ahead of the
  registers once the register groups had been padded (a trial ECO on the r09
  routed database measured the SRAM clocks at 2.35 to 3.49 ns against a
  register mean of 3.90 ns), so register-to-SRAM inputs and the enables of
  lane gate copies miss, with lane tracker paths across the SRAM stack.
- `rst_n` reaches its reset synchronisers 1.71 ns after its 8 ns bound: the
  ECO placed its four delay stages without a location, so each drives about
  200 fF of wire. The ECO now places five at the pad and mends removal at the
  synchronisers' reset pins after the route (r10, open layout: recovery
  +1.625 ns slow, removal +0.056 ns at worst; r10's final layout after its
  full reroute: recovery -0.306 ns on 2 endpoints).
- In `shift`, `scan_en` misses setup by 0.786 ns at two clock-gate and
  synchroniser SCE pins behind delay cells that the hold repair put on its
  tree's trunk, and the branch B capture registers miss hold by up to
  0.170 ns (fast), since the 0.5 pF board net brings those inputs sooner
  (r10, open layout: shift setup +2.299 ns, hold +0.027 ns fast after the
  ECO's post-route hold pass).
- Electrical: one slot RAM address pin over the macro's slew limit at every
  corner (0.932 ns against 0.595 ns slow), and three nets over 300 fF
  (329.7 fF at worst), one of them a filter-history read flop's output now
  that the flop stands at the pins (r10, open layout: no slew over, one hold
  cell's net at 309.7 fF).
- DRC: one Metal2 fill piece narrower than 1 um (M2Fil.a1): a piece that
  crossed a fill tile's edge was cut there when the next tile took no
  pieces. The fill's tiles are now whole numbers of its cutting cells, so
  no piece crosses one; no DRC has run on a layout filled so yet.
- Lane 0's tracker is still split across the SRAM stack (1,256 of 2,319
  cells south of it). A region per lane held it in its strip through global
  placement but was read as a fence by the legaliser, and placed timing fell
  to -5.57 ns on 1,795 tracker endpoints (run record r09), so it was taken
  out; the gate copies now keep each gated branch on one side of the stack.
- The ECO's incremental route stops on pins without access (DRT-1231); it now
  tears the nets of those pins' instances and routes again, which routed on
  the second attempt in each pass of r10. But nets that a stopped attempt
  left open, new in the session, got no guides from the incremental global
  route that followed, and 2,398 hold-cell nets stayed without wires; the
  flow now routes every net again when nets stay open (as it does after a
  third DRT-1231), and the cause is open.
- Metal fill keeps 1.68, 0.63, 0.84, 1.26 and 1.68 um from the signal wires
  of Metal1 to Metal5, the widest spaces that keep the density rules; a
  grounded neighbour at those spaces adds 3.7 to 52.9 aF/um to a minimum wire
  (`scripts/fill_coupling.py`), and the sign-off parasitics still hold no
  fill. The bound with and without it was read on r08's layout only (worst
  register-to-register setup -0.256 ns without, -0.812 ns with the bound on
  every wire), not on r09.
- `shift` times `tck` at 100 ns, while the scan shift simulation pulses it
  with every `clk`, as the two chains that end on `tck` flops need.
- The cell count is three times the plan's estimate (run record r01).
- The known functional limitations are listed in the design plan.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean
checkout of the release commit to read SIGNOFF PASS with every own check
passing, and `signoff run --release` after it; the open items above stand in
the way. Run r09 was built from an empty build folder with the flow of
commit ea2eb70, but its stages were started by hand where the Makefile of
the time judged them by date, so it is not yet that clean-checkout run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the design plan (specification with floorplan, clocking and power grid), the interface specification, the integration notes, the pad table, the design review table |
| `rtl/` | SystemVerilog, one module per file; `mcrx_chip` is the top |
| `tb/` | the self-checking top-level testbench and the MBIST harness for the final netlist |
| `model/` | the Python reference model, stimulus and case generator, and their tests |
| `tests/cases/` | the bench's case files, generated by `model/gen_cases.py` |
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist` |
| `flow/` | OpenROAD-flow-scripts configuration, hooks, floorplan, power grid, scan, clock tree, ECO and fill scripts |
| `scripts/` | own checks, reports and the hand-off views |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project's sign-off is the installed `signoff` command (version 1.6d).
Besides it the project needs OpenROAD-flow-scripts with the IHP SG13G2 kit,
Yosys with its slang front end, OpenROAD, KLayout, Icarus Verilog,
Verilator, and Python 3 with numpy and pytest.

## Test command

    make ci

This runs the reference model's tests, `signoff run signoff/mcrx_chip.toml
--only lock,design,bench,coverage,mutants`, the flow through global
placement, `signoff run --early` on the placed database and the own
placement check (`scripts/check_placed.py`). `.ci/run` installs what it
needs and calls it.

Other targets: `make cases` regenerates the bench cases; `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route` (detailed routing and the ECO),
`final` and `gds` run the flow to each stage; `make eco` repeats the ECO's
three passes (func, shift, hold) alone on `5_route_pre_eco.odb`, and the
ECO is a stage of its own, so that an edit to it restarts there; `make signoff` builds the layout and runs
the sign-off command and every own check; `make views` writes the hand-off
views into `build/views`; `make mbist-final` simulates MBIST on the final
netlist; `make ir-map` and `make pad-currents` draw the drop maps and list the
supply pad currents of the last sign-off run.

Make judges each flow stage by a stamp of its inputs' content (the RTL, the
scripts and SDC that the stage reads, and the stamp of the stage before it),
so a fresh checkout over a restored `build/` reruns nothing, and an edit
restarts the flow at the first stage that reads the edited file. An empty
`build/` rebuilds everything. `make adopt-stamps` takes over a build made
before the stamps, as built from the current checkout; `ADOPT_STAGES`
limits it to the first stages, as for r10.
