# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with chan_clk (1250 ps) and host_clk (1000 ps) crossings through
two-clock macros, 19 SRAM macros and 75,754 placed cells. Release 2.0 is its
1.5 GHz grade, with core_clk at 667 ps; release 1.3 runs it at 709 ps.

![layout of run r16, release 2.0](runs/layout-r16.png)

The design is **signed off** as release 2.0: run r16, commit f394144 built by
`make signoff RUN=r16 SIGNOFF_ARGS=--record` in a clean checkout, ends in SIGNOFF
PASS in both modes at SS, TT and FF for signoff/fold_engine_1500.toml with
signoff/pending empty (28 checks passed, 6 not applicable), and every one of the
project's own checks passes on the same layout.
The release run on the same build (`signoff run signoff/fold_engine_1500.toml
--release`) passes with sign-off's release bars (29 checks, the record compared).

The die outline is the plan's fixed figure of 155.52 x 306.72 um (47,701 um2), with a
151.20 x 302.40 um core, 1:2 with the long edges east and west, and every pin where
release 1.3 has it (the plan, RTL freeze and outline). The RTL of release 2.0 was
frozen at 1c25805, after the first full pass at 667 ps (run t2).

## Releases

| release | core_clk | run | commit | how it rebuilds |
|---|---|---|---|---|
| 2.0 | 667 ps | r16 | f394144 | `make signoff RUN=r16` in a clean checkout of f394144 with build/ linked to an empty folder outside it: the layout, the views, the whole sign-off of signoff/fold_engine_1500.toml and the own checks |
| 1.3 | 709 ps | r15 | 2e423c1 (documents 6b9bcb1) | `make signoff RUN=r15` in a clean checkout of 2e423c1: release 1.2's database, the ECO on it and the ECO's views, and the whole sign-off of signoff/fold_engine_eco1.toml |
| 1.2 | 709 ps | r14 | 5c47cbd | `make signoff RUN=r14` in a clean checkout of 5c47cbd, or `make signoff RELEASE=1.2` in one of 2e423c1 |
| 1.1 | 709 ps | r13 | 8c3d2ce | `make signoff` in a clean checkout of 8c3d2ce |

doc/release.rst gives each release's contents, figures and open items, and
doc/integration.rst what the top level takes. Release 1.3 has one known issue, found
after its release and fixed in 2.0 (design review G2-16): its tag generation samples
the asynchronously asserted core reset without a synchronizer, so a core reset can
fail to advance the generation. A system on release 1.3 asserts chan_rst_n with every
core_rst_n, more than two core_clk periods later (doc/release.rst, Found after the
release).

## Targets and results of release 2.0

Every figure below comes from run r16 (commit f394144, RTL frozen at 1c25805), built
by `make signoff RUN=r16 SIGNOFF_ARGS=--record` in a clean checkout and judged by the
whole sign-off of signoff/fold_engine_1500.toml in both modes at SS, TT and FF and by
the own checks on the same build, unless the row names another source. Figures that
rest on the macros' typical-only timing and power views are estimates.

| target | specification or plan | result | source |
|---|---|---|---|
| core_clk | 667 ps, chan_clk 1250 ps, host_clk 1000 ps | as specified | signoff/fold_engine_1500.limits.toml |
| decode throughput, two iterations, chan_clk at 1000 ps | at most 225 core cycles per codeword | 196 | bench run `test=throughput`, FIGURE codeword_cycles |
| sustained rate at chan_clk 1250 ps | the return port's rate, 241.8 core cycles | 240 | bench run `test=workload` |
| throughput with three-iteration codewords | not specified | 229 | bench run `test=throughput_mixed` |
| fold spacing, smallest interval at `S` = 16 | 256 core cycles | 256 | bench run `test=host,spacing` |
| east output latency, buffer read to beat | at most 5 core cycles | 3 | unit test tb_egress |
| setup at SS with OCV | met | +32.4 ps (func), +4.81 ns (shift) (estimate) | sign-off |
| hold at SS, TT and FF | met, and at least 10 ps at every endpoint at SS and FF | func +36.3, +23.4 and +11.9 ps; shift +29.3, +23.4 and +11.9 ps (estimate) | sign-off, scripts/worst_paths.py (runs/r16-paths.txt) |
| each lane's logic from its banks | about 45 um at most | 14.4, 9.8, 14.7 and 9.5 um | `scripts/repair_report.py` |
| core_clk insertion at SS | at most 380 ps, and 350 ps as the tree's aim | 346.4 ps func, 359.3 ps shift | `make check-clocks` |
| registers' mean arrival of core_clk at SS, func | 312 ps within 10 ps | 304.3 ps | `make check-clocks` |
| skew at the registers | at most 60 ps | 26.2 ps (core_clk); scan_clk over all trees 26.2 ps at SS, 41.2 ps at FF | `make check-clocks` |
| macro clock offsets | at most 150 ps, each routed within 15 ps of schedule | 8.0 to 83.1 ps; every pin within 9.0 ps at SS; at FF up to 29.7 ps later against the registers than scheduled (open) | `make check-clocks`, doc/offset_table.rst |
| starting utilization | 62% | 61.1% (65.9% routed, with taps and repair) | floorplan report, `make check-area` |
| hold buffers | under 7% of cell area | 1.66% (2,632 buffers) | `make check-area` |
| SLVT share of cells | at most 35% (plan: 15%) | 6.69% | `make check-area` |
| global route overflow, router violations, deck markers | 0 | 0, 0, 0 judged (86,106 markers in 15 rules that stock blocks break too, not judged; 100 of 496 windows) | the flow, sign-off |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 routed, M8 and M9 power only | sign-off routing |
| power on the workload at TT | at most 88 mW (plan) | 77.6 mW: macros 55.7 (24.8 of analysis budgets), registers 8.9, clock tree 6.5, other logic 6.6 (estimate) | sign-off, `scripts/power_report.py` |
| saving of the five ingress clock gates | 0.89 mW (plan's estimate) | 1.63 mW measured on the workload (estimate) | `make gate-saving` on run r16's power check |
| static IR drop | at most 3% per rail | 2.41% on VDD, 2.45% on VSS (estimate) | sign-off |
| timing with the macros at 316 ps and 73 ps at SS | a sensitivity figure | no endpoint fails; worst macro class +220.5 ps | `make macro-sensitivity` on the same layout in a working checkout |
| placed cells | about 82,000 | 75,754 cells and 7,283 taps; 64,125 synthesized | `make check-area`, sign-off |
| spare cells | a group within about 30 um of any cell | 45 groups, 585 cells, 0.61% of cell area, every cell within 24.4 um | `make check-spares` |
| outline and pins | release 1.3's | 155.52 x 306.72 um, all 776 pins at the same layer, place and size | sign-off goals, `make check-pins` |
| equivalence | the routed netlist equal to the RTL | proved (sign-off's equiv and rtl) | sign-off |
| scan | 16 chains, each in one clock domain | all 16 shift (11,036 flops; the 45 spare flops on none) | `make scan-check` |
| four-state reset | no control output unknown after reset | passes on the RTL and on the netlist | `make xcheck`, `make xcheck-netlist` |
| hand-off views | the timing models against flat timing, pins and order | pass at SS and FF | `make check-views` |
| line and branch coverage | sign-off's bars | 98.8% of lines, 96.6% of branches | sign-off |
| mutants caught | sign-off's bars | 26 of 30 (one proved equivalent, mutant 9 set aside), 16 of 20; survivors in tests/README.rst | sign-off |
| CI time | aimed at 30 minutes | 1,455 s for `make ci` in a clean clone of 64b7eb8 with nothing else on the machine, every step passed (installs not counted); its layout is r16's (setup +32.4 ps, hold +11.9 ps, 0 router violations, equivalence proved) | `make ci` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS (r16, 28 checks), and SIGNOFF PASS of the release run on the same build (29 checks) | sign-off |

## Status

Closed in release 2.0:
- The zero check of the lanes in two cycles (design review G2-1): 16 flags from the
  syndrome flops, read one cycle later, so a lane takes 773 cycles a codeword. The
  lane unit test compares codewords that converge after 0, 1 and 2 iterations and
  at the limit with the model, and `make lane-faults` shows it failing on seven
  faults of a copy of the lane, sign-off's surviving mutant 29 among them.
- The lane floorplan's clock tree, traced and fixed (G2-2, G2-3;
  runs/grade1500-tree.rst): the root delay is timed to its goal, the root is trimmed
  only faster once routed, and the earliest leaves take a slower threshold voltage
  to raise the mean without moving insertion. The registers' mean went from 331.8 to
  304.3 ps and shift insertion from 386.9 to 359.3 ps.
- The static drop of the first whole sign-off of the grade (3.01% and 3.23%, at the
  macro chains' first buffers in the edge rows beside core_clk's mux), fixed by
  starting the chains 10.8 um above their root.
- Hold repaired to a margin of 15 ps in the flow, so that every endpoint keeps at
  least 10 ps at SS and FF on sign-off's extraction (G2-8).
- Spare cells for metal-only changes (the plan, Spare cells) and their check
  (`make check-spares`), and the pins held to release 1.3's abstract
  (`make check-pins`, seen to fail on one pin moved by 0.216 um).
- The timing run with the macros at 316 ps clock-to-output and 73 ps setup at SS
  (G2-6, `make macro-sensitivity`): no endpoint fails, the worst macro class is the
  host buffer's read into the parser at +220.5 ps, and the block's worst stays the
  scoreboard at +32.4 ps (on the layout of r16, built from the same files in
  build/flow of the working checkout).
- The saving of the five ingress clock gates measured on the workload at TT
  (`make gate-saving`): 1.63 mW on run r16 against the estimate of 0.89 mW, most
  of the difference in the clock buffers and wires behind the gates.
- Three statements of the interface manual now have checks seen to fail on a bad
  copy of the RTL (tests/ingress): an errored load that ends after the chan_clk
  reset's window never counts and its count rides in the reply within the bound
  (G2-4), and a reset asserted again within 20 ns of its release (G2-10).
- The ratio runs on the RTL of release 2.0: `make ratio`, 336 runs at seven core_clk
  periods from 0.625 to 0.760 ns and four phase sets, all pass on the RTL of
  1c25805 (6 min 8 s with the build, on 6 jobs beside a layout run).
- CI's layout branch builds the grade at 667 ps on the lane floorplan.

Closed in release 1.3 and before: doc/release.rst lists each release's contents.

Open, each with its reason:
- At FF the macro clock pins arrive up to 29.7 ps later against the registers than
  their schedule, which is set at SS, so the 15 ps rule holds at SS (9.0 ps) and
  not at FF. The clock check reports the FF column without judging it, and sign-off's
  hold at FF, which is what the offsets protect, passes with 11.9 ps (design review
  G2-8, doc/clocking.rst).
- In shift mode scan_clk reaches core_clk's test clock mux from its pin in the south
  west, about 12 ps later than core_clk's own pin beside it, so shift insertion
  (359.3 ps) stands over the tree's own aim of 350 ps, within the
  specification's 380 ps. The pins keep release 1.3's places.
- The scoreboard's longest stage holds 16 cells and lane control 13, over the plan's
  12 after sizing, with +32.4 and +54.8 ps routed; the scoreboard's pipeline stage
  was not built, because the plan takes it only under 30 ps.
- The earliest leaves' slower cells cost setup on the paths that start there: the
  flow's worst fell from +38.9 to +22.1 ps on one placement (runs/grade1500-tree.rst).
- Mutants: the draw on release 2.0's RTL leaves 2, 24, 27, 29, 92, 94, 104 and 105.
  Mutant 29 is caught by the lane unit test; the others are release 1.2's, with
  their proofs and open rules in tests/README.rst (24 and 94 rest on three rules of
  which parts are not proved).
- The bench's twelve runs took 42 s together in the release run, beside sign-off's
  other checks, against the plan's aim of 40 s (29.2 s at 667 ps on 457bd05 with
  less beside it); sign-off notes that this slows its gate-level and mutant runs.
- The spare cells' metal-only method is written but has not been run on a routed
  database.
- The gates' saving counts the gated flops, buffers and wires at the clock's rate
  and leaves out the enable multiplexers that an ungated design would need.
- The workload run at core_clk 0.620 ns with phases 833/293, outside both grades,
  measures 278.3 core cycles a codeword against its bound of 260.1, because a
  codeword went to a lane still draining while another was empty (tests/ratio/
  README.rst); the ratio runs use seed 1 alone.
- With a spacing set, a fold job waiting for a wordline entry holds host writes and
  configuration packets behind it (up to 43.5 us at spacing 255 at 667 ps), stated
  with an integration rule and not run that long (design review E4).
- Sign-off's DRC deck runs on 100 of the die's 496 windows in a draw.
- The equivalence self-test that changes one deep gate ends undecided (exit 2 at
  600 s on r13) and stays listed.

`make views` builds the hand-off views of the layout into build/views, each corner's
timing model in a session of its own:

| view | file |
|---|---|
| GDS, merged with the kit's cells, the macros as empty cells | fold_engine.gds |
| routed netlist without physical cells, as equivalence proved it | fold_engine.v |
| LEF abstract with pins, obstructions and the M8 and M9 supply pins | fold_engine.lef |
| Liberty timing models of the func mode at SS, TT and FF | fold_engine_slow.lib, fold_engine_typ.lib, fold_engine_fast.lib |
| parasitics (one extraction serves SS, TT and FF) | fold_engine.spef |
| constraints of both modes, as sign-off read them and as written from the layout | constraints.func.sdc, constraints.shift.sdc, fold_engine.func.sdc, fold_engine.shift.sdc |
| the top-level budget of each port | port_budgets.txt |
| pin order of each edge | pin_order.txt |
| offset table with the routed arrival of every macro clock pin | clock_offsets.txt |
| every file with its checksum, the commit and the run | MANIFEST.txt |

## Using it

The project needs the machine's tools: the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout, and
the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the reset and capture checks, sign-off's function checks with coverage and mutants at 709 ps, its bench at 667 ps and the ratio subset, beside the flow through routing at 667 ps on the lane floorplan, the floorplan check, sign-off's early checks, its layout and timing checks and equivalence |
| `make test` | model tests and unit tests |
| `make lane-faults`, `make ingress-selftest` | the lane unit test on seven faulty copies of the lane, and the ingress unit tests on their bad copies of the RTL |
| `make bench` | sign-off's lock, design and bench checks at both grades' periods |
| `make ratio`, `make ratio-ci` | the bench at seven core_clk periods and four phase sets of chan_clk and host_clk, and the subset that CI runs (tests/ratio/README.rst) |
| `make path-classes`, `make path-classes-routed` | setup slack by path class of the placed and of the routed layout |
| `make grade-base` | the grade on release 1.3's floorplan, the fallback, with its path classes, in build/grade_base |
| `make design-1500`, `make design-1500-check` | writes design_1500.json from design.json with core_clk at 667 ps, or checks the committed file |
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid, placement and spare cells; clock trees and routing; GDS and picture, in build/flow (core_clk 667 ps and the lane floorplan unless `CORE_CLK_PERIOD` and `LANE_REGIONS` say otherwise; `THREADS` is part of every stage's settings) |
| `make views` | hand-off views of the routed block for the top level in build/views, listed with their checksums in its MANIFEST.txt (`RUN=name` names the run) |
| `make check-views`, `make check-views-selftest` | the abstract's pins, sides and obstructions, the timing models at SS and FF against flat timing, and the pin order table, against the routed block; the selftest moves one pin |
| `make check-pins`, `make check-pins-selftest` | the abstract's outline and every pin's layer, place and size against release 1.3's (tests/cases/release_1_3_pins.txt); the selftest moves one pin |
| `make check-spares`, `make check-spares-selftest` | the spare cells: count, area, every cell within 30 um of a group, inputs tied, none on a scan or clock net |
| `make macro-sensitivity` | setup by path class at SS with the macros at 316 ps clock-to-output and 73 ps setup |
| `make gate-saving` | the ingress gates' saving, from a sign-off run's power session |
| `make signoff` | the grade's layout and hand-off views from what is committed, the whole sign-off of signoff/fold_engine_1500.toml, and beside it the scan, reset, clock, area, spares, views and pin checks on the layout; `SIGNOFF_ARGS=--record` writes the configuration's rows of runs/signoff.csv |
| `make eco-src`, `make eco-test`, `make eco-bench`, `make eco`, `make eco-equiv` | for a functional ECO with patches in eco/: the patched copy of the sources, its unit tests and sign-off's bench checks, the ECO stage on the routed database, and its equivalence with the patched RTL (eco/README.rst) |
| `make capture-check`, `make capture-check-selftest` | every capture of a macro's read data on the edge after its read, in the twelve bench runs; the self-test moves three captures a cycle late in a copy |
| `make equiv`, `make equiv-selftest`, `make equiv-selftest-port` | proves the last netlist of the flow equal to the RTL; the self-tests change one deep gate, or invert one port buffer, in a copy of it |
| `make early` | sign-off's early checks on the placed design |
| `make scan-check`, `make xcheck`, `make xcheck-netlist` | scan shift simulation, four-state reset check of the RTL and of the netlist |
| `make check-clocks`, `make check-area` | clock trees at each mode and corner, and the offset table; hold buffers, SLVT share and utilization |
| `make model`, `make formal` | the Murphi models; the proofs behind the equivalent mutants (neither in CI) |
| `python3 scripts/power_report.py build/signoff/full build/flow` | sign-off's power split by part, unit, macro and register group, with each macro's share of clock edges that carry an access |
| `python3 scripts/repair_report.py --netlist build/synth/fold_engine.v build/flow/final.def` | the buffers and inverters that repair added, by unit and kind of net, with wire length and each lane's distance to its banks |

`build/` should be a link to a folder outside the checkout; every stage reruns when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | behavioural models of the SRAM macros and the clock-gate cell, for simulation |
| tb/ | the top-level testbench |
| tests/ | unit tests, the scan, reset and capture checks, the ratio runs, the mutant probes and proofs, test cases |
| eco/ | the ECO's make include and its description; patches of a functional ECO go here |
| model/ | the reference model, the code's distance searches and the Murphi models |
| constraints/ | the SDC for the func and shift modes |
| flow/ | the layout stages, the ECO stage, the hand-off views and their make include |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks, and the ECO's patch plan |
| signoff/ | the sign-off configurations of the 1.5 GHz grade (the layout) and of the 1.41 GHz grade (its function checks at 709 ps), their locked limits and the pending list |
| doc/ | the plan, the interface manual, clocking, integration notes, the design review and the release note |
| runs/ | the run table, a record of each run that decided something, the layout picture, and signoff.csv, which the sign-off command writes with `--record` |

The documents of release 2.0 are those of main at the commit that lands after run r16, which was built from f394144. The documents of release 1.3 are those of commit 6b9bcb1 (run r15 built from 2e423c1), of release 1.2 those of commit c358f06, and of release 1.1 those of commit c87c02e.
