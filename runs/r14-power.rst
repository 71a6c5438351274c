r14: power recovery, release 1.2
================================

Release 1.1 (run r13) drew 146.9 mW on the workload at TT, and 90.4 mW of it was the
macros' Liberty power, almost all of it on clock pins that toggled whether or not the
cycle held an access (power-r13.rst). Run r14 is the layout of commit 5c47cbd with the
RTL frozen at 01b38d5 and the testbench of cad802e, built in a clean clone by
``make signoff RUN=r14 SIGNOFF_ARGS=--record``. It ends in SIGNOFF PASS (28 items)
and every own check passes, and ``signoff run signoff/fold_engine.toml --release`` on
the same build is the release run. Its DEF is the same, byte for byte, as that of the
last trial route below, built from the same files in another folder.

Power before and after
----------------------

Sign-off's power check on the workload at TT, split by ``scripts/power_report.py``
from sign-off's instance table. Every figure rests on the macros' typical-only views
and the specification's analysis budgets, so all are estimates.

.. list-table::
   :header-rows: 1

   * - part
     - r13 (mW)
     - r14 (mW)
   * - macros, the specification's analysis budgets
     - 24.8
     - 24.8
   * - macros, Liberty: lane banks, reorder banks, read-return buffers, host
       buffers, scoreboard pages
     - 90.4: 32.7, 16.0, 24.6, 13.2, 3.9
     - 32.4: 15.5, 5.7, 10.7, 0.4, 0.1
   * - registers (10,951 flops)
     - 14.8
     - 9.5
   * - clock tree: buffers, gates, muxes
     - 8.6: 8.55, 0.05, 0.01
     - 6.0: 5.74, 0.29, 0.01
   * - combinational: buffers, inverters, other logic
     - 8.3: 2.72, 2.34, 3.21
     - 7.9: 2.89, 1.48, 3.53
   * - total (sign-off's ``power_mw``)
     - 146.9
     - 80.6
   * - of it leakage
     - 2.57
     - 2.58

The total is 45% under r13's and 44 mW under the 125 mW aimed at. Every macro clock
pin now pulses only in cycles with an access, so each pin's Liberty power follows its
enable's duty: 39 to 48% of cycles at the lane banks, 32% at the reorder banks and at
the read side of the read-return buffers, 58% of chan_clk cycles at their write side,
1% or less at the host buffers and 0.4% at the scoreboard pages. The 25 macro gates
cost 0.29 mW together with the 29 register gates.

Register gates
--------------

The register groups that share a hold condition were found from the workload's
activity (power-r13.rst, Registers). Nine new gates, each enabled by exactly the
group's load condition with the core reset folded in, cover the scoreboard's codeword
states, entry fields, sense flags, held job and request data, the reorder buffer's
write data (one gate per pair) and the egress's output and reply registers. Gated
flops rise from 4,612 to 8,299 of 10,951, and the registers' power falls from 14.8
to 9.5 mW; the scoreboard alone goes from 10.1 to 1.6 mW. The holding registers of
the return dispatcher, the host parser and the two buffer write sides stay ungated,
because their modules take no test enable; gating them would save about 0.9 mW more.

Placement and rebuffering
-------------------------

Placement keeps none of the placer's trial repairs any more (placement-r13.rst), and
repair runs on the final places only. ``scripts/repair_report.py`` on the placed and
routed DEFs, against the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - placed cells (sign-off)
     - 82,634
     - 77,510
   * - rebuffering at placement: syndrome fan-out, bank data and address, between
       units, ports, other
     - 12,903: 2,528, 3,227, 2,897, 701, 3,550
     - 1,814: 79, 449, 624, 2, 660
   * - slew buffers at placement
     - 460
     - 4,339
   * - buffers and inverters, routed
     - 26,410
     - 20,719
   * - power of buffers and inverters outside the clock tree
     - 5.06 mW
     - 4.37 mW
   * - routed signal wire
     - 1,178,570 um
     - 1,203,323 um
   * - hold buffers
     - 1,365 (0.83% of cell area)
     - 1,911 (1.16%)
   * - lanes 0 to 3, centre of the lane's cells to the centre of its banks
     - 141, 98, 33, 36 um
     - 131, 115, 45, 43 um

Lanes 0 and 1 still lie in the middle row. Fencing each lane at its banks was tried
on r13's netlist and raised the rebuffering, the wire and the scoreboard's spread
(placement-r13.rst), so the placer's own arrangement stays. The synthesized netlist
has 67,612 cells, 664 more than release 1.1's, for the 34 new gates and their enables.

Macro clock chains behind the gates
-----------------------------------

Each macro clock pin now sits behind a gate, and the chain from the macro root ends at
the gate. The trial routes below found what that costs and what the flow had to
change.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - r14-t1
     - gates as ICGx4, chains in LVT, old placement, ungated registers
     - the far macros 39 to 56 ps later than schedule at CTS: ICGx4 takes 41 ps
       into the 25 fF macro pin
   * - r14-t2
     - gates as ICGx8DC (25 ps), a chain late in LVT built in SLVT
     - every pin within 11 ps at CTS and 9 ps routed; a layout-only sign-off run
       passed its ten checks with 88.8 mW
   * - r14-t3
     - placement without trial repairs, register gates
     - insertion 375.5 and 379.6 ps on the router's extraction, two macro pins 16
       and 18 ps late
   * - r14-t4
     - registers' mean at 305 ps, offsets 50 ps for lane 2, 35 ps for lane 3, 40 ps
       for the host buffer's rclk
     - insertion 354.4 and 358.7 ps, every pin within 7 ps on the router's
       extraction; a layout-only sign-off run passed nine checks with 80.6 mW and
       failed the electrical check on ``scan_en``, which the repairs had left
       driving a scan enable pin without its port buffer, so every bare input
       port now gets a kept buffer
   * - r14-t5
     - the flow extracts as sign-off does
     - the far chains 12 to 25 ps later than on the router's extraction, three pins
       more than 15 ps late; hold at the macro inputs met by 2.4 ps
   * - r14
     - mean 312 ps, chains aimed 10 ps early, offsets of the far macros at what
       their chains reach (10 ps for lanes 2 and 3, 25 ps for the host buffer's
       rclk, 55 ps for the reorder banks, 60 ps for the read-return rclk), hold
       margin at the macro pins 40 ps
     - every pin within 3.9 ps of schedule on sign-off's extraction

A trial between r14-t5 and r14 aimed the chains 10 ps early with the far offsets at 35 and
15 ps; four pins ended 21 to 27 ps late, and lane 2's second bank missed hold by
1.75 ps at FF on the final parasitics with a 29 ps margin, which set the 40 ps.

Extraction
----------

The two extractions differed because sign-off's puts each straight wire's coupling at
its far end and reads 4 to 10% more capacitance per micron on M7, where the router's
spreads both along the wire. The flow now extracts with OpenROAD from the DEF, as
sign-off does, for the chains' trim and for the final SPEF, and on r13's layout that
gives sign-off's SPEF exactly. The route repair still extracts with the router's
engine; on r14 sign-off's extraction reads the macro clock pins up to 15.2 ps later at
FF (lane 2's second bank), inside the 32 ps that the 40 ps margin keeps over the SDC's
8 ps. The clock check now reads the figures that sign-off confirms: core_clk insertion
354.8 ps (func) and 361.0 ps (shift) at SS, skew 33.5 ps at the core_clk registers and
over all of scan_clk's, and every macro pin within 3.9 ps of schedule.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, sign-off exit 0

The release run on the same build, ``signoff run signoff/fold_engine.toml --release``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fold_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench runs took 29.4 s. An early run (``--early``) on the placed DEF of the same
build passed its five checks, and the floorplan check passed.

Worst paths by mode and corner, from sign-off's slack check:

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, func, SS
     - +19.3
     - ``g_lane[1].u_lane.flip_select[0]`` to ``g_lane[1].u_lane.u_syndrome.zero``
   * - setup, func, TT
     - +163.7
     - host buffer macro ``rdata_out[17]`` to ``u_host_ingress.u_parser.data[81]``
   * - setup, func, FF
     - +175.1
     - the same
   * - setup, shift, SS, TT and FF
     - +4,547, +5,023, +5,280
     - scan paths at the 10 ns period
   * - hold, func, SS
     - +21.9
     - ``u_return_ingress.u_dispatch.load_abort`` to ``u_egress.dropped_count[4]/SI``
   * - hold, func, TT
     - +13.8
     - the same
   * - hold, func, FF
     - +6.7
     - ``g_lane[0].u_lane.g_bank[1].write_data[89]`` to
       ``g_lane[0].u_lane.g_bank[0].write_data[0]/SI``
   * - hold, shift, SS, TT and FF
     - +17.8, +13.7, +6.1
     - ``scan_in[15]``, ``scan_in[14]`` and ``scan_in[11]`` to the first flop of
       their chains

Other figures of the run: static drop 1.82% on VDD and 1.30% on VSS (estimate, both
worst at macro clock chain buffers beside the core_clk root), 0 router violations, 0
deck markers in the 100 of 496 windows drawn, coverage 98.3% of lines and 96.1% of
branches, mutants 26 of 30 and 16 of 20, the bench's twelve runs 34.6 s, SLVT 7.44% of
cells.

The second draw of mutants (``--seed 2``, function checks alone) on the RTL of 01b38d5
catches 26 of 30 and 18 of 20. Sign-off's DRC deck saw its own 100 windows only.
