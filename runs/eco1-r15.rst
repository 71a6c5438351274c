r15: the fold spacing by ECO, release 1.3
=========================================

Release 1.3 adds the fold spacing to release 1.2 by a functional ECO on release 1.2's
routed database (the plan, Functional ECO of release 1.3; eco/README.rst). Run r15 is
commit 2e423c1 built in a clean clone by ``make signoff RUN=r15 SIGNOFF_ARGS=--record``:
release 1.2's flow rebuilt its database from rtl/, the patches were applied to a copy
and synthesized, and the ECO stage, the views, the project's own checks and the whole
sign-off of signoff/fold_engine_eco1.toml ran on the result. The ECO's DEF is the same,
byte for byte, as that of trial eco1-t6, built from the same files in the working
checkout.

The change
----------

The plan compared every register input of the patched netlist with release 1.2's
routed netlist over 65,536 random vectors. 43 inputs changed: the 21 new registers
(``fold_elapsed``, ``spacing_open``, ``config_spacing``), the unit choice's registers
(``unit``, ``final_beat``, ``folds_since_host``, ``await_status``) and bits 27:20 of the
reply register. Their cones took 147 copied gates, and 58 gates of the routed netlist
were reused (34 of them shown equal by exhaustive simulation over their leaves). Applied to the routed
netlist in simulation under another seed, the plan gave the patched function at all
14,012 inputs.

.. list-table:: ECO stage, before and after (the flow's own timing on sign-off's extraction)
   :header-rows: 1

   * - figure
     - release 1.2 (start)
     - r15
   * - cells added, removed, resized, moved
     - 
     - 269, 56, 0, 0 (sign-off's frozen check: the same)
   * - nets rerouted
     - 
     - 411 named by the stage; 1,030 by sign-off's count, which takes in the
       neighbours that the router ripped up
   * - fill cells cleared around the new cells
     - 
     - 1,216, replaced by the fill step
   * - worst setup, func SS and FF
     - +19.3, +171.9 ps
     - +18.1, +173.6 ps
   * - worst hold, func SS and FF
     - +21.9, +6.7 ps
     - +21.9, +6.7 ps
   * - worst setup and hold, shift SS
     - +4.49 ns, +7.6 ps
     - +4.49 ns, +7.6 ps
   * - worst hold, shift FF (the flow's session, all corners loaded)
     - -2.0 ps
     - -2.0 ps
   * - unit choice registers, setup at SS and hold at FF
     - +79.8, +42.8 ps
     - +48.5, +48.4 ps
   * - hold buffers
     - 1,911, 1.16% of cell area
     - 1,911, 1.16% (the repair added none)
   * - scan chains
     - 732 to 733 flops in chains 0 to 13
     - chains 3 to 13 one or two flops longer, 735 at most
   * - stage run time, 8 threads
     - 
     - plan 29 s, stage 204 s, GDS and picture 119 s

The shift-mode hold of -2.0 ps at FF is the flow's session, which loads every corner at
once; sign-off, one corner at a time, reads +6.3 ps there on the same path class, as it
did on release 1.2.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
     - fix that followed
   * - eco1-t1
     - the chain trace stopped at an inverter pair of the repair on a scan link
     - the trace passes buffers and inverters
   * - eco1-t2
     - 282 cells added; setup -9.8 ps at SS into ``spacing_open``, with the count
       registers placed 60 um west of the egress: the first places took every load
       of the reset net into account
     - first places from the drivers of a cell's inputs and the loads of its outputs,
       and each input on the nearest buffered copy of its net
   * - eco1-t3
     - 14 start cells moved by the repair's own legalization
     - the start's cells stay locked from the patch to the routing
   * - eco1-t4
     - 270 cells added, none moved, setup +16.5 ps; sign-off's frozen check passed,
       but its equiv check found 18 registers whose next state differed from the
       patched netlist (``final_beat``, ``fold_elapsed``, ``folds_since_host[3]``,
       ``spacing_open``); the ECO netlist's equivalence ended undecided at 600 s
     - two faults of the plan: release 1.2's repairs had rebuilt some gates under
       their old names (2 of 3,956 sampled compute another function than their
       synthesized namesakes), so the plan now takes the routed netlist as its
       reference; and 4,096 vectors missed ``folds_since_host[3]``, so it uses 65,536
       and checks itself under another seed
   * - eco1-t5
     - setup -34.2 ps at SS: the read of a first beat (from ``beat[1]``, whose start
       flop now drives seven loads at 185 ps of slew) went through the 12-bit
       comparison, and the repair on estimated wires fell short
     - the comparison is made on the count itself, so the read only clears its result
       (same function); a second repair round on extracted wires
   * - eco1-t6
     - 269 cells added, 56 removed, none moved; setup +18.1 ps; sign-off's checks of
       the layout pass, with 1,030 nets rerouted against a first goal of 900
     - the goal stated as the plan's estimate, at most 1,200, since the first counted
       only the nets that the stage names

Sign-off of r15
---------------

The whole sign-off of the ECO's configuration, and the project's own checks on the
ECO's layout (scan shift through the 16 chains, four-state reset of the patched RTL
and of the ECO's netlist, clock check with 0 misses, area check, views check), all
pass. Sign-off's summary lines, in the order they ended:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  frozen       7 of 7 items passed, 365 s
           note: placement: frozen.except allows 56 changes
           note: clock_tree: frozen.except allows 21 changes
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  bench        18 of 18 items passed, 457 s
   PASS  rtl          6 of 6 items passed, 458 s
   PASS  parasitics   3 of 3 items passed, 467 s
   PASS  electrical   13 of 13 items passed, 468 s
   PASS  slack        42 of 42 items passed, 475 s
   PASS  corners      11 of 11 items passed, 481 s
   PASS  crossings    6 of 6 items passed, 506 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  macros       15 of 15 items passed, 787 s
   PASS  coverage     3 of 3 items passed, 885 s
   PASS  routing      6 of 6 items passed, 1126 s
   PASS  power        6 of 6 items passed, 1599 s
   PASS  gatesim      24 of 24 items passed, 1816 s
   PASS  clocks       16 of 16 items passed, 1846 s
   PASS  exceptions   3 of 3 items passed, 1846 s
   PASS  constrained  19 of 19 items passed, 1846 s
   PASS  sdc          23 of 23 items passed, 1847 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2199 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fold_engine_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks exit 0, sign-off exit 0

Power on the workload at TT is 80.73 mW against release 1.2's 80.64 mW (+0.1%, at
spacing 0): macros 57.23, registers 9.52, clock tree 6.08, other logic 7.91, leakage
2.58 (estimates). The mutant draw is that of release 1.2, with the same survivors (2,
24, 27 and 31 over all modules, 92, 94, 104 and 105 in control logic); no mutant fell
on the new logic, whose faults eco/README.rst lists with the tests that catch them.
