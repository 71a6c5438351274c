# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with a 709 ps core clock, chan_clk (1250 ps) and host_clk (1000 ps)
crossings through two-clock macros, 19 SRAM macros and 77,723 placed cells (release
1.3). A 1.5 GHz grade with a 667 ps core clock is planned as release 2.0.

![layout of run r15, the ECO's cells in red](runs/layout.png)

The design is **signed off** as release 1.3: run r15, commit 2e423c1 built by
`make signoff` in a clean checkout, ends in SIGNOFF PASS in both modes at SS, TT and
FF for the ECO's configuration with signoff/pending empty, the release run on the same
build passes with sign-off's release bars, and every one of the project's own checks
passes on the ECO's layout. Release 1.3 is release 1.2 with the fold spacing
(configuration bits 27:20, the interface manual's section Fold spacing), added by a
functional ECO on release 1.2's routed database (269 cells added, 56 swept, none
moved). The die outline is the plan's fixed figure of 155.52 x 306.72 um (47,701 um2),
with a 151.20 x 302.40 um core at 62.3% starting utilization, 1:2 with the long edges
east and west (the plan, RTL freeze and outline).

## What main holds

Main is the base revision of the 1.5 GHz grade and is **not released**. Its RTL and
testbench carry release 1.3's fold spacing, merged from the ECO's patches, so `make`
now builds the spacing from rtl/ rather than by an ECO. Beyond release 1.3 it holds:

- clock gates on the holding registers of the return dispatcher, the host parser and
  both buffer write sides, which now take the test enable (five gates, 911 flops,
  about 0.9 mW by the power study of run r13; the first layout of the grade measures
  the gain);
- the errored count under a chan_clk reset stated in the interface manual (Program
  stream, Resets), with the testbench following it;
- the testbench at any clock ratio and phase (`+chan_phase_ps`, `+host_phase_ps`), and
  `make ratio`, which runs the twelve runs at seven core_clk periods (0.625 to
  0.760 ns) and four phase sets (tests/ratio/README.rst);
- the 1.5 GHz grade's limits, configuration (signoff/fold_engine_1500.toml) and design
  (design_1500.json, written from design.json by `make design-1500`), and the
  constraints taking the core_clk period from one variable (`CORE_CLK_PERIOD`);
- the grade's timing plan: the merged RTL placed and routed at 667 ps on release
  1.3's floorplan and on a lane floorplan, path classes with slack and count, and each
  class's fix and budget (the plan, The 1.5 GHz grade; runs/grade1500-placement.rst),
  reviewed (doc/design_review.rst, G2-1 to G2-15, and G2-16 found later).

Figures of main, each with its source:

| check | result | source |
|---|---|---|
| sign-off's lock, design and bench, 1.41 GHz grade (0.709 ns) | pass; throughput 195, sustained 226, mixed 229 cycles, fold spacing 256 (144 at 9, 4,080 at 255); twelve runs 33.1 s | `signoff run signoff/fold_engine.toml --only lock,design,bench` on 457bd05 |
| sign-off's lock, design and bench, 1.5 GHz grade (0.667 ns) | pass; throughput 196, sustained 240, mixed 229, fold spacing 256; twelve runs 29.2 s | `signoff run signoff/fold_engine_1500.toml --only lock,design,bench` on 457bd05 |
| the bench at every period and phase of `make ratio` | 336 runs pass, 3 min 37 s on 8 jobs | `make ratio` on 457bd05 |
| east output latency | 3 core cycles | unit test tb_egress (`make test`) |
| 1.41 GHz flow through routing | setup +11.2 ps at SS; hold +23.4, +9.5 and +0.1 ps at SS, TT and FF in both modes; 0 router violations; sign-off's placement, macros, grid, routing, corners, parasitics and slack checks and its early run pass; equivalence EQUIVALENT | `make ci` on acd2eba |
| CI | 1,290 s, every step passed (installs not counted); coverage 98.5% of lines and 96.3% of branches, mutants 26 of 30 and 16 of 20 | `make ci` in a clean clone of acd2eba, nothing else on the machine |
| 1.5 GHz grade, routed by the flow | setup +16.3 ps (release 1.3's floorplan), +6.1 ps (lane floorplan), no class failing; 0 router violations, 0 overflow | runs grade1500-base and grade1500-lanes |

The figures of the clock-ratio runs, the failures they found and their fixes are in
tb/README.rst and tests/ratio/README.rst. Every failure that the runs found was a
fault of the testbench; release 1.3's testbench fails at 0.667 and 0.690 ns in the
returns run, and would fail at 0.625 and 0.675 ns in the core reset run, as main's did
before its fixes.

Known issue of release 1.3, found by reading the RTL against the interface manual
while the testbench was made to follow the generation rule (design review G2-16): the
tag generation samples the asynchronously asserted core reset without a synchronizer,
so when core_rst_n falls within a few tens of picoseconds of a core_clk edge (the
difference between the reset's paths to the edge detector and to the counter), a core
reset can leave the generation unchanged, and returns of requests issued before it can
then be accepted. No simulation shows it, because the RTL has no delays. Main fixes it
with a synchronizer (26cb37f). A system on release 1.3 can assert chan_rst_n with
every core_rst_n, more than two core_clk periods later, so that the chan_clk reset,
which reaches the generation through a synchronizer, advances it as well.

## Releases

| release | run | commit | how it rebuilds |
|---|---|---|---|
| 1.3 | r15 | 2e423c1 (documents 6b9bcb1) | in a clean checkout of 2e423c1 with build/ linked to an empty folder outside it, `make signoff RUN=r15` builds release 1.2's database, the ECO on it and the ECO's views, and runs the whole sign-off of signoff/fold_engine_eco1.toml and the own checks |
| 1.2 | r14 | 5c47cbd | `make signoff RUN=r14` in a clean checkout of 5c47cbd, or `make signoff RELEASE=1.2` in one of 2e423c1 |
| 1.1 | r13 | 8c3d2ce | `make signoff` in a clean checkout of 8c3d2ce |

`make signoff` on main signs off main's own layout with signoff/fold_engine.toml,
which no release has used yet.

## Targets and results of release 1.3

Every figure below comes from run r15: commit 2e423c1 (release 1.2's RTL of 01b38d5
and flow of 5c47cbd, with the ECO's patches and stage), built by
`make signoff RUN=r15 SIGNOFF_ARGS=--record` in a clean checkout and judged by the
whole sign-off of the ECO's configuration in both modes at SS, TT and FF, unless the
row names another source. Figures that rest on the macros' typical-only timing and
power views are estimates. Release 1.2's figure (run r14) follows in parentheses
where it moved.

| target | specification | result | source |
|---|---|---|---|
| fold spacing | a fold unit no sooner than 16 x spacing core cycles after the previous one | 256 cycles at spacing 16; 144 at 9, 4,080 at 255, none held at 5 | bench run `test=host,spacing`, FIGURE fold_spacing_cycles |
| power on the workload at TT, spacing 0 | within 2% of release 1.2's 80.6 mW | 80.7 mW (+0.1%): macros 57.2, registers 9.5, clock tree 6.1, other logic 7.9 (estimate) | sign-off |
| decode throughput, two iterations, chan_clk at 1000 ps | at most 225 core cycles per codeword | 195 | bench run `test=throughput`, FIGURE codeword_cycles |
| sustained rate at the specified chan_clk of 1250 ps | the return port's rate, 225.7 (the interface manual allows 227.4) | 226 | bench run `test=workload`, FIGURE sustained_codeword_cycles |
| throughput with three-iteration codewords | not specified | 229 | bench run `test=throughput_mixed` |
| east output latency, buffer read to beat | at most 5 core cycles | 3 | unit test tb_egress on the patched RTL |
| ECO: cells added, moved; nets rerouted | the plan's goals: at most 320, 0; at most 1,200 | 269, 0; 1,030 (56 removed, 0 resized) | sign-off's frozen check and goals |
| ECO: start database kept | ports, pins, pin order, outline, placement, clock tree | kept, apart from the 21 new sinks and the 56 swept cells listed with their reason | sign-off's frozen check |
| placed cells | about 82,000, nothing added to reach a size | 77,723 (77,510); 67,916 synthesized from the patched RTL | sign-off |
| outline | 1:2, long edges east and west | 155.52 x 306.72 um = 47,701 um2 (goal 47,700 to 47,702) | sign-off goals |
| starting utilization | 62% | 62.3% (release 1.2's placement) | floorplan check |
| setup at SS with OCV | met | +19.2 ps (func), +4.55 ns (shift) (+19.3 ps, +4.55 ns) (estimate) | sign-off |
| hold at SS, TT and FF | met | func +21.8, +14.0, +6.7 ps; shift +18.2, +14.0, +6.3 ps (estimate) | sign-off |
| core_clk insertion at SS, on sign-off's extraction | at most 380 ps | 354.8 ps func, 361.0 ps shift | `make check-clocks` on the ECO's layout |
| skew at the registers, both modes | at most 60 ps | 33.4 ps (core_clk, and scan_clk over all three trees, SS) (33.5) | `make check-clocks` |
| macro clock offsets | at most 150 ps, each routed within 15 ps of schedule at SS | 80 ps largest scheduled; every pin within 4.2 ps on sign-off's extraction (3.9), doc/offset_table.rst | `make check-clocks` |
| hold buffers | under 7% of cell area | 1.16%, 1,911 buffers (the ECO added none) | `make check-area` |
| SLVT share of cells | at most 35% | 7.53% (7.44%) | `make check-area` |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 routed, M8 and M9 power only | sign-off routing |
| router violations, deck markers | 0 | 0, 0 (100 of 496 windows in this draw) | sign-off |
| static IR drop | at most 3% per rail | 1.82% on VDD, 1.30% on VSS (estimate) | sign-off |
| equivalence | the ECO's netlist equal to the patched RTL | proved: sign-off's equiv (against the patched netlist) and rtl; the equivalence check in CI (`make eco-equiv`) | sign-off, CI |
| scan | 16 chains, each in one clock domain | all 16 shift, the new flops in core_clk chains 3 to 13 (735 flops at most) | `make scan-check` on the ECO's layout |
| line and branch coverage | sign-off's bars | 98.3% of lines, 96.2% of branches | sign-off |
| mutants caught | sign-off's bars | 26 of 30 (1 proved equivalent, 1 set aside), 16 of 20; the same survivors as release 1.2, none on the new logic | sign-off |
| bench runs | twelve at most, under 40 s (plan) | twelve, 34.8 s in the release run; the spacing scenario follows the host run | sign-off |
| CI time | aimed at 30 minutes | 2,136 s for `make ci` in a clean clone of 3d6f5ec, every step passed, while run r15 shared the machine (installs not counted) | `make ci` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS (r15, 29 items), and SIGNOFF PASS of the release run on the same build | sign-off |

The block is one level, so flat timing across levels does not apply to it: sign-off's
levels check has no hardened block to join.

## Status

Closed in the base revision (main, not released):
- The fold spacing merged into rtl/, tb/ and the unit tests; eco/ keeps the ECO
  method for the next change on a routed database, without release 1.3's patches.
- Test enables and clock gates on the ingress holding registers (design review of the
  power study; the plan, RTL freeze and outline).
- The function at every clock ratio: the errored count under a chan_clk reset
  stated, four faults of the testbench found by the ratio runs and fixed
  (tb/README.rst), `make ratio`, and its subset in CI.
- The 1.5 GHz grade's limits, configuration, design and constraints, its bench at
  667 ps, its path classes on two floorplans and its timing plan with fixes, budgets
  and power estimate, reviewed (G2-1 to G2-15).
- The clock check holds core_clk's register mean at 312 ps within 10 ps at SS, seen
  to fail on the lane floorplan's routed layout.
- The tag generation takes the core reset through a synchronizer (design review
  G2-16), with the interface manual's pair window and the testbench following it.

Closed in release 1.3:
- The fold spacing: the specification (interface manual, Fold spacing, with its
  binding at unit boundaries, the ratio, back-pressure and an integration rule), its
  review (doc/design_review.rst, E1 to E12), the RTL patch (eco/rtl.patch), the
  testbench and unit-test patch (eco/bench.patch, eco/README.rst), and the ECO on
  release 1.2's routed database (`flow/eco.tcl`, the plan's Functional ECO of release
  1.3, runs/eco1-r15.rst).
- The ECO's own sign-off configuration with a frozen table and goals, equivalence of
  the ECO's netlist with the patched RTL in CI and at sign-off, and the views and own
  checks on the ECO's layout.
- A check in tests/capture/ that every capture of a macro's read data comes on the
  edge after its read (design review G4), in CI, seen to fail on three captures made a
  cycle late in a copy of the RTL.

Closed in release 1.2 and before:
- Specification (doc/plan.rst, doc/interface.rst, doc/clocking.rst), the design
  review (doc/design_review.rst: R1 to R16, S1 to S6, P1, L1 to L3 from the review of
  the new shift law, and G1 to G5 from the review of the gated macro clocks) and the
  integration notes (doc/integration.rst).
- The code: the shift law steps every 64 column blocks, so no codeword of weight 4
  exists (exhaustive search in the model tests) and the minimum distance is 6.
- Power: sign-off's power on the workload split by part, unit, macro and register
  group (`scripts/power_report.py`), each macro's share of clock edges that carry an
  access (runs/power-r13.rst); every macro clock pin gated by its accesses through the
  clock gate of its wrapper, with its enable straight from the macro's own enable
  register; nine gates on holding register groups, gated flops from 4,612 to 8,299 of
  10,951. 146.9 mW to 80.6 mW (runs/r14-power.rst).
- The gated macro clocks in the clock plan: the gates take ICGx8DC, the chains end at
  the gates and aim 10 ps before schedule, the registers' mean is 312 ps, and the
  macros farthest from the root take the offsets their chains reach (10 ps for lanes 2
  and 3), with the reasons in the offset table; every pin within 3.9 ps on sign-off's
  extraction, and insertion 361.0 ps at most.
- The rebuffering's cause: the placer's trial repairs, which placement no longer
  keeps; 12,903 rebuffers at placement to 1,814, 82,634 placed cells to 77,510
  (runs/placement-r13.rst, `scripts/repair_report.py`).
- The extraction difference: sign-off's extraction places each wire's coupling at its
  far end and reads more capacitance on M7. The flow now extracts with OpenROAD as
  sign-off does for the chains' trim and the final SPEF, so the clock check reads
  sign-off's figures, and the route repair's macro margin comes from the residual
  difference of the router's own extraction (the clocking manual, Extraction).
- A kept buffer on every input port whose net reaches more than buffers (`scan_en`
  had lost its own to the repairs).
- RTL frozen for release 1.2 at 01b38d5; equivalence and sign-off's RTL check prove
  the final netlist equal to it; the scoreboard's proofs run on the gated RTL, each
  gate taken as the load enable it stands for (`tests/formal/ungate.py`).
- Part of the rule on fresh queries proved on the block (tests/README.rst); the
  proof found that the interface manual's bound of 127 generation advances for a
  return let it become current, and the bound is now 126.
- Hand-off views (`make views`) and their check, which fails on a moved pin.
- Whole sign-off and every own check pass on run r14, and the release run passes.

Open, each with its reason:
- Mutants that survive without a test that sees them at the ports (tests/README.rst).
  Main draw: 2 proved equivalent with a proof of its own, 27 proved with every input
  free, 24, 31 and 94 proved only under three rules of the lanes, the reorder buffer
  and the return path. Of these the fresh rule is proved in two of its three parts
  (its third ran 25 to 50 minutes undecided), and the lane and head rules are not
  proved (an induction over the dispatcher, four lanes and the scoreboard stopped on
  missing invariants; the head rule rests on drain timing rather than an interlock).
  92 and 105 reached and free; 104 never reached (105 and 106 in release 1.1's
  numbering). The draw with seed 2 on this RTL catches 26 of 30 and 18 of
  20; its survivors 4, 5, 21, 28 and 93 are argued equivalent without a proof, and
  105 is never reached.
- In release 1.3 the logic of lanes 0 and 1 stays in the middle row, 131 and 115 um
  from its banks. The lane floorplan of the 1.5 GHz grade puts every lane within 14 um
  of its banks, but its clock tree lands 20 ps late (mean 331.8 ps) and over the
  insertion limit in shift mode (386.9 ps) on the flow's extraction, with the cause
  not yet traced, so release 1.3's floorplan stays the grade's fallback (the plan, The
  1.5 GHz grade).
- The grade's fixes are planned, not built: the zero check's partial flags (G2-1),
  the tree's target (G2-2, G2-3), hold margins at SS and FF (G2-8) and a timing run
  with slower macro views (G2-6) belong to the next revision, which also measures the
  ingress gates' saving.
- Main's layout at 709 ps, as CI builds it on acd2eba, holds at FF by 0.1 ps on
  sign-off's extraction (+23.4 ps at SS), far thinner than release 1.3's +6.7 ps, and
  no whole sign-off of main has been run, so its scan, clock, area and views checks
  and sign-off's DRC, LVS, IR and power on it are not known. The next revision's
  layout takes a hold margin at every endpoint (the plan, The 1.5 GHz grade).
- Three statements of the interface manual have no check seen to fail on a bad input:
  that an errored load ending after the chan_clk reset's window never counts, the
  reply that carries an errored count (G2-4), and that a reset asserted again within
  20 ns of its release may not advance the generation, which no run exercises
  (G2-10). A copy of the RTL that counts every aborted errored load passes the bench.
- The workload run at core_clk 0.620 ns with phases 833/293 measures 278.3 core cycles
  a codeword against its bound of 260.1: the dispatcher gave a codeword to the lowest
  idle lane, which was still draining, while another lane was empty, so the drain
  waited a whole decode. The RTL follows the plan's rule that a draining lane counts as
  idle, and the period lies outside both grades, so it is listed, not fixed
  (tests/ratio/README.rst); release 1.3's RTL, which differs only in the ingress
  gates, is expected to show it too, but was not run there.
- With a spacing set, a fold job waiting for a wordline entry holds the host writes and
  configuration packets behind it (up to 46 us at spacing 255 at 709 ps); the specification
  states it with an integration rule, and no bench run waits that long (design review
  E4).
- The top-level bench judges that no fold unit waits too long from a decode time it
  assumes, and its exact intervals rest on codewords piling up behind the spacing;
  the unit test of the egress judges every choice to the cycle (eco/README.rst).
- The capture check sees when a register loads read data, not what it loads, and
  only the captures that its bind file names.
- Which codeword positions the ring fails depends on the number of jobs ahead of it
  in the errors run, so a change there can move the catches of mutants 21 and 23 of
  the second draw. The bench accepts a page sense after a chan_clk reset while any
  codeword of the page has not left east, which is looser than the manual.
- Sign-off's DRC deck runs on 100 of the die's 496 windows in a draw; the run with
  another seed on r12 drew others.
- The equivalence self-test that changes one deep gate of the netlist ends
  undecided (exit 2 at 600 s on r13), and stays listed; a second one, with the port
  buffer of `program_valid` inverted, is found not equivalent in 99 s.

## Release 1.3

Release 1.3 is the block of run r15: commit 2e423c1, which holds release 1.2's RTL
(01b38d5), testbench (cad802e) and flow (5c47cbd) unchanged, the ECO's patches in
eco/ and its stage in flow/eco.tcl, and the documents of commit 6b9bcb1.
doc/release.rst lists what it contains, its figures and its known weaknesses. Release
1.2 was run r14, release 1.1 run r13, release 1.0 run r12.

| run | command | result |
|---|---|---|
| r15 | `make signoff RUN=r15 SIGNOFF_ARGS=--record`, in a clean checkout of 2e423c1 | SIGNOFF PASS, 29 items; own checks pass; runs/signoff.csv (rows fold_engine_eco1) |
| r15, release | `signoff run signoff/fold_engine_eco1.toml --release` on the same build | SIGNOFF PASS with the release bars, 30 items (the record compared); the bench's twelve runs took 34.8 s |
| r14 | `make signoff RUN=r14 SIGNOFF_ARGS=--record`, in a clean checkout of 5c47cbd | release 1.2: SIGNOFF PASS, 28 items; runs/signoff.csv (rows fold_engine) |

In a checkout of 2e423c1, `make signoff` builds release 1.2's database first, since
the ECO starts from it, so `make signoff RELEASE=1.2` on the same build signs off
release 1.2 with its own configuration, views and checks. The hand-off views of
release 1.3 are those that `make signoff` builds there in build/eco1/views; on main,
`make views` builds those of main's own layout in build/views:

| view | file |
|---|---|
| GDS, merged with the macros' layouts as sign-off reads it | fold_engine.gds |
| routed netlist without physical cells, as equivalence proved it | fold_engine.v |
| LEF abstract with pins, obstructions and the M8 and M9 supply pins | fold_engine.lef |
| Liberty timing models of the func mode at SS, TT and FF | fold_engine_slow.lib, fold_engine_typ.lib, fold_engine_fast.lib |
| parasitics (one extraction serves SS, TT and FF) | fold_engine.spef |
| constraints of both modes, as sign-off read them and as written from the layout | constraints.func.sdc, constraints.shift.sdc, fold_engine.func.sdc, fold_engine.shift.sdc |
| the top-level budget of each port | port_budgets.txt |
| pin order of each edge | pin_order.txt |
| offset table with the routed arrival of every macro clock pin | clock_offsets.txt |
| every file with its checksum, the commit and the run | MANIFEST.txt |

doc/integration.rst is the integration manual for the top-level team.

## Using it

The project needs the machine's tools: the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout, and
the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the reset and capture checks, sign-off's function checks with coverage and mutants at 709 ps, its bench at 667 ps and the ratio subset, beside the flow through routing at 709 ps, the floorplan check, sign-off's early checks, its layout and timing checks and equivalence |
| `make test` | model tests and unit tests |
| `make bench` | sign-off's lock, design and bench checks at both grades' periods |
| `make ratio`, `make ratio-ci` | the bench at seven core_clk periods and four phase sets of chan_clk and host_clk, and the subset that CI runs (tests/ratio/README.rst) |
| `make grade-1500`, `make grade-1500-lanes` | the 1.5 GHz grade through routing with its path classes, on release 1.3's floorplan and on the lane floorplan, in build/grade1500 |
| `make design-1500`, `make design-1500-check` | writes design_1500.json from design.json with core_clk at 667 ps, or checks the committed file |
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid and placement; clock trees and routing; GDS and picture, in build/flow |
| `make views` | hand-off views of the routed block for the top level in build/views, listed with their checksums in its MANIFEST.txt (`RUN=name` names the run) |
| `make check-views`, `make check-views-selftest` | the abstract's pins, sides and obstructions, the timing models at SS and FF against flat timing, and the pin order table, against the routed block; the selftest moves one pin |
| `make signoff` | main's layout and hand-off views from what is committed, the whole sign-off of signoff/fold_engine.toml, and the scan, reset, clock, area and views checks on the layout; `SIGNOFF_ARGS=--record` writes the configuration's rows of runs/signoff.csv |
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
| signoff/ | the sign-off configurations of the 1.41 GHz and the 1.5 GHz grades, their locked limits and the pending list |
| doc/ | the plan, the interface manual, clocking, integration notes, the design review and the release note |
| runs/ | the run table, a record of each run that decided something, the layout picture, and signoff.csv, which the sign-off command writes with `--record` |

The documents of release 1.3 are those of commit 6b9bcb1; run r15 was built from 2e423c1. The documents of release 1.2 are those of commit c358f06, and those of release 1.1 of commit c87c02e. This README and the documents of main describe the base revision of the 1.5 GHz grade.
