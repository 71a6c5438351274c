r13: hold margin at the macros, the entry ring and the sustained rate
======================================================================

Run r12 passed the whole sign-off, but three items of its closure stayed open: the
route repair held the macros' clock pins to a hold margin derived from run r9, no
bench run measured the sustained rate at the specified chan_clk of 1250 ps, and a
second draw of mutants (``--seed 2``) caught only 18 of 30. Run r13 is the layout of
commit add17f2 (RTL frozen at 8f7d68e) with the bench of cad802e, judged by
``make signoff RUN=r13 SIGNOFF_ARGS=--record`` on commit a63c2b5.

Hold margin at the macros
-------------------------

The repair after routing holds each macro clock pin to the SDC's 8 ps plus the largest
amount by which sign-off's extraction reads a macro clock pin later at FF than the
flow's. Runs r9 to r12 used 10 ps from run r9. Timed on sign-off's own
``parasitics/FF.spef`` against the flow's tables
(``scripts/clock_report.py --spef ... --against``), every one of the 25 pins of r13
lies from -0.1 to +16.0 ps later, the same as on r12:

.. code-block:: text

   g_lane[2].u_lane.g_bank[0].u_bank.u_macro/clk       175.5    166.8    +8.7
   g_lane[2].u_lane.g_bank[1].u_bank.u_macro/clk       174.7    158.7   +16.0
   u_host_ingress.g_buffer[1].u_ram.u_macro/wclk       169.1    160.4    +8.6
   largest: +16.0 ps later here than in the other tables

The margin is now 24 ps (add17f2). The tree and its chains are held fixed during the
repair, so the difference does not move with the margin. The repair added 124 hold
buffers:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 12.363, total 0.000, hold slack -1.749, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 124 hold buffers.
   [INFO RCX-0911] Round 2 kept: setup slack 12.311, total 0.000, hold slack 4.257, pins at or over limits 0.

Bench
-----

Most survivors of the seed-2 draw changed the state of one codeword position out of
512, and no run took every wordline entry with four pages and failing codewords. The
errors run now ends with a ring of 32 QLC jobs at iteration limit 1, one in every
entry, half of their codewords failing, with three chan_clk resets while codeword 0
of a page is held back. Each configuration group of the errors run fills lane 3, and
the workload run measures the sustained rate at chan_clk 1250 ps
(``FIGURE sustained_codeword_cycles``), which the interface manual now states: at
least one codeword per 129 chan_clk cycles, 227.4 core cycles. Sign-off's function
checks alone (``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - draw
     - over all modules, before
     - after
     - control logic, before
     - after
   * - default
     - 26 of 30
     - 26 of 30
     - 16 of 20
     - 16 of 20
   * - ``--seed 2``
     - 18 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20

Mutant 1 (a read-pointer bit of the read-return buffer's write side) is caught only by
the sustained rate, which falls to 231 core cycles a codeword. Survivors 4, 5, 22, 29
and 93 of the seed-2 draw are argued equivalent without a proof, and 105 of the
control draw is not reached (tests/README.rst). Coverage stays at 98.3% of lines and
96.1% of branches. The twelve runs took 38.6 to 39.6 s in those runs, and 42.4 s in
the whole sign-off run, where they share the machine with the other checks. That is
over the 40 s that the plan gives the bench; sign-off passes the item with a note.
In the release run on the same build they took 34.8 s.

Equivalence self-test
---------------------

The self-test that turns the first AND2x2 of the routed netlist into an OR2x2 ended
inconclusive again (exit 2, no relation between the registers found in 600 s). A
second self-test turns the port buffer of ``program_valid`` into an inverter, and the
check finds it not equivalent in 99 s (f792b11). The first stays in and still fails.

CI
--

The CI of release 1.0, with the function checks beside the flow, took 2,048 s. Its
layout branch ran the constraint checks twice, on the placed design in the early run
and on the routed one, where they took more than half of the layout checks' time.
They now run in the early run alone (4bc7a6d). ``time make ci`` in a clean clone of
ebb0eb3 passed every step in 1,086 s (installs not counted), with the mutants done at
591 s and equivalence at the end of the layout branch. The clone's flow gave a DEF and
netlist identical to run r13's (same sha256).

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 503 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1730 s
   SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, sign-off exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - setup at SS, func and shift
     - +12.6 ps, +5.35 ns
     - +12.6 ps, +5.35 ns
   * - hold at SS, TT and FF
     - +19.8, +11.7, +5.4 ps
     - +19.8, +11.7, +5.4 ps
   * - hold buffers, share of cell area
     - 0.77%
     - 0.83% (1,365 cells)
   * - SLVT share of cells
     - 7.01%
     - 7.00%
   * - placed cells
     - 82,515
     - 82,634
   * - power on the workload at TT (estimate)
     - 144.3 mW
     - 146.9 mW
   * - static IR drop, VDD and VSS (estimate)
     - 2.61%, 2.27%
     - 2.61%, 2.27%
   * - sustained rate at chan_clk 1250 ps
     - not measured
     - 226 core cycles a codeword
   * - mutants, default draw
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The worst setup and hold paths are r12's (runs/r9-r12-closure.rst): the load's
syndrome absorb into the zero flag for setup, scan links at FF for hold. No macro pin
is among the worst hold paths that sign-off reports (fifteen in func and five in
shift, at each corner). The power rises with the workload run's
longer traffic, since that run now ends with the sustained phase.

The release run on the same build (``signoff run signoff/fold_engine.toml --release``)
passes with the release bars and compares the record:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fold_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
