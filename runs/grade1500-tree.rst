1.5 GHz grade: the lane floorplan's clock tree
==============================================

On the lane floorplan (run grade1500-lanes, RTL of d1fa164, flow of a35b5f2) the
core_clk tree missed two targets on the flow's final extraction: the registers' mean
was 331.8 ps at SS in func mode against 312 ps within 10 ps, and insertion in shift
mode was 386.9 ps against the specification's 380 ps. On release 1.3's floorplan
(run grade1500-base) the same flow gave 314.5 ps and 364.3 ps. This record traces
the difference and gives the attempts that followed. Figures are at SS with OCV, from
the flow's clock reports and from the clock check (``make check-clocks``), which
reads the same extraction as sign-off.

Cause
-----

Every register's arrival was dumped at the clock tree stage (placement estimate) and
after routing (extraction), together with the arrival at the input of every clock
buffer, on both layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - grade1500-base
     - grade1500-lanes
   * - root delay at the tree stage (BUFx4f, LVT)
     - 1 buffer, mean 306.9 ps
     - 2 buffers, mean 316.3 ps
   * - registers' mean, tree stage
     - 310.0
     - 318.9
   * - registers' mean, routed
     - 315.9
     - 332.9
   * - routed minus estimate: port buffer, mux and root delay
     - -4.3
     - -2.5
   * - routed minus estimate: inputs of the tree's buffers (mean)
     - +5.5
     - +13.5
   * - routed minus estimate: the nets at the registers (mean)
     - +0.5
     - +0.6

Two causes add up, and neither is in one unit: every unit's registers came 10 to 27
ps later on the lane floorplan.

- The root delay was built one BUFx4f (about 21 ps) at a time until the mean passed
  its goal less 8 ps. On the lane floorplan the second buffer took the mean from
  about 296 to 316.3 ps, 4 ps over the goal of 312 ps before any wire was routed.
- Routing added 14 ps to the mean against 6 ps on release 1.3's floorplan, all of it
  in the tree's upper levels. The builder roots the tree at the registers' centroid
  (y = 126 um), 154 um north of the south pin, and the lane floorplan puts 52% of the
  core_clk registers in the far south and north channels. The second-level nets that
  reach the lanes' syndrome clock gates are 288 and 314 um of wire with fanout 7 over
  100 x 110 um, and lanes 0 and 1 (y = 42 um) are reached by going north to the root
  and back south. Those nets came out of routing 7 to 11 ps slower than estimated,
  against 2 ps for the shorter nets of the same level on release 1.3's floorplan.

In shift mode scan_clk reaches core_clk's test clock mux from its pin in the south
west, about 12 ps more than core_clk's own pin beside the mux, so shift insertion
follows func insertion by about 12 ps.

Attempts
--------

Each attempt reran the clock tree and routing on one placement, with the flow's
report of the routed tree on its final extraction unless the clock check is named.

1. Buffers at most 70 um apart in the tree (``-distance_between_buffers 70``), to
   split the long nets. The tree grew from 9 to 13 levels and its own mean, before
   any root delay, rose from about 296 to 345.8 ps at the tree stage. Rejected before
   routing.
2. The root delay timed (grade1500-lanes' placement, run tree1). Every count of
   buffers up to the goal and four last cells (BUFx4f in SLVT, LVT and RVT, BUFx2 in
   RVT) are timed, and the closest kept. The tree stage aims 10 ps short of the goal
   for routing, and once routed the delay is trimmed to the goal by swapping its
   buffers' threshold voltage, which keeps the wires. Goal 307 ps, skew limit 30 ps:
   one SLVT buffer, mean 297.4 ps at the tree stage, 300.8 ps at global route, 309.0
   ps routed and trimmed within 2 ps. Clock check: func mean 307.7 ps, insertion 354.4
   ps, skew 31.7 ps; shift insertion 366.3 ps; offsets routed within 12.9 ps of
   schedule; no miss.
3. Skew limit 20 ps, new RTL (zero check in two cycles, commit 1c25805), spare cells,
   hold margin 15 ps (run t1, commit 6043931): the tree needed no root delay, and
   without a delay buffer the trim had nothing to swap. Goal 305 ps: mean 303.3 ps
   routed, insertion 347.3 ps, skew 29.0 ps; shift insertion 358.0 ps.
4. The tree's root buffer joins the trim (run tree2, run t1's placement). Goal 307
   ps: one swap, mean 308.2 ps, insertion 352.8 ps, skew 29.0 ps; shift insertion
   363.5 ps.

5. The earliest leaves join the trim (run tree4, run t1's placement). The root's
   trim no longer passes its goal, and the leaf buffers whose registers arrive
   earliest each take one step of slower threshold voltage until the mean reaches
   the goal, as long as none of their registers comes within 1 ps of the latest
   arrival. Goal 307 ps: the root kept its cell (303.3 ps), 253 leaf buffers were
   swapped, and the mean came to 306.4 ps with insertion unchanged at 347.3 ps and
   skew down from 29.0 to 25.5 ps; shift insertion 358.0 ps. Worst setup on the
   flow's extraction fell from +38.9 to +22.1 ps, since registers on the slowed
   leaves launch later too.
6. With the chains started above their root (run tree7), the tree's own mean
   came out of routing at 302.2 ps, and the root's trim took it to the goal of 307
   ps by one step, which raised insertion to 354.2 ps as well. The root of core_clk
   now trims only toward an earlier mean, and a mean short of its goal is left to
   the earliest leaves.

The latest late arrival stands 44 to 47 ps after the mean in every attempt, so the
mean's goal decides insertion unless the mean is raised at the earliest leaves:
350 ps needs a mean of about 305 ps from the root, and the clock check holds the
mean at or over 302 ps. Note that the clock check reads the mean about 1.3 ps and
insertion about 2.5 ps lower than the flow's own report, because it counts the
sinks that the timer gives a register's clock pin and the flow counts the
registers of each clock.

Static drop
-----------

The first whole sign-off of the grade (run t2, commit 6043931 with the spare cells'
nets renamed, tree of attempt 4) passed every check but the static drop, which read
3.01% on VDD and 3.23% on VSS against 3%, both at the south edge beside core_clk's
test clock mux (75.7, 2.4 um), at the first buffers of the macro clock chains
``macro_clock_11_1`` and ``macro_clock_19_1``. Every chain's first buffer stood on the
macro root, so 19 BUFx12f cells toggling every cycle sat in the bottom rows beside
the mux, the port buffers, the macro roots and the tree's root. The drop map of that
run shows how local it was: 21 to 23 mV in the bottom row at x = 74 to 76 um, 9.7 mV
5 to 10 um above it, and at most 8.3 mV (1.2%) anywhere else.

Three changes were tried on run t1's placement:

- Each chain's first buffer one step along its path instead of on the root. The
  root then drove 19 longer wires, the chains came out of the tree stage 17 to 48
  ps late against their schedule, which the routed trim cannot take back. Rejected.
- The macro root itself 10.8 um above the mux. Its wire loaded the mux, and every
  register of the tree arrived 5 ps later at the tree stage and 10 ps later routed
  (mean 313.2 ps, insertion 357.5 ps). Rejected.
- The chains alone starting 10.8 um above the root, which stays at the mux (run
  tree7). The chains came out of the tree stage 13 ps early to 15 ps late, and the
  routed trim brought every macro clock pin within 7.1 ps of schedule. This is the
  flow's setting (``MACRO_CHAIN_RISE``).
