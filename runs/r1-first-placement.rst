r1: first placement at full size
================================

The whole RTL (four lanes, 19 macros) was synthesized at the slow corner and taken
through floorplan, scan flop swap, power grid and timing-driven placement with scan
stitching, with ``make place`` on commit 4996f6a, four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 66,770
   * - placed cells (taps and macros excluded)
     - 79,103, of which 5,243 buffers and 10,977 scan flops
   * - Vt mix of placed cells
     - RVT 73.0%, LVT 21.8%, SLVT 5.3%
   * - core
     - 151.20 x 302.40 um, 62.2% at the start, 66.1% placed
   * - core_clk, chan_clk, host_clk worst slack
     - +33.9, +327.4, +176.8 ps
   * - crossings (set_max_delay), recovery
     - +153.4, +288.6 ps

One lane places at about 10,400 cells, so three lanes would give about 68,700 placed
cells and five about 89,500. Four lanes (79,100) come nearest the planned 82,000, and
the floorplan is drawn for four, so NUM_LANES stays at 4.

The worst core_clk path runs from the scoreboard's oldest-entry pointer through the
failed-mask selection into ``status_failed`` (14 cells, +33.9 ps). The next ones are
the lane's syndrome zero test and the dispatcher's tag lookup in the scoreboard, each
with about 30 ps to spare.

.. code-block:: text

   Startpoint: u_scoreboard.oldest_entry[1]
   Endpoint:   u_scoreboard.status_failed[0]
   data arrival time   623.2
   data required time  657.1
   slack (MET)          33.9

The timing target of this stage (core_clk no worse than -35 ps, chan_clk and host_clk
met) is met with ideal clocks. Sign-off's early run on this placement passed lock,
placement (taps), constrained, exceptions and sdc. Hold, the clock trees and routing
were not part of this run.
