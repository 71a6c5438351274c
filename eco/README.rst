Functional ECO
==============

A functional change to a released, routed block is made as an ECO on its routed
database, so that the released RTL and scripts stay as they are and make still
rebuilds that database. The RTL and test changes stand here as patches
(``eco/*.patch``), which ``make eco-src`` applies to a copy of the sources in
build/ECO_NAME/src, never in place. The ECO has its own sign-off configuration,
signoff/fold_engine_ECO_NAME.toml, with the specification's limits, a [frozen] table on
the released DEF and its own goals for cells added, moved and nets rerouted.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-src``
     - copies rtl/, tb/, macros/ and the unit tests to build/ECO_NAME/src and applies
       every patch in eco/
   * - ``make eco-synth``
     - synthesizes the patched RTL with the released synthesis script and settings
   * - ``make eco-test``
     - the unit tests named in ECO_UNIT_TESTS on the patched copy
   * - ``make eco-bench``
     - sign-off's lock, design and bench checks of the ECO's configuration
   * - ``make eco-plan``, ``make eco``
     - the patch plan from the patched and the routed netlists, then the ECO stage on
       the released routed database, its GDS and picture, in build/ECO_NAME/flow
   * - ``make eco-frozen-check``
     - the configuration's [frozen] exceptions against the cells that the stage swept
       and the registers that it added to the tree
   * - ``make eco-equiv``, ``make eco-equiv-selftest``
     - equivalence of the ECO's routed netlist with the patched RTL, and the same check
       on the released netlist, which it must not pass

The stage (flow/eco.tcl) and the patch plan (scripts/eco_cones.py) are described in
the plan (Functional ECO of release 1.3). Release 1.3 was built this way on release 1.2's routed
database. Its patches are merged into rtl/, tb/ and tests/ since then, and it rebuilds
from its own commit (README, Releases).
