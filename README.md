# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with chan_clk (1250 ps) and host_clk (1000 ps) crossings through
two-clock macros, 19 SRAM macros and 77,045 placed cells, with core_clk at 667 ps
(the 1.5 GHz grade). Release 2.2 adds release 2.1's lane choice to the RTL and
raises the transfer window from 64 to 72 so that 16 channels stay busy, and is laid
out anew by the flow.

![layout of run r18, release 2.2](runs/layout-r18.png)

The design is **signed off** as release 2.2: run r18, the code of commit f80ff2a,
`make signoff RUN=r18 SIGNOFF_ARGS=--record` on a layout that the flow built from the
committed files into an empty build folder, ends in SIGNOFF PASS in both modes at SS,
TT and FF for signoff/fold_engine_1500.toml with signoff/pending empty (28 checks
passed, 6 not applicable), and every one of the project's own checks passes on the same
layout. The release run on the same build (`signoff run signoff/fold_engine_1500.toml
--release`) passes with sign-off's release bars (SIGNOFF PASS, 29 checks, the record
compared). CI's clean clone rebuilt the same layout byte for byte.

The die outline is the plan's fixed figure of 155.52 x 306.72 um (47,701 um2), with a
151.20 x 302.40 um core, 1:2 with the long edges east and west, and every pin where
release 1.3 has it (the plan, RTL freeze and outline). rtl/ holds release 2.2's RTL.
Release 2.1's metal-only ECO (its patches, configurations and stage scripts) stays in
the tree outside the build and CI, and runs at its own commit (eco/README.rst).

## Releases

| release | core_clk | run | commit | how it rebuilds |
|---|---|---|---|---|
| 2.2 | 667 ps | r18 | f80ff2a | `make signoff RUN=r18` in a clean checkout of f80ff2a with build/ linked to an empty folder outside it: the layout, its views, the whole sign-off of signoff/fold_engine_1500.toml and the own checks |
| 2.1 | 667 ps | r17 | d251d2d | `make signoff RUN=r17` in a clean checkout of d251d2d (or 4eccc1f): release 2.0's database, the ECO on it, its views, the whole sign-off of signoff/fold_engine_eco2.toml and the own checks |
| 2.0 | 667 ps | r16 | f394144 | `make signoff RUN=r16` in a clean checkout of f394144 (or `make signoff RELEASE=2.0` in one of d251d2d) |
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

## Targets and results of release 2.2

Every figure below comes from run r18 (code of commit f80ff2a), judged by the whole
sign-off of signoff/fold_engine_1500.toml in both modes at SS, TT and FF and by the own
checks on the same build, unless the row names another source. Figures that rest on
the macros' typical-only timing and power views are estimates. Earlier releases'
figures are in doc/release.rst.

| target | specification or plan | result | source |
|---|---|---|---|
| channel run, 16 channels at 2,048 chan_clk cycles a transfer | at most 129 chan_clk cycles a codeword at 667 and 709 ps (241.8 and 227.4 core cycles), 130 at other periods from 620 to 760 ps | 241 at 667 ps (128.1 chan_clk cycles), 226 at 709 ps (128.0); with the window at 64, 137.3 and 136.5 chan_clk cycles; at most 129.6 at the other periods of `make ratio` | sign-off's bench at 667 and 709 ps (`make bench`), runs/r18-release.rst; `make ratio` at seeds 1 and 2 |
| transfer window | sized for 16 channels, derived in the interface manual and the plan | 72: 64 transfers and two pages on their way east | interface manual (Read requests), plan (Ordering and windows) |
| bench figures at 667 ps | throughput at most 225, sustained rate at most 241.8, fold spacing 256 | 196, 240, 229 (three-iteration codewords) and 256, as release 2.1 | sign-off's bench (at 709 ps 196, 226, 229, 256) |
| `make ratio`, 336 runs | pass | 336 pass at seed 1 and 335 at seed 2, where the core reset run at 0.640 ns, phases 417/707, fails on the testbench's own dropped-count check, as on release 2.1 (open, a listed miss) | `make ratio`, `make ratio RATIO_SEED=2` on release 2.2's RTL (tests/ratio/README.rst, Record) |
| lane choice | an idle empty lane ahead of the other idle lanes | in rtl/; the dispatcher's unit test passes | `make dispatch-test` |
| hand-off constraints | the period that sign-off used, read without variables | every SDC among the views gives core_clk 667 ps and its maximum delays; a plain copy fails the check | `make check-views`, `make check-views-selftest` |
| setup at SS with OCV | met | +38.2 ps func, +6.08 ns shift | sign-off (runs/r18-paths.txt) |
| hold | at least 10 ps at every endpoint at SS and FF | +29.9, +21.9 and +11.9 ps at SS, TT and FF in both modes | sign-off |
| clock trees at SS | insertion at most 380 ps (aim 350), registers' mean 312 ps within 10 ps, skew at most 60 ps, offsets within 15 ps of schedule | 357.8 ps func, 370.5 ps shift; 311.3 ps; 36.9 ps; every macro pin within 3.8 ps at SS (FF open) | `make check-clocks` (0 misses) |
| hold buffers, SLVT share, utilization | under 7%, at most 35% (plan 15%) | 1.47%, 6.41%, 66.1% routed | `make check-area` |
| scan | 16 chains | all 16 shift, 11,040 flops | `make scan-check` |
| four-state reset | the RTL and the netlist | pass, both | `make xcheck`, `make xcheck-netlist` |
| spares | a group within 30 um of every cell | 585 in 45 groups, every cell within 24.1 um | `make check-spares` |
| views | at SS, TT and FF against the block | pass (abstract, SS and FF models against flat timing, pin order, constraints) | `make check-views` |
| pins | release 1.3's abstract | 776 pins, 816 shapes, each at the same layer, place and size | `make check-pins` |
| power on the workload at TT | the plan's 88 mW, set for the workload run alone | 94.8 mW on the workload with the channel run appended (112.5 us, 10,670 nJ); 79.2 mW on the workload run alone (38.0 us, 3,009 nJ; r17 78.7 mW) (estimates) | sign-off's power check |
| static IR drop | within 3% per rail | 2.65% on VDD, 2.59% on VSS (estimate) | sign-off's ir check |
| router violations, judged deck markers | 0 | 0, 0 (84,323 stock markers in 100 of 496 windows, not judged) | sign-off |
| equivalence | the netlist against the RTL | proved (sign-off's equiv and rtl) | sign-off |
| coverage, mutants | sign-off's bars; a survivor gets a better test | 98.8% of lines, 96.8% of branches; 26 of 30 and 16 of 20, the survivors of release 2.0 | sign-off; at 709 ps 98.5%, 96.3%, 26 of 30 and 16 of 20 (CI on 42fcb70) |
| CI | near 30 minutes alone, judging the release that ships | 1,417 s for `.ci/run` with an empty HOME in a clean clone of 33d0f55, nothing else on the machine (the packages already installed): every step passed, sign-off's lock, design and bench on rtl/ at 667 ps and its layout, timing and routing checks on its own layout, whose final DEF equals run r18's byte for byte; ratio-ci 108 runs, none failing | `make ci` |
| sign-off | SIGNOFF PASS in both modes at SS, TT and FF, pending empty, and the release run | SIGNOFF PASS (28 checks, 6 not applicable); release run SIGNOFF PASS (29 checks, the record compared) | sign-off |

## Status

Closed in release 2.2:
- The transfer window: 72, derived from the time a page's codewords take on their
  way east, so that every channel stays busy at the return port's pace. The
  testbench's channel run, appended to the workload run, fails with 64 and passes
  with 72 at 667 and 709 ps.
- CI judges the release that ships: sign-off's bench on rtl/ at 667 ps and its
  layout, timing and routing checks on the flow's layout, through one set of
  variables (RELEASE_CONFIG, RELEASE_LAYOUT, RELEASE_VARS) that a later ECO release
  would point at its own configuration and layout.
- The hand-off constraint copies give core_clk at the period sign-off used (667 ps),
  with the core reset's and the crossings' maximum delays, and the views check reads
  every SDC among the views without variables.
- The Murphi models with the window of 72 (`make model`): 11 of 11 as expected, with
  the same state counts as before (4,096,870 for the message model), since they hold
  4 and 8 codewords.
- The accepted rate away from the signed-off periods: at least one codeword per
  130 chan_clk cycles at core_clk periods from 620 to 760 ps other than 667 and
  709 ps (interface manual, Read requests), which the testbench's channel run holds.
  `make ratio` passes it in every period and phase set at seeds 1 and 2.
- The interface and integration manuals: the errored count's edge, parsed packets
  at host_rst_n, the configuration reply's zero bits, the rate's lane count, the
  discards at a core reset, and the released core_clk period.

Closed in release 2.1 and before: doc/release.rst lists each release's contents.

Open, each with its reason:
- At seed 2 of `make ratio` the core reset run at 0.640 ns, phases 417/707, fails on
  the testbench's dropped-count check, which counts a dropped return at its last beat
  while the dispatcher counts it at its first row (as on release 2.1). It is a listed
  miss in tests/ratio/misses.txt, which `make ratio` requires to fail with its line
  while every other run passes.
- The two throughput runs keep the testbench's default window of 64, since they hold
  their returns until that many codewords are ready and have 64 in all; with 72 they
  time out (tb/README.rst).
- Power on the new workload, 94.8 mW, is over the plan's 88 mW, which was set for
  the workload run alone. On that run alone the block draws 79.2 mW, within it
  (runs/r18-release.rst, Power); no budget is set for traffic at the port's full rate.
- Shift-mode insertion is 370.5 ps and func-mode 357.8 ps, over the tree's aim of
  350 ps and under the specification's 380 ps. At FF the macro clock pins arrive up to
  29.4 ps (host_clk), 14.9 ps (core_clk) and 11.0 ps (chan_clk) off their SS schedule;
  the clock check reports FF without judging it, and sign-off's hold at FF passes with
  11.9 ps.
- The lane choice's two corner cases (emptiness seen one cycle late, a settling empty
  lane waited for up to four cycles), kept from release 2.1, and the two faults in its
  idle terms that the dispatcher's unit test does not catch.
- The named ratio case no longer tells the two lane choices apart, so
  `make ratio-lane-choice-base` fails and stays as a listed miss.
- Mutants: the draws leave 2, 24, 27, 29, 92, 94, 104 and 105, as on release 2.0, of
  which 24 and 94 rest on rules that are partly unproved (tests/README.rst).
- The scoreboard's longest stage holds 16 cells and lane control 13, over the plan's
  12, and the gates' saving leaves out the enable multiplexers that an ungated design
  would need.
- With a spacing set, a fold job waiting for a wordline entry holds host writes and
  configuration packets behind it (up to 43.5 us at spacing 255 at 667 ps), stated
  with an integration rule and not run that long (design review E4).
- Sign-off's DRC deck runs on 100 of the die's 496 windows in a draw.
- The equivalence self-test that changes one deep gate ends undecided (exit 2 at
  600 s on r13) and stays listed.

`make views` builds release 2.2's hand-off views into build/views, each corner's
timing model in a session of its own:

| view | file |
|---|---|
| GDS, merged with the kit's cells, the macros as empty cells | fold_engine.gds |
| routed netlist without physical cells, as equivalence proved it | fold_engine.v |
| LEF abstract with pins, obstructions and the M8 and M9 supply pins | fold_engine.lef |
| Liberty timing models of the func mode at SS, TT and FF | fold_engine_slow.lib, fold_engine_typ.lib, fold_engine_fast.lib |
| parasitics (one extraction serves SS, TT and FF) | fold_engine.spef |
| constraints of both modes as sign-off read them, core_clk's period written out, and as written from the layout | constraints.func.sdc, constraints.shift.sdc, fold_engine.func.sdc, fold_engine.shift.sdc, fold_engine.undriven.sdc (the timing models' copy, without driving cells) |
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
| `make ci` | the test command: model and unit tests, the reset and capture checks, sign-off's function checks with coverage and mutants at 709 ps, its bench on the shipped release's RTL at 667 ps, the ratio subset and the dispatcher test, beside the shipped layout built at full size (the flow to GDS at 667 ps on the lane floorplan), the floorplan check, sign-off's early checks, its layout, timing and routing checks, and equivalence |
| `make test` | model tests and unit tests |
| `make lane-faults`, `make ingress-selftest` | the lane unit test on seven faulty copies of the lane, and the ingress unit tests on their bad copies of the RTL |
| `make bench` | sign-off's lock, design and bench checks at both grades' periods |
| `make ratio`, `make ratio-ci`, `make ratio-lane-choice` | the bench at seven core_clk periods and four phase sets of chan_clk and host_clk (`RATIO_SEED` for another seed), the subset that CI runs, and the lane choice case; the listed misses of tests/ratio/misses.txt must fail with their line (`make ratio-misses-selftest`) (tests/ratio/README.rst) |
| `make path-classes`, `make path-classes-routed` | setup slack by path class of the placed and of the routed layout |
| `make grade-base` | the grade on release 1.3's floorplan, the fallback, with its path classes, in build/grade_base |
| `make design-1500`, `make design-1500-check` | writes design_1500.json from design.json with core_clk at 667 ps, or checks the committed file |
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid, placement and spare cells; clock trees and routing; GDS and picture, in build/flow (core_clk 667 ps and the lane floorplan unless `CORE_CLK_PERIOD` and `LANE_REGIONS` say otherwise; `THREADS` is part of every stage's settings) |
| `make views` | hand-off views of the routed block for the top level in build/views, listed with their checksums in its MANIFEST.txt (`RUN=name` names the run) |
| `make check-views`, `make check-views-selftest` | the abstract's pins, sides and obstructions, the timing models at SS and FF against flat timing, the pin order table, and every constraint file read without variables against the period of sign-off, against the routed block; the selftest moves one pin, and gives a plain copy of the functional constraints |
| `make check-pins`, `make check-pins-selftest` | the abstract's outline and every pin's layer, place and size against release 1.3's (tests/cases/release_1_3_pins.txt); the selftest moves one pin |
| `make check-spares`, `make check-spares-selftest` | the spare cells: count, area, every cell within 30 um of a group with free cells, inputs tied and none on a scan or clock net unless an ECO used it (`SPARES_USED`) |
| `make macro-sensitivity` | setup by path class at SS with the macros at 316 ps clock-to-output and 73 ps setup |
| `make gate-saving` | the ingress gates' saving, from a sign-off run's power session |
| `make signoff` | release 2.2 from what is committed: the layout and its hand-off views, the whole sign-off of signoff/fold_engine_1500.toml, and beside it the scan, reset, clock, area, spares, views and pin checks; `SIGNOFF_ARGS=--record` writes the configuration's rows of runs/signoff.csv |
| `make dispatch-test`, `make dispatch-test-base` | the dispatcher's unit test on rtl/, and on release 2.0's lane choice, where it must fail (tests/control/README.rst) |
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
| eco/ | release 2.1's patches, designs and make include, kept outside the build, and the description of the ECO method |
| model/ | the reference model, the code's distance searches and the Murphi models |
| constraints/ | the SDC for the func and shift modes |
| flow/ | the layout stages, the ECO stages (release 2.1's metal-only one in flow/spare_eco.tcl), the hand-off views and their make include |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks, and release 2.1's patch plan on spare cells |
| signoff/ | the sign-off configurations of the 1.5 GHz grade (release 2.2's layout), of the 1.41 GHz grade (its function checks at 709 ps) and of release 2.1's ECO (run at its commit), their locked limits and the pending list |
| doc/ | the plan, the interface manual, clocking, integration notes, the design review and the release note |
| runs/ | the run table, a record of each run that decided something, the layout picture, and signoff.csv, which the sign-off command writes with `--record` |

The documents of release 2.2 are those of main at the commit that lands after run r18. The documents of release 2.1 are those of commit 4eccc1f (run r17 built from d251d2d). The documents of release 2.0 are those of commit 76ca181 (run r16 built from f394144), of release 1.3 those of commit 6b9bcb1 (run r15 built from 2e423c1), of release 1.2 those of commit c358f06, and of release 1.1 those of commit c87c02e.
