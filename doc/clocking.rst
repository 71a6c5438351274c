Clocking
========

Each functional clock enters on the south edge, passes its port buffer and its test
clock mux, and drives a tree of its own. In shift mode the three muxes select
scan_clk, which then reaches every register through the same three trees, so scan_clk
has no tree of its own. The macros' clock pins are not balanced with the registers.
They hang on chains of their own and are clocked early by a scheduled offset, to hold
the macro inputs at the fast corner.

Trees
-----

Each mux is moved to the core edge beside its clock pin before the tree is built. The
core_clk pin lies under lane 0's second bank, so its mux stands in the channel west of
that bank, and the chan_clk and host_clk muxes stand just east of the scoreboard
macro. The nets from the ports to the muxes get one buffer each and no tree.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - root
     - levels
     - notes
   * - core_clk
     - 10,293 registers, 20 clock gates
     - BUFx16f (SLVT) after the mux
     - up to 8
     - gated branches balanced with the rest
   * - chan_clk
     - 349 registers
     - BUFx16f (SLVT), behind 4 delay buffers
     - up to 4
     - delayed to a mean arrival near 250 ps at SS
   * - host_clk
     - 341 registers
     - BUFx16f (SLVT), behind 2 delay buffers
     - up to 5
     - delayed to a mean arrival near 250 ps at SS

The tree builder uses BUFx12f and BUFx16f in SLVT, is bounded at 30 ps of skew and
aims at 50 ps of slew at the register pins at SS. Its wires are estimated with the RC
of M5, and every tree net that drives no register or macro pin routes on M5 to M7. The
nets that reach the clock pins route on M2 to M7 with the signals. The three trees
hold 387 buffers.

The chan_clk and host_clk trees are delayed at their roots with BUFx4f (LVT)
buffers. Their two-clock macros lie 60 to 300 um from the mux, and without the delay
no chain could clock them early enough to meet their offset. The delay also brings
the foreign trees near core_clk, which shortens the hold fixes on the crossings in
shift mode, where all three trees run on scan_clk.

Macro clocks
------------

The tree builder puts macro clock pins on a tree of their own, clocked far from their
registers, so the pins are taken off the clock nets before the tree is built. Each
clock then gets a macro root, a BUFx16f beside its mux, and each macro clock pin gets
a chain of BUFx12f buffers from that root, spread evenly on the straight way to the
pin, the last one beside the pin. After the tree the chain's length and the size of
its last buffer are chosen so that the pin's arrival at SS lands on the registers'
mean arrival less its offset. The chains are built in LVT. Once routed and extracted,
each chain is trimmed to its schedule by swapping the threshold voltage of its buffers
one step (SLVT, LVT or RVT), which changes neither footprint nor wires. The chains hold
102 buffers for the 25 macro clock pins.

The tree builder ignores clock latency set on pins, and the macros need their early
clock in the layout, which is why the chains are built by script.

Offset table
------------

An offset is the time by which a macro clock pin is clocked before the mean arrival
at the registers of its own tree, at SS. The schedule is read by the flow and by the
clock check from ``flow/clock_offsets.txt``. At FF every offset shrinks with the
delays of the tree.

.. list-table::
   :header-rows: 1

   * - macro clock pins
     - offset (ps)
     - reason
   * - lane banks 0 to 3 of lanes 0 to 2, reorder banks, scoreboard macro, rclk of
       the read-return buffer
     - 80
     - The macros' 55 ps hold (with the 10% derate of their typical views) exceeds
       the clock-to-output of the registers that drive them at FF. 80 ps at SS keeps
       about 30 to 40 ps at FF over 30 ps of local skew.
   * - lane 3 banks
     - 65
     - As above. Lane 3 lies in the north-east corner, the farthest from the core_clk
       root, and even an SLVT chain reaches it only about 65 ps before the mean.
   * - rclk of the host buffer
     - 60
     - As above. The host buffer lies in the north-west corner, the farthest in the
       west band from the core_clk root.
   * - wclk of the read-return and host buffers
     - 55
     - The same hold on the write side, at the longer periods of chan_clk and
       host_clk.

A macro pin on the routed tree must land within 15 ps of its schedule at SS.

Measurements
------------

The figures below are from run r8, measured by ``make check-clocks`` on the
extracted parasitics, at SS and FF in both modes. Insertion is the latest arrival at a
register, OCV derates included. Skew is the spread of the registers' arrivals, each
taken midway between early and late, and leaves the macros out.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - tree
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - macro offsets (ps)
   * - func, SS
     - core_clk
     - 355.5
     - 315.0
     - 21.9
     - 57.5 to 82.5
   * - func, SS
     - chan_clk
     - 272.6
     - 250.3
     - 2.2
     - 55.2 to 56.4
   * - func, SS
     - host_clk
     - 277.6
     - 254.9
     - 4.9
     - 51.1 to 54.0
   * - func, FF
     - core_clk
     - 237.9
     - 209.0
     - 20.0
     - 33.6 to 66.9
   * - func, FF
     - chan_clk
     - 172.3
     - 158.2
     - 3.0
     - 32.3 to 42.6
   * - func, FF
     - host_clk
     - 181.6
     - 167.3
     - 4.7
     - 27.6 to 32.2
   * - shift, SS
     - core_clk
     - 357.0
     - 316.6
     - 20.2
     - 55.6 to 80.6

In shift mode the registers behind clock gates get no edge in the timer, because the
gates' test enable holds them open (4,612 registers), and are left out of that mode's
figures. The worst miss against the schedule at SS is 15.4 ps, on the clock pin of
lane 2's first bank (scheduled 80 ps, measured 64.6 ps), which is 0.4 ps outside the
tolerance and stays open. The chains are trimmed before the hold repair, so that the
repair sees the final clocks, and the repair's moves change that chain's wires
afterwards.

Sign-off's extraction puts the chains' long wires later at FF than the router's own
extraction, by 17 ps on that bank's write pins. The hold repair after routing
therefore holds the macros' clock pins to 28 ps of hold uncertainty, against the
SDC's 8 ps.

The SDC sets no ``set_max_transition -clock_path``, so clock-pin slew is judged by
sign-off alone (60 ps at TT on ASAP7).
