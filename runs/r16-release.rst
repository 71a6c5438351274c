Release 2.0: runs t1, t2, ir-r3 and r16
========================================

Release 2.0 is the 1.5 GHz grade built from committed files: the RTL of 1c25805
(the zero check in two cycles), the lane floorplan, the clock tree and drop fixes of
runs/grade1500-tree.rst, spare cells and a hold margin of 15 ps. Its first layouts
were signed off whole before the release build, so that the release run met no new
failure.

Runs before the release
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - build
     - result
   * - t1
     - commit 6043931, ``make route`` and ``make final`` in the working checkout
     - routed with setup +38.9 ps and hold +34.6 ps at SS on the flow's
       extraction, 0 router violations; sign-off's rtl, structure, crossings,
       equiv, power and ir checks stopped on the netlist: ``Cannot add cell
       `\\spare_0_tie_0' because a signal with the same name was already created``.
       The spares' tie nets took their cells' names; they are now named ``_net``.
   * - t2
     - t1 with the tie nets renamed and the tree of attempt 4
     - whole sign-off: every check passed but the static drop (3.01% on VDD and
       3.23% on VSS at the macro chains' first buffers beside core_clk's mux) and
       the record (no row of the grade's configuration yet). Setup +39.1 ps, hold
       +12.4 ps, power 77.78 mW, 63,929 cells synthesized. The RTL was frozen here.
   * - ir-r3
     - commit 7757e8a (chains started 10.8 um above their root, the earliest
       leaves' trim), ``make final`` in the working checkout
     - ``signoff run --only ir``: 2.41% on VDD (16.9 mV at the tree's root
       buffer) and 2.45% on VSS (17.1 mV at a chain's first buffer, now at
       y = 13.5 um). Its final DEF is byte for byte that of run r16.

Run r16
-------

Commit f394144, in a clean checkout beside nothing but the lock, with build/ linked
to an empty folder: ``make signoff RUN=r16 SIGNOFF_ARGS=--record``. The flow took
synthesis 16 s, placement 76 s, the trees 228 s, routing 404 s and the GDS 162 s on
8 threads; the whole sign-off ran 2,407 s with the own checks beside it. Its final
DEF is byte for byte that of run ir-r3.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 184 s
   PASS  rtl          6 of 6 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 405 s
   PASS  lvs          7 of 7 items passed, 423 s
   PASS  bench        18 of 18 items passed, 628 s
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  parasitics   3 of 3 items passed, 679 s
   PASS  slack        42 of 42 items passed, 683 s
   PASS  corners      11 of 11 items passed, 683 s
   PASS  macros       15 of 15 items passed, 1083 s
   PASS  coverage     3 of 3 items passed, 1192 s
   PASS  power        6 of 6 items passed, 1603 s
   PASS  exceptions   3 of 3 items passed, 1880 s
   PASS  clocks       16 of 16 items passed, 1881 s
   PASS  constrained  19 of 19 items passed, 1881 s
   PASS  sdc          23 of 23 items passed, 1882 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  routing      6 of 6 items passed, 1972 s
   PASS  gatesim      24 of 24 items passed, 2074 s
   PASS  drc          3 of 3 items passed, 2142 s
   PASS  mutants      2 of 2 items passed, 2407 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fold_engine_1500: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS: all 16 chains shift
   PASS: every control output is known after reset
   PASS: every control output is known after reset
   PASS: build/views/fold_engine.lef holds the outline 155.52 x 306.72 um and all 776 pins (816 port shapes) of tests/cases/release_1_3_pins.txt, each at the same layer, place and size

The own checks on the same build (build/own_checks/log.txt of the run), in brief:

.. code-block:: text

   PASS: all 16 chains shift                       (scan flops 11036, on chains 11036)
   PASS: every control output is known after reset (RTL and netlist)
   func SS core_clk 10371 sinks, insertion 346.4, mean 304.3, skew 26.2, offsets 8.0 to 83.1, worst miss -9.0
   shift SS core_clk insertion 359.3, mean 315.9; scan_clk skew over all trees 26.2 (SS), 41.2 (FF)
   func FF core_clk insertion 238.0, mean 204.8, offsets 0.2 to 70.5, worst against schedule -29.7
   hold buffers 2632, 183.1 um2, 1.66% of cell area; SLVT cells 5069, 6.69% of cells
   spare groups 45, spare cells 585, 0.61%; farthest cell 24.4 um from a group
   views: (a) 774 signal pins, (b) SS and FF models against flat timing, (c) pin order; 0 misses
   PASS: the abstract holds the outline and all 776 pins (816 shapes) of release 1.3's
   own checks exit 0, sign-off exit 0

The worst setup and hold path of each mode and corner are in runs/r16-paths.txt
(setup +32.4 ps func SS; hold +11.9 ps at FF in both modes, +36.3 and +29.3 ps at
SS). The worst setup path runs from the return dispatcher's query tag into the
scoreboard's query sequence; the worst hold path at FF ends on a scan input (a
scoreboard flop into the reorder buffer's write data, next on its chain).

Against the plan's budgets: SLVT 6.69% (at most 15%), hold at least 10 ps at SS and
FF (11.9 ps), hold buffers 1.66% (under 7%), every lane's logic within 15 um of its
banks, insertion 346.4 ps in func mode (aim 350, limit 380) and 359.3 ps in shift
mode (over the aim, under the limit), the registers' mean 304.3 ps (312 within 10).
No violation remained after routing, so no ECO round ran on the routed database;
the route stage's own repair on extracted wires is the last scripted step.

Not met: at FF the macro clock pins arrive up to 29.7 ps later against the registers
than their SS schedule, which the clock check reports without judging (the schedule
is set at SS); sign-off's hold at FF passes with 11.9 ps at worst.

Power and drop (estimates, on the macros' typical-only views and analysis budgets):
77.6 mW on the workload at TT (macros 55.7, registers 8.9, clock tree 6.5, other
logic 6.6); the ingress gates save 1.63 mW by ``make gate-saving`` on this run's
power check; static drop 2.41% on VDD and 2.45% on VSS.

Release run and CI
------------------

The release run on the same build, ``signoff run signoff/fold_engine_1500.toml
--release``, ended in SIGNOFF PASS with 29 checks, the record compared with the rows
that run r16 wrote (runs/signoff.csv). Its bench note read 42 s for the twelve runs,
over the plan's aim of 40 s, beside sign-off's other checks.

``make ci`` in a clean clone of 64b7eb8 (r16's files with documents and the record
added), beside the lock and alone on the machine, passed every step in 1,455 s,
installs not counted. Its flow built run r16's layout again (setup +32.4 ps, hold
+11.9 ps at FF, 0 router violations) and equivalence proved its netlist equal to the
RTL. The function branch at 709 ps read 98.5% of lines, 96.3% of branches and the
same mutant counts as run r16; the ratio subset passed its 108 runs.
