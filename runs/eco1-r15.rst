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

See the README's table for the run's figures; sign-off's lines:

::

   (filled from the run's output below)
