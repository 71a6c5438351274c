# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with a 709 ps core clock, chan_clk (1250 ps) and host_clk (1000 ps)
crossings through two-clock macros, 19 SRAM macros and about 80,700 placed cells.

![layout](runs/layout.png)

The design is **signed off**: the whole sign-off of run r8b, on the layout of commit
14a8c42 with the RTL of df2685e, in both modes at SS, TT and FF, ends in SIGNOFF PASS
with nothing pending. One of the project's own clock checks is still open (Status).

The RTL is frozen from commit df2685e, the last change to rtl/. The die outline for
it is 155.52 x 306.72 um (47,701 um2), with a 151.20 x 302.40 um core at 61.6%
starting utilization, 1:2 with the long edges east and west (doc/plan.rst, RTL freeze
and outline).

## Targets and results

Figures of run r8 come from commit 14a8c42 (stages) with the RTL of df2685e, built
by `make signoff` and judged by the whole sign-off in both modes at SS, TT and FF.
Figures that rest on the macros' typical-only timing and power views are estimates.

| target | specification | result | run |
|---|---|---|---|
| decode throughput (two iterations) | at most 225 core cycles per codeword | 195 | r8, bench run `test=throughput` |
| throughput with three-iteration codewords | not specified | 229 | r8, bench run `test=throughput_mixed` |
| core_clk setup at SS, placed, ideal clocks | WNS no worse than -35 ps | +33.9 ps | r1, 4996f6a |
| placed cells | about 82,000 | 80,677 (NUM_LANES = 4) | r8 |
| starting utilization | 62% | 61.6% | r8 |
| setup at SS with OCV, routed, extracted | met | +15.7 ps (func), +5.3 ns (shift) (estimate) | r8 |
| hold at SS, TT and FF | met | +4.9 ps at FF (estimate) | r8 |
| core_clk insertion at SS | at most 380 ps | 355.5 ps | r8, `make check-clocks` |
| skew at the registers | at most 60 ps | 21.9 ps (core_clk, SS) | r8, `make check-clocks` |
| macro clock offsets | at most 150 ps, each within 15 ps of schedule at SS | 80 ps largest; one pin 15.4 ps off (open) | r8, `make check-clocks` |
| hold buffers | under 7% of cell area | 0.86% | r8, `make check-area` |
| SLVT share of cells | at most 35% | 7.8% | r8, `make check-area` |
| router violations, deck markers | 0 | 0, 0 | r8 |
| static IR drop | at most 3% per rail | 2.59% on VDD, 2.25% on VSS (estimate) | r8 |
| power on the workload at TT | not specified | 144.6 mW, 115.0 mW of it in the macros (estimate) | r8 |
| line and branch coverage | at least 90% | 98.3% of lines, 96.1% of branches | r8 |
| mutants caught | sign-off's bars | 26 of 30 (2 equivalent), 16 of 20 | r8 |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS | r8b |

The block is one level, so flat timing across levels does not apply to it: sign-off's
levels check has no hardened block to join.

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst, doc/clocking.rst) and the design
  review table (doc/design_review.rst, R1 to R16, S1 to S6).
- Reference model (model/) and the Murphi models of messages and the scoreboard.
- Full RTL with unit tests, and a self-checking bench of twelve runs.
- Constraints for both modes; synthesis, floorplan, scan, power grid, placement,
  clock trees, routing, GDS and hand-off views (flow/), each stage rerun when the
  content of its inputs changes.
- Scan shift simulation through all 16 chains, four-state reset checks of the RTL and
  the netlist, equivalence of the routed netlist with the RTL.
- Whole sign-off in both modes at SS, TT and FF: SIGNOFF PASS (r8b), its figures
  in runs/signoff.csv and its story in runs/r3-r8-closing.rst.
- RTL freeze, with the outline's area.

Open:
- P1 in the design review: the plan's shift law gives the code a minimum distance of
  4, so a few patterns of eight errors converge to a wrong codeword without a failed
  flag.
- The project's clock check finds one macro clock pin (lane 2, first bank) 15.4 ps
  off its schedule at SS, against 15 ps allowed (runs/r3-r8-closing.rst).
- Eight mutants survive although the bars are met; seven of them were traced and
  cannot be seen at the ports in any specified behaviour, one was not traced.
- 268 register bits that nothing reads (tags kept for debug) are removed by
  synthesis and were left in the RTL.

## Using it

The project needs the machine's tools: the synthesis, place-and-route, simulation
and equivalence tools named in tools/README.rst, OpenROAD, Verilator, KLayout, and
the sign-off command `signoff`, which is the project's sign-off. Only SIGNOFF PASS
counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the reset check, sign-off's function checks, the flow through routing, the floorplan check, sign-off's early, layout and timing checks, and equivalence |
| `make test` | model tests and unit tests |
| `make bench` | sign-off's lock, design and bench checks |
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid and placement; clock trees and routing; GDS and picture, in build/flow |
| `make views` | hand-off views of the routed block for the top level in build/views, listed with their checksums in its MANIFEST.txt (`RUN=name` names the run) |
| `make check-views`, `make check-views-selftest` | the abstract's pins, sides and obstructions, the timing models at SS and FF against flat timing, and the pin order table, against the routed block; the selftest moves one pin |
| `make signoff` | the layout and its hand-off views from what is committed, the whole sign-off, and the scan, reset, clock and area checks; `SIGNOFF_ARGS=--record` rewrites runs/signoff.csv |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make scan-check`, `make xcheck`, `make xcheck-netlist` | scan shift simulation, four-state reset check of the RTL and of the netlist |
| `make check-clocks`, `make check-area` | clock trees at each mode and corner; hold buffers, SLVT share and utilization |
| `make model` | the Murphi models (not in CI) |

`build/` should be a link to a folder outside the checkout; every stage reruns when
the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| macros/ | behavioural models of the SRAM macros and the clock-gate cell, for simulation |
| tb/ | the top-level testbench |
| tests/ | unit tests, the scan and reset checks, test cases |
| model/ | the reference model and the Murphi models |
| constraints/ | the SDC for the func and shift modes |
| flow/ | the layout stages and their make include |
| tools/ | everything that names the tools, with their versions |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the plan, the interface manual, the design review |
| runs/ | the run table, a record of each run that decided something, the layout picture, and signoff.csv, which the sign-off command writes with `--record` |
