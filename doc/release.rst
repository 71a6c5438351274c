Release 1.0
===========

Release 1.0 of the fold engine is the block of run r12: the RTL of commit 8f7d68e
and the flow of commit af75138, built by ``make signoff`` from committed files. The
release's documents are those of the commit that the README names. Commits after
af75138 change documents only.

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

Figures of run r11
------------------

All figures are from run r12's whole sign-off and the project's own checks on the
same build; power, drop and timing at the macros rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run r12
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
     - 0.77%, 7.01%
   * - static IR drop
     - at most 3% per rail
     - 2.61% (VDD), 2.27% (VSS)
   * - router violations, deck markers
     - 0
     - 0, 0 (100 of 496 windows)
   * - placed cells, die area
     - about 82,000; 47,700 to 47,702 um2
     - 82,515; 47,701 um2
   * - throughput at two iterations (chan_clk at 1000 ps)
     - at most 225 core cycles per codeword
     - 195
   * - east output latency
     - at most 5 core cycles
     - 3 (unit test)
   * - power on the workload at TT
     - not specified
     - 144.3 mW, 114.9 mW in the macros
   * - coverage, mutants
     - sign-off's bars
     - 98.3% of lines, 96.1% of branches; 26 of 30 and 16 of 20

Runs on the release build: ``make signoff`` (run r12, SIGNOFF PASS, own checks pass),
the release run with sign-off's release bars (SIGNOFF PASS, 29 items), and a run with
another draw of mutants and DRC windows (``--seed 2``: SIGNOFF FAIL on mutants alone,
every other check passing).

Open items
----------

- No bench run measures the sustained rate at chan_clk 1250 ps; the return port bounds
  it at 225.7 core cycles per codeword, and the bench's twelve runs leave no room in
  its 40 s for another.
- The route repair's hold margin at the macros' clock pins (18 ps) was derived from
  run r9's 10 ps extraction difference; run r12 measured 16.0 ps, which would give
  24 ps.
- Eight mutants survive above the bars in the main draw: two proved equivalent, four
  argued equivalent with probes but no proof, three that change only behaviour the
  interface manual leaves free.
- The whole run with another draw (``--seed 2``) fails on mutants alone: 18 of 30
  caught over all modules (bar 85%), 17 of 20 in control logic. Eight of the twelve
  survivors over all modules and the three in control logic change the scoreboard's
  codeword-state and sense logic, so the bench checks those states less than the main
  draw showed.
- The time of CI in its new order, with the function checks beside the flow, was not
  measured before the release.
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
- The equivalence self-test on a netlist with one gate changed ends undecided.
- The hand-off SPEF is one extraction for all three corners, as the kit's rules hold
  one model; the timing models leave out the shift mode and the resets' and
  crossings' max-delay bounds.
