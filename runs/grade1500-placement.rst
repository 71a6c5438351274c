1.5 GHz grade: placement and path classes at 667 ps
===================================================

The merged RTL of commit d1fa164 (release 1.3 with the fold spacing in rtl/) was
synthesized with core_clk at 667 ps and placed on two floorplans with the same
outline and pins: release 1.3's floorplan (run grade1500-base) and a floorplan that
holds each lane's logic beside its two banks (run grade1500-lanes). Both were taken
through the clock trees and routing by the flow. The same RTL at 709 ps on release
1.3's floorplan (run grade1500-709) is the reference, taken to the clock trees. All
runs used six threads and the flow and scripts of a35b5f2, with the constraints of
3b45998 (996cd6a changed them only for an empty CORE_CLK_PERIOD). The RTL was copied
out of d1fa164 before the runs, because rtl/ changed in the checkout while they ran.

Runs
----

.. code-block:: text

   RTL="build/grade1500/rtl/fold_pkg.sv ..."      # rtl/ of d1fa164
   make route path-classes path-classes-routed SYNTH_BUILD=build/grade1500/synth \
       FLOW_BUILD=build/grade1500/flow_base THREADS=6 CORE_CLK_PERIOD=667 RTL_FILES="$RTL"
   make route path-classes path-classes-routed SYNTH_BUILD=build/grade1500/synth \
       FLOW_BUILD=build/grade1500/flow_lanes THREADS=6 CORE_CLK_PERIOD=667 LANE_REGIONS=1 RTL_FILES="$RTL"
   make path-classes SYNTH_BUILD=build/grade1500/synth709 \
       FLOW_BUILD=build/grade1500/flow_709 THREADS=6 RTL_FILES="$RTL"

Synthesis read the period from the constraints (67,721 cells, 10,972 registers) and
reported the clock met with 0 ps to spare on its own estimate. Without
CORE_CLK_PERIOD the constraints and the 709 ps netlist of this RTL are the same as
before the period became a variable, and without LANE_REGIONS the placement at 667 ps
is the same DEF as before the variant was added.

Sign-off's early run of the grade's configuration on grade1500-base's placement
(``signoff run signoff/fold_engine_1500.toml --early build/grade1500/flow_base/3_place.def``)
read core_clk at 667 ps from the func mode's variable and passed its lock,
placement, constrained, exceptions and sdc checks (49,018 timed endpoints).

Lane floorplan
--------------

With ``LANE_REGIONS=1`` the north and south bank rows stand flush with the east edge
of the core. The east band there served no pins, and its 17.8 um go to the two pair
channels of each row, which grow from 16.04 to 24.88 um. The middle row and the west
band stay as in release 1.3. For global placement each lane's cells are fenced to
the channel between its banks and to the half of the row channel toward the middle
row, and the fences are removed before repair. Registers and the wrappers' cells are
found by name, and every other cell takes the unit of most of its neighbours, which
fences 8,628 to 9,135 cells a lane. Both floorplans pass the floorplan check (channels
0 or at least 15 um, R0 and MY only, 16 chains).

Lane distance is from the centre of the lane's synthesized cells to the centre of its
two banks (scripts/repair_report.py on the placed DEF).

.. list-table::
   :header-rows: 1

   * - lane
     - grade1500-709 (um)
     - grade1500-base (um)
     - grade1500-lanes (um)
   * - 0
     - 75.9
     - 140.9
     - 13.7
   * - 1
     - 139.4
     - 107.1
     - 10.2
   * - 2
     - 54.0
     - 37.1
     - 13.8
   * - 3
     - 23.2
     - 39.8
     - 10.4

The pictures runs/grade1500-base.png and runs/grade1500-lanes.png show the two
placements by unit. On the lane floorplan the scoreboard fills the west band and the
west end of the middle row, and the reorder buffer and egress sit in the middle row.

Timing by class
---------------

Setup at SS in func mode, with scan flops, clock gates, OCV (5%, 10% on the macros)
and the SDC's uncertainty. The placement is timed with ideal clocks and placement
parasitics, before its setup repair (the synthesized netlist at its final places,
with port and slew buffers) and after it. The clock trees are timed with propagated clocks on placement
parasitics, the routed layout on the flow's final extraction. Each endpoint counts in
the class of its worst path (scripts/path_classes.py), except the macro read classes,
which take every path from a macro's read pins to its worst endpoint. Slack is in ps,
and the count of failing endpoints follows it where there are any.

.. list-table::
   :header-rows: 1

   * - class
     - base, unrepaired
     - base, placed
     - base, trees
     - base, routed
     - lanes, unrepaired
     - lanes, placed
     - lanes, trees
     - lanes, routed
   * - lane loop: syndrome to flips
     - +61.4
     - +119.8
     - +106.5
     - +59.8
     - +7.2
     - +114.8
     - +103.7
     - +89.7
   * - lane loop: flips into syndrome
     - -217.6 (486)
     - +121.8
     - +107.4
     - +124.7
     - -94.9 (278)
     - +111.7
     - +102.1
     - +108.5
   * - lane loop: zero check
     - -390.2 (4)
     - +21.6
     - +15.3
     - +16.3
     - -259.9 (4)
     - +23.6
     - +11.8
     - +6.1
   * - lane bank read
     - +236.9
     - +235.7
     - +302.2
     - +218.8
     - +335.2
     - +335.5
     - +342.2
     - +324.1
   * - lane flip and write data
     - -27.2 (6)
     - +123.1
     - +103.3
     - +106.7
     - +61.6
     - +105.5
     - +96.1
     - +94.6
   * - lane bank inputs (bank mux)
     - +152.8
     - +207.1
     - +76.2
     - +65.0
     - +245.6
     - +266.8
     - +186.2
     - +197.2
   * - lane control
     - -291.0 (215)
     - +49.2
     - +39.5
     - +40.4
     - -334.9 (322)
     - +59.2
     - +61.0
     - +61.7
   * - reorder pair read
     - +190.9
     - +212.4
     - +256.1
     - +234.0
     - +212.0
     - +211.2
     - +256.8
     - +231.9
   * - scoreboard page read
     - +343.6
     - +326.2
     - +392.1
     - +377.3
     - +344.0
     - +329.8
     - +402.5
     - +391.2
   * - return buffer read
     - +207.0
     - +208.0
     - +250.5
     - +269.0
     - +180.5
     - +169.6
     - +214.4
     - +271.3
   * - host buffer read into parser
     - +106.5
     - +128.8
     - +121.4
     - +130.9
     - +150.4
     - +160.2
     - +163.4
     - +175.3
   * - west ports
     - +106.6
     - +117.1
     - +77.1
     - +112.7
     - +71.5
     - +78.4
     - +23.4
     - +71.4
   * - east ports
     - +122.8
     - +66.2
     - +26.5
     - +29.2
     - +29.9
     - +87.6
     - +85.3
     - +32.2
   * - scoreboard
     - -212.1 (1,340)
     - +20.9
     - +14.3
     - +39.2
     - -413.8 (2,316)
     - +30.9
     - +19.2
     - +35.1
   * - reorder buffer
     - -139.7 (195)
     - +22.9
     - +15.5
     - +38.2
     - -506.0 (469)
     - +58.9
     - +25.6
     - +47.6
   * - egress
     - -52.4 (133)
     - +53.6
     - +54.7
     - +75.6
     - -311.1 (220)
     - +76.2
     - +72.4
     - +64.8
   * - return dispatcher
     - -114.9 (34)
     - +76.5
     - +47.8
     - +57.6
     - -241.8 (122)
     - +111.6
     - +17.2
     - +79.6
   * - host parser
     - -85.5 (22)
     - +85.2
     - +60.2
     - +77.9
     - -21.9 (13)
     - +53.6
     - +55.7
     - +80.0
   * - clock gate enables
     - -23.5 (2)
     - +191.9
     - +70.5
     - +108.7
     - -80.9 (2)
     - +227.1
     - +75.9
     - +98.3
   * - macro inputs (reorder, scoreboard, both buffers' read sides)
     - +215.4
     - +199.1
     - +119.2
     - +165.4
     - +194.8
     - +213.7
     - +76.3
     - +120.9
   * - chan_clk and host_clk write sides, their macro inputs
     - +102.0
     - +256.5
     - +221.0
     - +228.6
     - +95.2
     - +287.0
     - +284.6
     - +291.5
   * - crossings and resets (max delay, recovery)
     - +122.7
     - +162.4
     - +162.2
     - +193.4
     - +141.0
     - +214.5
     - +212.3
     - +254.3
   * - scan chain, synchronizer stages, top-level state
     - +31.6
     - +117.1
     - +106.4
     - +92.0
     - +46.0
     - +116.3
     - +123.4
     - +132.3
   * - all
     - -390.2 (2,437)
     - +20.9
     - +14.3
     - +16.3
     - -506.0 (3,746)
     - +23.6
     - +11.8
     - +6.1

No endpoint fails once the flow has repaired the placement, in either floorplan, at
any stage. The repair closes 2,437 (base) and 3,746 (lanes) failing endpoints, at
-390 and -506 ps, by sizing and threshold voltage. The reference run grade1500-709
goes from -499.1 ps (2,151 endpoints) to +26.7 ps at placement and +6.4 ps after the
trees, where its worst path is the host_valid input into the host write side
(host_clk), and core_clk's own worst is +19.9 ps. The unrepaired slack follows the
placement more than the period, so it measures where the repair had to work, not a
margin.

The classification of grade1500-base's placed report, and of copies of its first
lines with ``VIOLATED`` in a slack field, with a line cut short, with an endpoint of an
unknown unit and without the closing count of endpoints, gives::

   lane loop: zero check                   4    21.6       0      0   142.1    13  452.4    5.5    621.5
   scoreboard                           3106    20.9       0      0    81.9    12  498.9    2.9    604.6
   all                                 24485    20.9       0      0

   FAIL: bad_line.tsv:201: could not convert string to float: 'VIOLATED'
   FAIL: bad_short.tsv:2: 4 fields, not 10: u_a/D	u_b/QN	core_clk	1.0
   FAIL: no class for u_newunit.state[0]$_DFF_P_/D from u_newunit.state[1]$_DFF_P_/QN (core_clk)
   FAIL: 1 of 200 endpoints have no class
   FAIL: cut.tsv: cut short, no count of endpoints at its end

Each of the four copies ends with exit status 1.

Worst paths
-----------

The worst path of each core_clk class on grade1500-base's repaired placement, with
ideal clocks. The start is the clock-to-output of the launching register or macro
(or the input delay), the cells and wires are the stages to the endpoint, and the
remainder is the setup time and 20 ps of uncertainty (for output ports the output
delay and uncertainty). All delays carry the 5% derate (10% on macros). The last
column is the same class's worst path before repair.

.. list-table::
   :header-rows: 1

   * - class
     - start (ps)
     - cells
     - cell delay (ps)
     - wire (ps)
     - setup and uncertainty (ps)
     - slack (ps)
     - before repair: cells, cell + wire (ps)
   * - lane loop: syndrome to flips
     - 131.5
     - 7
     - 324.4
     - 29.8
     - 61.5
     - +119.8
     - 6, 395 + 41
   * - lane loop: flips into syndrome
     - 105.5
     - 6
     - 357.2
     - 13.8
     - 68.7
     - +121.8
     - 8, 694 + 71
   * - lane loop: zero check
     - 142.1
     - 13
     - 452.4
     - 5.5
     - 45.5
     - +21.6
     - 14, 862 + 75
   * - lane bank read
     - 239.8
     - 0
     - 0.0
     - 127.4
     - 64.1
     - +235.7
     - 0, 0 + 128
   * - lane flip and write data
     - 100.6
     - 4
     - 355.9
     - 29.5
     - 57.9
     - +123.1
     - 5, 467 + 80
   * - lane bank inputs (bank mux)
     - 105.2
     - 3
     - 263.2
     - 21.6
     - 70.0
     - +207.1
     - 2, 223 + 65
   * - reorder pair read
     - 239.8
     - 2
     - 139.1
     - 16.6
     - 59.0
     - +212.4
     - 2, 157 + 19
   * - return buffer read
     - 239.8
     - 1
     - 46.2
     - 110.6
     - 62.4
     - +208.0
     - 1, 45 + 113
   * - host buffer read into parser
     - 239.8
     - 3
     - 165.9
     - 79.9
     - 52.6
     - +128.8
     - 1, 49 + 209
   * - west ports (request_data out)
     - 121.2
     - 2
     - 100.2
     - 8.5
     - 320.0
     - +117.1
     - 9, 560 + 9
   * - east ports (program_data out)
     - 130.7
     - 2
     - 119.1
     - 11.1
     - 340.0
     - +66.2
     - 2, 121 + 32
   * - scoreboard
     - 81.9
     - 12
     - 498.9
     - 2.9
     - 62.4
     - +20.9
     - 12, 714 + 43
   * - reorder buffer
     - 91.5
     - 13
     - 487.3
     - 2.8
     - 62.4
     - +22.9
     - 9, 552 + 91
   * - lane control
     - 87.6
     - 10
     - 429.3
     - 39.8
     - 61.1
     - +49.2
     - 8, 712 + 89
   * - egress
     - 98.4
     - 12
     - 442.7
     - 19.0
     - 53.3
     - +53.6
     - 7, 512 + 66
   * - return dispatcher
     - 115.3
     - 10
     - 412.9
     - 1.2
     - 61.0
     - +76.5
     - 9, 549 + 86
   * - host parser
     - 107.9
     - 7
     - 375.5
     - 12.7
     - 85.7
     - +85.2
     - 9, 554 + 55

On grade1500-lanes the lane paths lose their wire: the bank read into the capture
register has 29.7 ps of wire against 127.4 ps, and the bank read gains 100 ps. The
flip loop and zero check keep their depth (7, 9 and 11 cells). The scoreboard's worst
path has 16 cells and 28.3 ps of wire, the reorder buffer's 14 cells and 58.9 ps, and
the read of the host buffer into the parser 172.8 ps of wire.

The deepest class is the zero check. Its flag is loaded from the next syndrome, so the
path runs from a syndrome flop through the turn and flip selection and a 512-input OR
into ``u_syndrome.zero`` (grade1500-base, placed)::

       16  142.1  142.1 v g_lane[0].u_lane.u_syndrome.syndrome[3][30]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        1   80.7  222.8 v _091686_/Y (OA332x1_ASAP7_75t_R)
        1   52.9  338.2 ^ _106794_/Y (XOR2x2_ASAP7_75t_R)
        1   44.9  463.7 v _114708_/Y (OR5x1_ASAP7_75t_SL)
        1   10.7  599.9 ^ _126073_/Y (NOR3x1_ASAP7_75t_SL)
             621.5   data required time
              21.6   slack (MET)

After routing it is the worst path of both floorplans: +16.3 ps on grade1500-base and
+6.1 ps on grade1500-lanes.

Clock trees and routing
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - grade1500-709
     - grade1500-base
     - grade1500-lanes
   * - core_clk at SS after the trees: insertion, mean, skew (ps)
     - 350.7, 306.9, 30.0
     - 347.6, 310.0, 16.0
     - 361.6, 318.9, 22.0
   * - the same, routed (ps)
     - not routed
     - 361.2, 315.9, 28.0
     - 379.6, 332.9, 28.5
   * - core_clk setup at SS, trees, then routed (ps)
     - +19.9, not routed
     - +14.3, +16.3
     - +11.8, +6.1
   * - hold at FF, routed, under the SDC (ps)
     - not routed
     - +3.4
     - +1.6
   * - hold at FF in the flow's report, with 40 ps at the macro clock pins (ps)
     - +8.8 (trees)
     - -8.1 (25 endpoints), host_clk -0.2 (1)
     - -6.8 (48 endpoints), host_clk -0.3 (1)
   * - hold buffers after the trees
     - 1,446
     - 1,178
     - 1,061
   * - global route of the trees' layout: overflow, wire
     - 0, 1,320,240 um
     - 0, 1,382,424 um
     - 0, 1,353,215 um
   * - its usage, and share of the die above detailed routing's capacity
     - 27.0%, 10.9%
     - 28.3%, 13.3%
     - 27.5%, 12.5%
   * - routed wire, router violations
     - not routed
     - 1,186,522 um, 0
     - 1,152,335 um, 0

Hold under the SDC was read from the routed database and the final parasitics with
the flow's corner set-up (flow/corners.tcl) and a minimum-delay report at FF, in
which the SDC's 8 ps apply at the macros as elsewhere. The nearest endpoints are
scan shift inputs of lane registers, a bank's capture register in grade1500-base
and a syndrome flop in grade1500-lanes.

The global route needed five extra passes on each 667 ps layout (six on the
reference) before its overflow reached 0. The lane floorplan carries 2 to 3% less
wire, but its core_clk tree is later. After routing its latest register is at
379.6 ps, against the 380 ps of insertion that the Fold engine plan (Timing budget)
allows, and the mean is 21 ps over the 312 ps that the root delay aims at. On the
routed zero check the launch (clock arrival and clock-to-output) comes 35.3 ps later
than on grade1500-base and the capture 24.2 ps later, which accounts for the 10.2 ps
between the two routed slacks. The cell and wire delays of that path add up to within
1 ps of each other on the two floorplans.

Cells and power
---------------

.. list-table::
   :header-rows: 1

   * - figure, placement
     - grade1500-709
     - grade1500-base
     - grade1500-lanes
   * - cells (taps and macros excluded), buffers
     - 75,281, 5,622
     - 74,902, 5,175
     - 75,765, 5,166
   * - Vt: RVT, LVT, SLVT
     - 76.9%, 18.4%, 4.7%
     - 66.5%, 26.9%, 6.6%
     - 65.9%, 27.4%, 6.7%
   * - cell leakage at SS, 100 C (mW)
     - 0.485
     - 0.612
     - 0.640
   * - half-perimeter wire (um)
     - 1,015,739
     - 1,067,001
     - 1,016,167

The grade is met by threshold voltage: from 709 to 667 ps the repair moves about
6,300 cells from RVT to LVT and 1,300 to SLVT, and cell leakage rises by 26% (base)
and 32% (lanes) at SS. The routed layouts hold 8.2% (base) and 8.6% (lanes) SLVT,
1,868 and 1,771 hold buffers, and 29,974 and 30,009 um2 of cells and macros.

What was not run
----------------

Sign-off was not run on either layout: no GDS, views, deck, equivalence, scan shift
or sign-off timing. The routed figures are the flow's, on its own extraction as
sign-off does it. Hold into the macros at the flow's 40 ps margin misses on both
routed layouts, which the hold repair on extracted wires did not close, and was not
looked into. Shift mode, the TT corner and power with real activity were not timed.
The 709 ps reference was not routed. The lane floorplan was tried with one fence
shape only, and its late core_clk tree was not traced to its cause.

Clock check of both routed layouts
----------------------------------

``scripts/clock_report.py --build build/grade1500/flow_base`` (and ``flow_lanes``) on
the flow's final extraction, with the registers' mean of core_clk now held at 312 ps
within 10 ps at SS in func mode (design review G2-3):

.. code-block:: text

   grade1500-base   func SS  core_clk  insertion 358.5  mean 314.5  skew 28.0
                    shift SS core_clk  insertion 364.3  mean 319.3
                    0 misses
   grade1500-lanes  func SS  core_clk  insertion 377.7  mean 331.8  skew 28.5
                    shift SS core_clk  insertion 386.9  mean 339.8
                    MISS: func SS: core_clk registers' mean 331.8 ps is not 312 +- 10
                    MISS: shift SS: core_clk insertion 386.9 ps is over 380

The lane floorplan's tree misses the insertion limit in shift mode as it stands, so
release 1.3's floorplan stays the fallback until that tree is traced (the plan, The
1.5 GHz grade).
