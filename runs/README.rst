Runs
====

Each row is one run of the flow at full size (NUM_LANES = 4), named by the commit it
was built from. Slack is setup at SS with OCV and uncertainty; placement runs use
ideal clocks. Area is standard cells and macros, taps excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - r1
     - 4996f6a
     - placement
     - +33.9
     - 0
     - not timed
     - not routed
     - not routed
     - 30,218
   * - r2
     - 65ab834 (RTL), 087ecea (stages)
     - routed, GDS, whole sign-off
     - +20.9
     - 0
     - +5.4 (FF)
     - 0
     - 0 router, 1,085 deck markers
     - 30,002 (11,102 cells)
   * - r3
     - 39f4231 with M7 straps (not committed alone)
     - routed, part of sign-off
     - +12.4
     - 0
     - +4.5 (FF)
     - 0
     - 0 router, 1 deck marker
     - not recorded
   * - r4
     - e3c56e8 (RTL), b3815ac (grid)
     - routed, GDS, whole sign-off
     - +23.8
     - 0
     - +1.1 (FF)
     - 0
     - 0 router, 3 deck markers
     - 30,065 (11,164 cells)
   * - r5
     - d24d910
     - routed, part of sign-off
     - +3.4
     - 0
     - -2.6 (FF)
     - 0
     - 0 router, 0 deck markers
     - not recorded
   * - r8
     - df2685e (RTL), 14a8c42 (stages)
     - routed, GDS, whole sign-off
     - +15.7
     - 0
     - +4.9 (FF)
     - 0
     - 0 router, 0 deck markers
     - 30,045 (11,145 cells)
   * - r9
     - e40ef85 (RTL), 684d96d (stages)
     - routed, flow's checks only
     - +7.8 (flow)
     - 0
     - +4.2 (FF, flow)
     - 0
     - 0 router, deck not run
     - not recorded
   * - r10
     - 8f7d68e (RTL), 0a3a409 (stages)
     - routed, GDS, flow's checks only
     - +9.6 (flow)
     - 0
     - +4.4 (FF, flow)
     - 0
     - 0 router, deck not run
     - not recorded
   * - r11
     - 8f7d68e (RTL), f7428a7 (stages), clean checkout
     - routed, GDS, whole sign-off
     - +20.8
     - 0
     - +3.1 (FF)
     - 0
     - 0 router, 0 deck markers
     - 30,220 (11,319 cells)
   * - r12
     - 8f7d68e (RTL), af75138 (stages)
     - routed, GDS, views, whole sign-off, release run
     - +12.6
     - 0
     - +5.4 (FF)
     - 0
     - 0 router, 0 deck markers
     - 30,228 (11,327 cells)
   * - r13
     - 8f7d68e (RTL), add17f2 (stages), cad802e (bench)
     - routed, GDS, views, whole sign-off, release run
     - +12.6
     - 0
     - +5.4 (FF)
     - 0
     - 0 router, 0 deck markers
     - 30,235 (11,334 cells)
   * - r14-t2
     - bfcb5bb (RTL), 5ab7e0e (stages)
     - routed, layout checks of sign-off
     - +13.5
     - 0
     - +4.1 (FF)
     - 0
     - 0 router
     - 30,191 (82,267 cells)
   * - r14-t3
     - 84b0daa
     - routed
     - +13.1 (flow)
     - 0
     - +4.2 (FF, flow)
     - 0
     - 0 router
     - 29,913 (76,267 cells)
   * - r14-t4
     - 5b30269
     - routed, layout checks of sign-off (electrical failed)
     - +21.2
     - 0
     - +2.2 (FF)
     - 0
     - 0 router
     - 29,943 (76,908 cells)
   * - r14-t5
     - 5b30269 with the extraction of 5c47cbd, not committed alone
     - routed
     - +20.7 (flow)
     - 0
     - +2.4 (FF, flow)
     - 0
     - 0 router
     - 29,924 (76,472 cells)
   * - r14
     - 01b38d5 (RTL), 5c47cbd (stages), cad802e (bench)
     - routed, GDS, views, whole sign-off, release run
     - +19.3
     - 0
     - +6.1 (FF)
     - 0
     - 0 router, 0 deck markers
     - 29,984 (77,510 cells)
   * - eco1-t6
     - working checkout of dc330c5 (the ECO on r14's database)
     - ECO stage, GDS, sign-off's layout checks
     - +19.2
     - 0
     - +6.3 (FF, shift)
     - 0
     - 0 router, 0 deck markers
     - 30,010 (77,723 cells)
   * - r15
     - 2e423c1 (RTL 01b38d5 with eco/rtl.patch, flow 5c47cbd with the ECO stage)
     - routed, ECO, GDS, views, whole sign-off, release run
     - +19.2
     - 0
     - +6.3 (FF, shift)
     - 0
     - 0 router, 0 deck markers
     - 30,010 (77,723 cells)
   * - base-ci
     - acd2eba (RTL 26cb37f: the fold spacing merged, the ingress gates, the
       generation's core reset synchronizer)
     - routed, by ``make ci`` in a clean clone; sign-off's layout checks, early run
       and equivalence
     - +11.2 (sign-off)
     - 0
     - +0.1 (FF, both modes, sign-off)
     - 0
     - 0 router, deck not run
     - 11,150 of cells (sign-off's figure, macros excluded)
   * - grade1500-709
     - d1fa164 (RTL), a35b5f2 (flow), core_clk 709 ps
     - clock trees
     - +19.9 (flow)
     - 0
     - +8.8 (FF, flow)
     - 0 (global route only)
     - not routed
     - not recorded
   * - grade1500-base
     - d1fa164 (RTL), a35b5f2 (flow), core_clk 667 ps
     - routed, flow's checks only
     - +16.3 (flow)
     - 0
     - +3.4 (FF, SDC's uncertainty)
     - 0
     - 0 router, deck not run
     - 29,974 (77,420 cells)
   * - grade1500-lanes
     - d1fa164 (RTL), a35b5f2 (flow), core_clk 667 ps, LANE_REGIONS=1
     - routed, flow's checks only
     - +6.1 (flow)
     - 0
     - +1.6 (FF, SDC's uncertainty)
     - 0
     - 0 router, deck not run
     - 30,009 (78,071 cells)
   * - tree1 to tree7
     - grade1500-lanes' and t1's placements, the clock tree and routing alone
     - routed, flow's clock report and clock check
     - +22.1 to +38.9 (flow)
     - 0
     - flow only
     - 0
     - 0 router, deck not run
     - not recorded
   * - t1
     - 6043931 (RTL 1c25805)
     - routed, GDS, whole sign-off stopped on the spare nets' names
     - +38.9 (flow)
     - 0
     - +12.5 (FF, flow)
     - 0
     - 0 router
     - not recorded
   * - t2
     - 6043931 with the spare nets renamed
     - routed, GDS, whole sign-off: ir failed (3.01%, 3.23%), record not yet written
     - +39.1
     - 0
     - +12.4 (FF, shift)
     - 0
     - 0 router, 0 judged deck markers
     - 11,003 of cells
   * - ir-r3
     - 7757e8a
     - routed, GDS, sign-off's ir alone (2.41%, 2.45%)
     - +31.3 (flow)
     - 0
     - flow only
     - 0
     - 0 router
     - the DEF of r16
   * - r16
     - f394144 (RTL 1c25805), release 2.0
     - routed, GDS, views, whole sign-off, own checks, release run
     - +32.4
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, 0 judged deck markers
     - 29,916 (75,754 cells)
   * - ci-r16
     - 64b7eb8, ``make ci`` in a clean clone, alone on the machine
     - routed, sign-off's layout checks, early run and equivalence; 1,455 s in all
     - +32.4
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, deck not run
     - 11,016 of cells (sign-off's figure, macros excluded)
   * - eco2-t1 to eco2-t4
     - working checkout on r16's database (not committed alone)
     - the metal-only ECO on spare cells, four logic structures
     - -328.7, -152.5, -168.8, -7.8
     - not read
     - not read
     - 0
     - 0 router
     - the DEF of r16
   * - eco2-t5
     - 87f60dc
     - the ECO, GDS, views, whole sign-off, own checks: frozen (clock_tree), goals
       (201 nets rerouted against 200) and record failed, scan check counted the spares
       out
     - +32.5
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, 0 judged deck markers
     - the cells of r16
   * - r17
     - d251d2d, release 2.1
     - r16's database rebuilt, the ECO, GDS, views, whole sign-off, own checks, release
       run
     - +32.5
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, 0 judged deck markers
     - 29,916 (75,754 cells, 23 spares used)
   * - ci-r17
     - ac2fc48, ``make ci`` in a clean clone, alone on the machine
     - routed, sign-off's layout checks, early run and equivalence, the ECO with
       sign-off's frozen, equiv and routing checks; 1,795 s in all
     - +32.4 (release 2.0's layout)
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, deck not run
     - the ECO report equals r17's
   * - r18
     - f80ff2a, release 2.2
     - routed, GDS, views, whole sign-off, own checks, release run
     - +38.2
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, 0 judged deck markers
     - 29,877 (77,045 cells)
   * - ci-r18
     - 2d94efd, ``.ci/run`` in a clean clone with an empty HOME, alone on the machine
     - routed with GDS, sign-off's layout, timing and routing checks, early run and
       equivalence, the bench on rtl/ at 667 and 709 ps; 1,415 s in all (1,220 s on
       42fcb70)
     - +38.2
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, deck not run
     - final DEF equal to r18's byte for byte
   * - ci-r18b
     - 33d0f55, ``.ci/run`` in a clean clone with an empty HOME, alone on the machine,
       with the channel run's bound of 130 away from 667 and 709 ps
     - the same steps; ratio-ci 108 runs, none failing; 1,417 s in all
     - +38.2
     - 0
     - +11.9 (FF, both modes)
     - 0
     - 0 router, deck not run
     - final DEF equal to r18's byte for byte
Records:

- r1-first-placement.rst: the first placement of the whole design, which fixed
  NUM_LANES at 4.
- r2-first-signoff.rst: the first routed layout and whole sign-off run, its
  failing items by class and what each needs.
- r3-r8-closing.rst: the power grid, the RTL read, the port buffers, the router's
  bottom layer and hold into the macros, from the first failing whole run to the
  last.
- r9-r12-closure.rst: shift-mode timing of the gated registers, the clock trees and
  chains that match the offset table, the extraction's via resistance, the new code
  and the release run r11 with its worst paths.
- r13-closure.rst: the hold margin at the macros' clock pins from the measured
  extraction difference, the bench's entry ring and sustained rate with the second
  mutant draw, and the release run of r13.
- power-r13.rst: where r13's power goes, by part, unit, macro and register group,
  with each macro's share of clock edges that carry an access.
- placement-r13.rst: what the timing repair's rebuffering served in r13, and the
  placement that keeps none of the placer's trial repairs.
- r14-power.rst (runs r14-t1 to r14-t5 and r14): release 1.2, the macro clocks gated by their accesses, the holding
  registers gated, placement without trial repairs and the extraction that agrees
  with sign-off's, with the power before and after and the release run of r14.
- eco1-r15.rst (trials eco1-t1 to eco1-t6 and r15): release 1.3, the fold spacing by
  ECO on r14's routed database, with the plan's faults that sign-off's equivalence
  found, the cells and nets it changed, and the timing before and after.
- grade1500-placement.rst (grade1500-709, grade1500-base and grade1500-lanes): the
  1.5 GHz grade at 667 ps on release 1.3's floorplan and on a floorplan with each
  lane's logic beside its banks, its setup slack by path class before and after
  repair, after the trees and routed, with the worst path of each class, the lanes'
  distance to their banks, congestion and the cost in threshold voltage.
- grade1500-tree.rst (tree1 to tree7): the lane floorplan's clock tree, its cause
  and the six attempts, and the static drop of run t2 with the three changes tried.
- r16-release.rst (t1, t2, ir-r3 and r16): release 2.0, the grade at 667 ps, signed
  off; runs/r16-paths.txt holds its worst setup and hold path of each mode and corner.
- eco2-r17.rst (eco2-t1 to eco2-t5 and r17): release 2.1, the lane choice by a
  metal-only ECO on spare cells of r16's database, the five logic structures tried,
  and the sign-off of r17; runs/r17-paths.txt holds its worst setup and hold path of
  each mode and corner, and runs/layout-r17.png marks the spare cells used.
- r18-release.rst (r18): release 2.2, the transfer window of 72 with the channel run
  before and after, the rate at 625 and 690 ps and its bound there, the power on both workloads and the
  sign-off of r18; runs/r18-paths.txt holds its worst setup and hold path of each mode
  and corner, and runs/layout-r18.png is its layout.
