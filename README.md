# Kahului-SFE fold engine

`fold_engine` is the SLC-cache fold engine of an enterprise QLC SSD controller. It
reads SLC codewords back from the 16 flash channels, corrects them in four
hard-decision bit-flipping LDPC decode lanes, puts them back in wordline order and
streams one-shot program data east, interleaved with host SLC writes. It is one flat
ASAP7 block with a 709 ps core clock, chan_clk (1250 ps) and host_clk (1000 ps)
crossings through two-clock macros, 19 SRAM macros and about 79,000 placed cells.

![layout](runs/layout.png)

The design is **not signed off**. It is routed and streamed to GDS, and the first whole
sign-off run (r2) met setup and hold in both modes at SS, TT and FF with no router
violation, but failed on mutants, gate-level simulation, IR drop, supply-grid DRC and
clock port buffers. Every failing item stands in signoff/pending (see Status).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| decode throughput (two iterations) | at most 225 core cycles per codeword | 195 | bench run `test=throughput`, 1dc077c |
| throughput with three-iteration codewords | not specified | 229 | bench run `test=throughput_mixed`, 1dc077c |
| core_clk setup at SS, placed, ideal clocks | WNS no worse than -35 ps | +33.9 ps | r1, 4996f6a |
| chan_clk, host_clk setup at SS, placed | met | +327.4, +176.8 ps | r1, 4996f6a |
| placed cells | about 82,000 | 79,103 (NUM_LANES = 4) | r1, 4996f6a |
| starting utilization | 62% | 62.2% (core 151.20 x 302.40 um) | r1, 4996f6a |
| SLVT share of cells | at most 35% | 5.3% at placement | r1, 4996f6a |
| setup at SS with OCV, routed, extracted | met | +20.9 ps (func), +5.32 ns (shift) | r2, 65ab834 |
| hold at SS and FF | met | +5.4 ps at FF, +20.1 ps at SS | r2, 65ab834 |
| clock skew at registers | within 60 ps | 56 ps | r2, 65ab834 |
| core_clk insertion | at most 380 ps | 289 ps mean arrival at SS | r2, 65ab834 |
| clock-pin slew at TT | at most 60 ps (sign-off) | 40.5 ps | r2, 65ab834 |
| router violations | 0 | 0 | r2, 65ab834 |
| static IR drop | 3% per rail | 3.23% (open) | r2, 65ab834 |
| DRC | no class beyond a stock block's | 1,085 markers, M7 width and V6 spacing in the supply grid (open) | r2, 65ab834 |
| sign-off in both modes | SIGNOFF PASS | SIGNOFF FAIL (open) | r2, 65ab834 |
| scheduled offsets within 15 ps, hold-buffer share, SLVT share on the routed tree | see the plan | measured by scripts/clock_report.py and scripts/area_report.py, figures not yet recorded | |

Figures that rest on the macros' typical-only timing views are estimates.

## Status

Closed:
- Specification (doc/plan.rst, doc/interface.rst) and the design review table
  (doc/design_review.rst).
- Reference model (model/) with the code checks, encoder, decoder schedule and the
  decoder test cases in tests/cases/.
- Full RTL, with unit tests for the lane, the ingress units and the control units.
- Self-checking top-level testbench of eleven runs; `signoff run --only
  lock,design,bench` passes.
- Constraints for both modes, synthesis, floorplan, power grid, scan swap and
  stitching, placement; sign-off's early checks pass on the placed design.
- Scan shift simulation through all 16 chains and the four-state reset check.

- Clock trees, routing, GDS and views (flow/), equivalence of the routed netlist with
  the RTL (proved), a first whole sign-off run (r2), crossings listed and passing.

Open (each sign-off item in signoff/pending):
- Mutants: 19 of 30 caught, 85% needed. Gate-level simulation: the bench judges an
  output before the reset has met a clock edge.
- The rtl check stopped while reading the RTL; the equivalence target stands in.
- IR drop 3.23% against 3%, supply-grid DRC markers, clock port buffers.
- runs/signoff.csv, RTL freeze and the outline's area as a goal.
- P1 in the design review: the shift law gives the code a minimum distance of 4.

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
| `make place`, `make route`, `make final` | synthesis, floorplan, scan, power grid and placement; clock trees and routing; GDS and views, in build/flow |
| `make equiv` | proves the last netlist of the flow equal to the RTL |
| `make early` | sign-off's early checks on the placed design |
| `make scan-check`, `make xcheck` | scan shift simulation, four-state reset check |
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
| runs/ | the run table and a record of each run that decided something |
