# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with a 709 ps core clock, chan_clk (1250 ps) and host_clk (1000 ps)
crossings through two-clock macros, 19 SRAM macros and 77,510 placed cells.

![floorplan of run r14](runs/layout.png)

The design is **signed off** as release 1.2: run r14, on the layout of commit 5c47cbd
with the RTL of 01b38d5 and the testbench of cad802e, built by `make signoff` in a
clean checkout, ends in SIGNOFF PASS in both modes at SS, TT and FF with
signoff/pending empty, the release run on the same build passes with sign-off's
release bars, and every one of the project's own checks passes. Release 1.2 recovers
power on the outline, function and testbench of release 1.1: the macros are clocked
only in cycles with an access, nine more clock gates cover holding registers,
placement keeps none of the placer's trial repairs, and the flow extracts as sign-off
does. The block draws 80.6 mW on the workload at TT against release 1.1's 146.9 mW
(estimates).

Release 1.1 (run r13) stays buildable from commit 8c3d2ce: check it out in a clean
clone, link build/ to an empty folder outside it, and run `make signoff`.

The RTL is frozen for release 1.2 from commit 01b38d5, the last change to rtl/. The
die outline is the plan's fixed figure of 155.52 x 306.72 um (47,701 um2), with a
151.20 x 302.40 um core at 62.3% starting utilization, 1:2 with the long edges east
and west (the plan, RTL freeze and outline).

## Targets and results

Every figure below comes from run r14: the layout of commit 5c47cbd (RTL of 01b38d5)
with the testbench of cad802e, built by `make signoff RUN=r14 SIGNOFF_ARGS=--record`
in a clean checkout and judged by the whole sign-off in both modes at SS, TT and FF,
unless the row names another source. Figures that rest on the macros' typical-only
timing and power views are estimates. Release 1.1's figure (run r13) follows in
parentheses where it moved.

| target | specification | result | source |
|---|---|---|---|
| power on the workload at TT | at most 125 mW for release 1.2, 15% under r13 | 80.6 mW: macros 57.2 (24.8 of it the specification's analysis budgets), registers 9.5, clock tree 6.0, other logic 7.9 (146.9 mW: 115.2, 14.8, 8.6, 8.3) (estimate) | sign-off, split by `scripts/power_report.py` (runs/r14-power.rst) |
| decode throughput, two iterations, chan_clk at 1000 ps | at most 225 core cycles per codeword | 195 | bench run `test=throughput`, FIGURE codeword_cycles |
| sustained rate at the specified chan_clk of 1250 ps | the return port's rate, 225.7 (the interface manual allows 227.4) | 226 | bench run `test=workload`, FIGURE sustained_codeword_cycles |
| throughput with three-iteration codewords | not specified | 229 | bench run `test=throughput_mixed` |
| east output latency, buffer read to beat | at most 5 core cycles | 3 | unit test tb_egress (`make test`), RTL 01b38d5 |
| placed cells | about 82,000, nothing added to reach a size | 77,510 (82,634); 67,612 synthesized | sign-off |
| outline | 1:2, long edges east and west | 155.52 x 306.72 um = 47,701 um2 (goal 47,700 to 47,702) | sign-off goals |
| starting utilization | 62% | 62.3% | floorplan check |
| setup at SS with OCV | met | +19.3 ps (func), +4.55 ns (shift) (estimate) | sign-off |
| hold at SS, TT and FF | met | func +21.9, +13.8, +6.7 ps; shift +17.8, +13.7, +6.1 ps (estimate) | sign-off |
| core_clk insertion at SS, on sign-off's extraction | at most 380 ps | 354.8 ps func, 361.0 ps shift (371.7, 377.3) | `make check-clocks` |
| skew at the registers, both modes | at most 60 ps | 33.5 ps (core_clk, and scan_clk over all three trees, SS) | `make check-clocks` |
| macro clock offsets | at most 150 ps, each routed within 15 ps of schedule at SS | 80 ps largest scheduled; every pin within 3.9 ps on sign-off's extraction (12.9), doc/offset_table.rst | `make check-clocks` |
| hold margin at the macros' clock pins in the route repair | derived from the extraction difference | 40 ps: 8 ps and 32 ps over the largest difference seen (15.2 ps on r14, about 27 ps on a trial route) | the clocking manual, Extraction |
| hold buffers | under 7% of cell area | 1.16% (0.83%) | `make check-area` |
| SLVT share of cells | at most 35% | 7.44% | `make check-area` |
| signal layers | M1 to M7, M8 and M9 power | M2 to M7 routed, M8 and M9 power only | sign-off routing |
| router violations, deck markers | 0 | 0, 0 (100 of 496 windows in this draw) | sign-off |
| static IR drop | at most 3% per rail | 1.82% on VDD, 1.30% on VSS (2.61%, 2.27%) (estimate) | sign-off |
| line and branch coverage | sign-off's bars | 98.3% of lines, 96.1% of branches | sign-off |
| mutants caught | sign-off's bars | 26 of 30 (1 proved equivalent, 1 set aside), 16 of 20; another draw (`--seed 2`, function checks alone): 26 of 30, 18 of 20 | sign-off |
| bench run time, twelve runs | under 40 s (plan) | 34.6 s (29.4 s in the release run) | sign-off |
| code's minimum distance | not specified | 6 (no codeword of weight 4; 42,496 of weight 6) | model tests, `python3 -m model.distance --six` |
| CI time | aimed at 30 minutes | 1,263 s for `make ci` in a clean clone of 7770c54, every step passed (installs not counted); 1,086 s for release 1.1 | `time make ci` |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS (r14), and SIGNOFF PASS of the release run on the same build | sign-off |

The block is one level, so flat timing across levels does not apply to it: sign-off's
levels check has no hardened block to join.

## Status

Closed:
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
- The holding registers of the return dispatcher, the host parser and both buffer
  write sides stay ungated (about 0.9 mW), because their modules take no test enable.
- The logic of lanes 0 and 1 stays in the middle row, 131 and 115 um from its banks;
  fences at the banks raised the rebuffering, the wire and the scoreboard's spread on
  r13's netlist, and timing is met.
- A macro that is not clocked holds its read data, so a late capture would read
  correct-looking data; the captures were seen right with ungated macros in release
  1.1 only (design review G4).
- Which codeword positions the ring fails depends on the number of jobs ahead of it
  in the errors run, so a change there can move the catches of mutants 21 and 23 of
  the second draw. The bench accepts a page sense after a chan_clk reset while any
  codeword of the page has not left east, which is looser than the manual.
- Sign-off's DRC deck runs on 100 of the die's 496 windows in a draw; the run with
  another seed on r12 drew others.
- The equivalence self-test that changes one deep gate of the netlist ends
  undecided (exit 2 at 600 s on r13), and stays listed; a second one, with the port
  buffer of `program_valid` inverted, is found not equivalent in 99 s.

## Release 1.2

Release 1.2 is the block of run r14: the layout of commit 5c47cbd with the RTL of
01b38d5, the testbench of cad802e, and the documents of the commit that this README
names at its end. doc/release.rst lists what it contains, its figures and its known
weaknesses. Release 1.1 was run r13, release 1.0 run r12.

| run | command | result |
|---|---|---|
| r14 | `make signoff RUN=r14 SIGNOFF_ARGS=--record`, in a clean checkout of 5c47cbd | SIGNOFF PASS, 28 items; own checks pass; runs/signoff.csv |
| r14, release | `signoff run signoff/fold_engine.toml --release` on the same build | SIGNOFF PASS with the release bars, 29 items (the record compared); the bench's runs took 29.4 s |

`make views` builds the hand-off views into build/views from the committed files, and
`make signoff` builds and checks them too:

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
| `make ci` | the test command: model and unit tests, the reset check and sign-off's function checks, beside the flow through routing, the floorplan check, sign-off's early, layout and timing checks, and equivalence |
| `make test` | model tests and unit tests |
| `make bench` | sign-off's lock, design and bench checks |
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid and placement; clock trees and routing; GDS and picture, in build/flow |
| `make views` | hand-off views of the routed block for the top level in build/views, listed with their checksums in its MANIFEST.txt (`RUN=name` names the run) |
| `make check-views`, `make check-views-selftest` | the abstract's pins, sides and obstructions, the timing models at SS and FF against flat timing, and the pin order table, against the routed block; the selftest moves one pin |
| `make signoff` | the layout and its hand-off views from what is committed, the whole sign-off, and the scan, reset, clock, area and views checks; `SIGNOFF_ARGS=--record` rewrites runs/signoff.csv |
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
| tests/ | unit tests, the scan and reset checks, the mutant probes and proofs, test cases |
| model/ | the reference model, the code's distance searches and the Murphi models |
| constraints/ | the SDC for the func and shift modes |
| flow/ | the layout stages, the hand-off views and their make include |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the plan, the interface manual, clocking, integration notes, the design review and the release note |
| runs/ | the run table, a record of each run that decided something, the layout picture, and signoff.csv, which the sign-off command writes with `--record` |

The documents of release 1.2 are those of commit c358f06. The documents of release 1.1 are those of commit c87c02e.
