# Hunstanton-MCRX

The MCRX is a 32-carrier DMR and dPMR 4FSK diversity receiver for
multi-carrier PMR repeaters, implemented in IHP SG13G2 at 115.2 MHz as one
flat level, `mcrx_chip`, with eight SRAM macros in a 64-pad ring. An
external digital down-converter delivers baseband I/Q of every carrier for
two antenna branches. The chip turns each carrier's branches into frequency
samples, filters them to symbols, finds frame sync, and at each slot
boundary combines the two branches and decides 32 bursts, which it sends out
on a byte-wide port.

![Routed layout, run r13: pads grey, SRAMs blue, logic orange, keep-out hatched](runs/r13_routed.png)

The design is **not signed off**. Two runs stand behind the figures below:

- **r12** built the layout with the flow of commit 5caad55 from an empty
  build folder (`make gds` in a fresh clone, 2 h 23 min) and ran the whole
  `signoff run` on it with `--record`, and every own check of `make signoff`
  beside it. Every mode and corner meets hold, recovery and removal, and
  every electrical item passes; setup in `func` and `mbist` misses by
  0.348 ns at the slow corner on 104 of lane 0's tracker registers; the
  clocks check stays open on six clock pins' slew and one shift port
  register; the own clock report reads `clk` skew 0.824 ns against 0.5 ns.
- **r13** is r12's build with the ECO's last pass run again with this
  commit's flow, which touches up `clk`'s tree on the extracted route, then
  the final stage and the GDS. `clk` skew falls to 0.458 ns at the slow
  corner. Its sign-off ran every check but DRC, LVS, gate simulation, the
  bench, coverage, the mutants and the RTL proof (design, size, placement,
  structure, crossings, equivalence, macros, parasitics, electrical,
  corners, slack, clocks, SDC, exceptions, antennas, grid, routing, power
  and IR), in two runs; those left out, which do not finish in the time
  left, ran on r12's layout and their figures below are r12's.

Every failing item stands in `signoff/pending` with its figure and cause;
the open items are listed below and in the run records r12 and r13.

## Targets and results

Each row names the run that gave its figure: r12 (commit 5caad55, from an
empty build folder, full sign-off) or r13 (commit e8dc5a1, partial
sign-off).

| Target | Specification | Result | From |
|---|---|---|---|
| core clock, slow corner | 115.2 MHz (8.6806 ns) | -0.369 ns on 107 endpoints (TNS -11.30 ns), all lane 0 tracker registers fed from `u_registers.pattern_short` across the SRAM stack; +3.003 ns typical, +4.908 ns fast | r13 (r12: -0.348 ns on 104 endpoints) |
| hold | not negative at every corner | met in every mode at every corner, worst +0.040 ns fast in `shift` | r13 (r12: met, worst +0.042 ns fast in `shift`) |
| recovery and removal | not negative | met: recovery +1.059 ns slow (`rst_n` within its 8 ns budget), removal +0.100 ns fast in `shift` | r13 (r12: recovery +1.115 ns slow, removal +0.086 ns fast in `shift`) |
| branch inputs | 1.0 to 7.3 ns after `ddc_clk` at the pins | met at every corner, 0.5 pF board net on branch B | r12, r13 |
| output port | 13 ns into 10 pF against `out_clk` | met at every corner (+0.333 ns slow) | r12 |
| JTAG | 40% of `tck` each side | met, tdo included | r12 |
| scan shift | 25 MHz (40 ns) | timed at 25 ns (see below): setup +2.166 ns slow, hold met | r12 |
| decision pass | at most 3,500 cycles | 3,475 cycles | bench, workload run |
| lane filter | at most 3,000 cycles a sample period | 2,059 cycles | bench, workload run |
| cells | about 30,000 (estimate) | 102,355 standard cells with `LANES` = 2 besides fill, decap and antenna diodes, buffers and hold buffers included | r13 |
| die, core, utilisation | 64-pad ring, die at most 7,880,000 um2 | die 2,807 um square (7,879,249 um2), core 2,076.0 x 2,075.2 um; 53.1% at the floorplan, 65.1% of the core in cells and SRAMs | r12, r13 |
| routing | Metal1 to Metal5, clean | router clean; every signal wire and via on Metal1 to Metal5 (`scripts/check_layers.py`); DRC of every deck of the kit, density included: one Metal2 fill marker (M2Fil.a1) on r12, not run on r13 | r12, r13 |
| scan | full scan, eight chains | 13,140 flops in eight chains of 1,640 to 1,644, shift simulation passes | r12, r13 |
| static IR drop | at most 1.6% at the workload's power | VDD 0.41% (4.91 mV), VSS 0.45% (5.39 mV), fed at the twelve core supply pads | r13 (r12: 4.92 and 5.37 mV) |
| strap and via current density | under 70% of the LEF's DC limits at 1.25 times the current | worst 71.6% of that share, under it (a Metal1 VSS rail at 472.2, 858.1 um); every other layer and via under 17% | r12 |
| clock trees | `clk` and `ddc_clk` skew at most 0.5 ns slow; fanout 8, clock-pin slew 150 ps | `clk` 0.458 ns slow and 0.632 ns fast; `ddc_clk` 0.466 ns slow and 0.278 ns fast; 5 clock pins over 150 ps at the typical corner (199.89 ps), one shift port register 0.758 ns from the `clk` mean (0.75 ns) | r13 (r12: `clk` 0.824 / 0.795 ns, `ddc_clk` 0.475 / 0.284 ns, 6 clock pins over 150 ps, worst 199.85 ps) |
| MBIST | March C- on every macro over JTAG and SPI | all eight pass on the final netlist, 5,122 BIST_EN cycles for a 512-word macro and 642 for the 64-word one; a stuck data bit fails its macro alone | r12, r13, `make mbist-final` |

WNS / TNS and hold per mode and corner (sign-off timing, ns), r13 and r12:

| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | r12 setup WNS / TNS | r12 hold WNS |
|---|---|---|---|---|---|---|
| func | slow | -0.369 | -11.30 (107) | 0.122 | -0.348 / -11.09 (104) | 0.120 |
| func | typical | 3.003 | 0 | 0.073 | 3.013 | 0.073 |
| func | fast | 4.908 | 0 | 0.046 | 4.910 | 0.046 |
| shift | slow | 2.166 | 0 | 0.122 | 2.166 | 0.120 |
| shift | typical | 4.434 | 0 | 0.073 | 4.434 | 0.073 |
| shift | fast | 5.529 | 0 | 0.040 | 5.529 | 0.042 |
| mbist | slow | -0.369 | -11.30 (107) | 0.122 | -0.348 / -11.09 (104) | 0.120 |
| mbist | typical | 3.003 | 0 | 0.073 | 3.013 | 0.073 |
| mbist | fast | 4.908 | 0 | 0.046 | 4.910 | 0.046 |

Recovery and removal (r13): recovery +1.059 ns slow in `func` and `mbist`,
+4.690 ns in `shift`; removal +0.241 ns fast in `func`, +0.100 ns fast in
`shift`. Output setup +0.333 ns slow.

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
testbench with its runs (all pass), coverage, mutants (26 of 30 caught, 19
of 20 in control logic), the three SDC files with port budgets at the pins,
the fixed outline, pad ring and power grid, scan stitching with the
forwarded clock's divider feeding its chain from its inverted output, clock
trees with a gate copy for each compact register group and a touch-up on
the extracted route, the SRAM read-data flops and data-input drivers at
their pins, routing, the ECO stage with its incremental route, GDS with seal
ring and fill, the hand-off views, the MBIST simulation of the final netlist
and the integration notes. On r12, equivalence, the RTL proof, crossings,
structure, placement, macros, grid, routing, antennas, power, IR drop,
corners, parasitics, electrical, the SDC checks, LVS, mutants and gate
simulation (18 items, synthesised and final netlists) pass, and hold,
recovery and removal are met in every mode at every corner. r12's figures
are recorded in `runs/signoff.csv`, written by `signoff run --record`.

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
in `doc/pinout.rst`, regenerated unchanged from r13 but for its commit line)
and `scripts/mbist_final.py`. On r13 the placement check, the clock report
(`clk` 0.458 ns, `ddc_clk` 0.466 ns), the signal layers, scan shift, TopMetal2
spacing and MBIST pass; on r12 every own check passes but the clock report
(`clk` 0.824 ns), and the four-state simulation (of the synthesised netlist,
the same in both) passes. Current density and the drop maps were read on
r12 only; r13's sign-off IR check passes with the same drop.

Open (each failing sign-off item stands in `signoff/pending` with its
figure and reason):

- Setup in `func` and `mbist`: -0.369 ns on 107 endpoints at the slow corner
  (r13; r12 -0.348 ns on 104), every one a lane 0 tracker register fed from
  `u_registers.pattern_short[*]`. Lane 0's register block and about half of
  its tracker lie on opposite sides of the lane's SRAM stack (1,256 of 2,319
  tracker cells south of it), and the ECO repairs setup only before its
  route: its func pass reached -0.120 ns on its own estimate. A region per
  lane that held the tracker in its strip was tried in r09 and read as a
  fence by the legaliser (placed timing -5.57 ns); a setup repair on the
  extracted route after the ECO's last route, or a copy of the
  `pattern_short` registers on the tracker's side, has not been tried.
- Clock-pin slew: five register clock pins over 150 ps at the typical
  corner, worst 199.89 ps at lane 1's filter `issue_ring[3]` (r13), not yet
  analysed.
- One shift port register beyond 0.75 ns of the `clk` mean: branch B's FIFO
  `entry[129]`, 0.758 ns (r13), at the end of a `ddc_clk` branch net behind
  its own slew buffer; `shift` clocks it from `clk` through the test
  multiplexer, so the ECO's `clk` touch-up does not count it.
- `clk` skew at the fast corner is 0.632 ns (r13), against 0.458 ns at the
  slow corner, which the plan bounds; its latest register at the fast corner
  is lane 0's correlator-history `rdata[2]`, on the long branch net that the
  tree step placed south of the stack (run record r12), not yet analysed.
- r13's layout has not been through DRC, LVS or gate simulation (nor the
  bench, coverage, mutants and RTL proof, which do not read the layout):
  those ran on r12's layout, which differs from r13's by the last ECO pass
  (244 clock buffers added, 3 taken out, 61 hold delay cells, 2,967 nets
  routed again).
- DRC: one Metal2 fill piece on r12's GDS (M2Fil.a1 at 738.08, 575.89 um)
  whose inner corners lie 0.9998 um apart on the diagonal, against 1.00 um;
  the own fill's width check did not drop it. Every other rule of every
  deck of the kit, density included, passes on r12 (the 825 Pad.fR markers
  inside the kit's pad cells are not counted); DRC reads OPEN on this one
  pending marker. r13's GDS has not been through DRC.
- Metal fill keeps 1.68, 0.63, 0.84, 1.26 and 1.68 um from the signal wires
  of Metal1 to Metal5, the widest spaces that keep the density rules; a
  grounded neighbour at those spaces adds 3.7 to 52.9 aF/um to a minimum wire
  (`scripts/fill_coupling.py`), and the sign-off parasitics still hold no
  fill. The bound with and without it was read on r08's layout only (worst
  register-to-register setup -0.256 ns without, -0.812 ns with the bound on
  every wire).
- `shift` times `tck` at 100 ns, while the scan shift simulation pulses it
  with every `clk`, as the two chains that end on `tck` flops need.
- The cell count is three times the plan's estimate (run record r01).
- The known functional limitations are listed in the design plan.

## Release 1.0

Release 1.0 has not been made. It needs `make signoff` from a clean
checkout of the release commit to read SIGNOFF PASS with every own check
passing, and `signoff run --release` after it; the open items above stand in
the way. Run r12 is the nearest to that run so far: a clean clone of commit
5caad55 with an empty build folder, `make gds`, then the sign-off command
with `--record` and the own checks of `make signoff`, run as separate
commands. Its verdict: `SIGNOFF FAIL mcrx_chip (not signed off): 24 passed;
failed: slack, electrical; open: drc, clocks` (electrical fails only on
pending rows of r09 that no longer fail, since removed), and its own clock
report failed at 0.824 ns. The design is not signed off.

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
