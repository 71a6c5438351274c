Release 1.1
===========

Release 1.1 of the fold engine is the block of run r13: the RTL of commit 8f7d68e,
the flow of commit add17f2 and the testbench of commit cad802e, built by
``make signoff`` from committed files. The release's documents are those of the
commit that the README names. Commits after add17f2 change the testbench, tests, the
equivalence self-tests and documents, and none of them the layout.

Release 1.0 was run r12. Release 1.1 differs from it in the layout only by the route
repair's hold margin at the macros' clock pins (24 ps in place of 18 ps, 124 more hold
buffers), and in the testbench, whose errors run now walks every wordline entry and
whose workload run measures the sustained rate at chan_clk 1250 ps.

Contents
--------

- RTL of the fold engine at four lanes, with the shift law that steps every 64
  column blocks (minimum distance 6), frozen at 8f7d68e.
- Specification (the plan, the interface manual, clocking), the design review
  (R1 to R16, S1 to S6, P1, L1 to L3) and the integration notes.
- Reference model with the code's distance searches, Murphi models, unit tests, the
  top-level testbench of twelve runs, mutant probes and proofs.
- Constraints for the func and shift modes, and the flow from synthesis to GDS with
  its hand-off views (``make views``).
- Sign-off configuration with the locked limits, and the runs' record in runs/.

Figures of run r13
------------------

All figures are from run r13's whole sign-off and the project's own checks on the
same build; power, drop and timing at the macros rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run r13
   * - setup at SS with OCV, func and shift
     - met
     - +12.6 ps, +5.35 ns
   * - hold at SS, TT and FF
     - met
     - +19.8, +11.7 and +5.4 ps in both modes
   * - core_clk insertion at SS
     - at most 380 ps
     - 362.2 ps (func), 366.8 ps (shift)
   * - skew at the registers
     - at most 60 ps
     - 19.5 ps (core_clk), 35.8 ps (scan_clk over all trees)
   * - macro clock pins against the offset table at SS
     - within 15 ps
     - within 4.0 ps
   * - hold buffers, SLVT share
     - under 7% of cell area, at most 35% of cells
     - 0.83%, 7.00%
   * - static IR drop
     - at most 3% per rail
     - 2.61% (VDD), 2.27% (VSS)
   * - router violations, deck markers
     - 0
     - 0, 0 (100 of 496 windows)
   * - placed cells, die area
     - about 82,000; 47,700 to 47,702 um2
     - 82,634; 47,701 um2
   * - throughput at two iterations (chan_clk at 1000 ps)
     - at most 225 core cycles per codeword
     - 195
   * - sustained rate at chan_clk 1250 ps
     - the return port's 225.7, at most 227.4 by the interface manual
     - 226
   * - east output latency
     - at most 5 core cycles
     - 3 (unit test)
   * - power on the workload at TT
     - not specified
     - 146.9 mW, 115.2 mW in the macros
   * - coverage, mutants
     - sign-off's bars
     - 98.3% of lines, 96.1% of branches; 26 of 30 and 16 of 20 (seed 2: 26 of 30
       and 18 of 20)

``make ci`` in a clean clone of ebb0eb3 passed in 1,086 s, and its flow gave a DEF
and netlist identical to run r13's.

Runs on the release build: ``make signoff`` (run r13, SIGNOFF PASS, own checks pass)
and the release run with sign-off's release bars (SIGNOFF PASS, 29 items, the record compared).

Open items
----------

- The bench's twelve runs take 34.8 s (release run) to 42.4 s (run r13, with the other
  checks loading the machine) together, against the plan's 40 s.
- Mutants 24, 31 and 94 of the main draw are proved equivalent only under three
  unproved rules of the lanes, the reorder buffer and the return path; 92 and 106
  change only what the interface manual leaves free; 105 is never reached. In the
  draw with seed 2, mutants 4, 5, 22, 29 and 93 are argued equivalent without a
  proof.
- Sign-off's DRC deck samples 100 of 496 windows in each draw.

Known weaknesses
----------------

- Three errors on one of the 42,496 codewords of weight 6 can converge to it without a
  failed flag; in 20,000 random patterns each of 8 and 16 errors none did.
- The decoder fails about 12% of random patterns of 8 errors at the default
  thresholds; most failures end on a pair of columns that share two checks, which a
  bit-flipping decoder never corrects.
- The placer puts the logic of lanes 0 and 1 in the middle row, away from their banks
  in the south row.
- The tightest setup paths (+12.6 ps) are the load's syndrome absorb into the zero
  flag; the tightest hold paths (+5.4 ps) are scan links at FF.
- On sign-off's parasitics the shift-mode insertion is 377.3 ps, 2.7 ps under the
  limit, and the macro pins lie up to 12.9 ps off schedule, against 4.0 ps on the
  flow's.
- The place-and-route tool reports the fakeram masters as no macros, so within its
  sessions the port budgets may count from a macro clock pin; sign-off's timing and
  the views' constraints, written by OpenROAD, are not affected (tools/README.rst).
- The equivalence self-test on a netlist with one deep gate changed ends undecided; the
  one with an inverted port buffer is found not equivalent.
- The hand-off SPEF is one extraction for all three corners, as the kit's rules hold
  one model; the timing models leave out the shift mode and the resets' and
  crossings' max-delay bounds.
