Functional ECO
==============

A functional change to a released, routed block is made as an ECO on its routed
database, so that the released RTL and scripts stay as they are and make still
rebuilds that database. The RTL changes stand as patches (``eco/*.patch``), applied
to a copy of the sources in build/ECO_NAME/src, never in place, and the ECO has its
own sign-off configuration, signoff/fold_engine_ECO_NAME.toml, with the
specification's limits, a [frozen] table on the released DEF and its own goals for
cells added, removed, resized and moved and nets rerouted.

Release 2.1 (ECO_NAME eco2) was a metal-only ECO on release 2.0's routed database,
which changed the dispatcher's lane choice on spare cells. Release 2.2 merges
``rtl.patch`` and ``tests.patch`` into rtl/ and tests/ and is laid out by the flow,
so the files of that ECO stay here outside the build and CI: eco.mk (not included by
the Makefile), the patches, design_eco2.json and design_eco2_709.json,
signoff/fold_engine_eco2.toml and fold_engine_eco2_709.toml, flow/spare_eco.tcl,
scripts/spare_eco.py and scripts/eco_frozen_check.py. They run at commit 4eccc1f, where
``make signoff`` rebuilds and signs off release 2.1 (README, Releases). At that commit
eco.mk gave these targets:

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make eco-src``
     - copies rtl/, tb/, macros/ and the unit tests to build/ECO_NAME/src and applies
       every patch in eco/
   * - ``make eco-synth``
     - synthesizes the patched RTL with the released synthesis script and settings
   * - ``make eco-test``, ``make eco-lane-test``
     - unit tests on the patched copy
   * - ``make eco-bench``
     - sign-off's lock, design and bench checks of the ECO's configuration
   * - ``make eco-plan``, ``make eco``
     - the patch plan on spare cells from the routed netlist, then the ECO stage on
       the released routed database, its GDS and picture, in build/ECO_NAME/flow
   * - ``make eco-frozen-check``, ``make eco-frozen-check-selftest``
     - the stage's report against the configuration's [frozen] table and goals, and
       the same check on a report with one moved cell, which it must fail
   * - ``make eco-equiv``, ``make eco-equiv-selftest``
     - equivalence of the ECO's routed netlist with the patched RTL, and the same check
       on the released netlist, which it must not pass

The stage (flow/spare_eco.tcl) and the patch plan (scripts/spare_eco.py) are
described in the plan (Metal-only ECO of release 2.1). At 4eccc1f ``make signoff``
builds release 2.0's database, the ECO and its views, and signs them off with
signoff/fold_engine_eco2.toml.

Release 1.3 was a functional ECO on release 1.2's routed database that added cells
(the plan, Functional ECO of release 1.3; flow/eco.tcl and scripts/eco_cones.py). Its
patches are merged into rtl/, tb/ and tests/, and it rebuilds from its own commit
(README, Releases). flow/eco.tcl and scripts/eco_cones.py stay for an ECO that adds
cells.
