Integration
===========

The fold engine is integrated as one hard block, ``fold_engine``, with an outline of
155.52 x 306.72 um (47,701 um2) whose long edges face east and west. Read returns and
host packets enter on the west edge, read requests leave west, program data leaves
east, and the clocks, resets and scan access sit on the south edge. The block holds
its 19 SRAM macros, its clock trees and its supply grid up to M9, and the top reaches
it only through its signal pins and its M8 and M9 supply straps. The outline is a fixed
figure of the plan, so a later netlist will not resize it. The streams, packets and the
behaviour at the ports are in the interface manual.

Figures measured on the layout come from run r14, the layout of release 1.2, which
was built by ``make signoff`` from the files of commit 5c47cbd with the RTL frozen at
01b38d5. Its pins, supply pins and scan chains are those of run r13 (release 1.1): the
pin order, the LEF's supply pins and the scan check's chain table of both runs were
compared and are the same. Release 2.0 (run r16) keeps every pin of run r15 at the
same layer, place and size (``make check-pins``), and its own figures are in Release
2.0 below and in the release notes. Each table of figures names its run.

Release 1.3
-----------

Release 1.3 adds the fold spacing (interface manual, Fold spacing) to release 1.2 by a
functional ECO on release 1.2's routed database. For the top level nothing changes at
the block's edge: the outline, the pins and their order, the supply pins, the LEF
abstract and the port budgets are those of release 1.2, and sign-off's frozen check
holds the pins, pin order, outline, placement and clock tree to release 1.2's
database. The ECO adds 269 cells, 21 of them registers, in the channel between the
reorder pairs and the south lanes, removes 56, and moves none (run r15). Run r15's
figures that the tables below give for run r14 are the same or within a few tenths of
a picosecond: insertion 354.8 and 361.0 ps, skew 33.4 ps, every macro clock pin within
4.2 ps of schedule, IR drop 1.82% and 1.30%, power 80.7 mW (estimates).

What the top level takes anew:

- the netlist, GDS and parasitics of the ECO's layout, and the Liberty views of SS, TT
  and FF written from it, whose arcs move by the new logic's few picoseconds at the
  egress;
- the configuration field in bits 27:20, which release 1.2 ignored. A controller
  that filled those bits must clear them, or it gets that spacing. With a spacing
  set, at most 32 wordlines may be outstanding whenever host writes or a later
  configuration packet must not wait behind fold jobs (interface manual, Integration
  rules);
- the east stream's fold rate, which the spacing bounds: the east receiver sees
  fold units at least ``16 S`` core cycles apart, and ``return_ready`` stays low while
  they are held, as when credits are withheld.

The new registers are core_clk scan flops. Each joined a core_clk chain ahead of a
flop beside it, so chains 3 to 13 are one or two flops longer (735 flops at most,
against 733), and the scan check's chain table is that of the ECO's layout. The
clock tree gained 21 sinks on leaves that clock neither a gate nor a port register.


Release 2.2, the transfer window
--------------------------------

Release 2.2 replaces release 2.1 in place. It is a new layout by the flow of the RTL
with release 2.1's lane choice and a transfer window of 72 (interface manual, Read
requests), on the same floorplan, so the outline, every pin with its layer, place and
size, the supply pins, the clocks and every port budget are release 2.0's, and ``make
check-pins`` holds the abstract to release 1.3's (run r18). What the top level takes
anew:

- every view of run r18: the netlist, GDS, parasitics and timing models at SS, TT and
  FF, the offset table and the constraint files, which give core_clk at 667 ps with
  no variable to set;
- up to 72 transfer requests ahead of the oldest codeword not yet streamed, where
  release 2.1 sent 64. A read path that holds fewer may keep ``request_ready`` low,
  and with fewer than 72 the engine takes returns from 16 busy channels below the
  port's rate;
- the range of core_clk periods that the ratio runs cover: the twelve runs pass at
  0.625, 0.640, 0.650, 0.667, 0.690, 0.709 and 0.760 ns in four sets of chan_clk and
  host_clk phases at seeds 1 and 2, except the core reset run at 0.640 ns in one phase
  set at seed 2, which fails on the testbench's own count check (tests/ratio/README.rst,
  Open). From 16 busy channels the engine accepts at least one codeword per 129
  chan_clk cycles at 667 and 709 ps and one per 130 at other periods from 620 to
  760 ps (interface manual, Read requests). The block is signed off at 667 ps alone;
- 585 spare cells in 45 groups, none used, every cell within 24.1 um of a group.

Release 2.1, the lane choice
----------------------------

Release 2.1 replaces release 2.0 in place. It is release 2.0's routed database with
the dispatcher's lane choice changed in the metal layers alone (the plan, Metal-only
ECO of release 2.1), so the outline, every pin with its layer, place and size, the
supply pins, the clocks and every port budget are release 2.0's, and ``make
check-pins`` holds the abstract to release 1.3's as before. What the top level takes
anew:

- the netlist, GDS, parasitics and timing models at SS, TT and FF of run r17, each
  model written in a session of its own corner. The change reaches no port and no
  port's path: 23 spare cells join the dispatcher's logic, and four of them are flops
  on three of core_clk's leaves, whose rerouting moves the macros' clock arrivals by
  at most 0.4 ps at SS and 0.3 ps at FF against run r16 (the offset tables of both
  runs). The models keep release 2.0's 776 pins;
- the range of core_clk periods that the ratio runs cover: on release 2.1's RTL the
  twelve runs pass at core_clk 0.625, 0.640, 0.650, 0.667, 0.690, 0.709 and 0.760 ns
  with four sets of chan_clk and host_clk phases at seed 1, except the returns run at
  0.650 ns with both phases at 0, which fails on the bench's own check of a short
  return's padding across a chan_clk reset; at seed 2 the returns run at 0.625 ns and
  the core reset run at 0.640 ns fail on the bench's checks the same way, and release
  2.0 fails the first of these checks at seed 2 too (tests/ratio/README.rst, Open).
  The block is signed off at 667 ps alone;
- the spare cells that remain: 562 in 45 groups, 37 of them untouched, every cell
  within 24.4 um of a group with free cells.

The lane choice reaches the ports only through the order in which lanes finish, which
the reorder buffer hides, and through the sustained rate, which the bench measures as
in release 2.0 (196, 240, 229 and a fold spacing of 256 core cycles at 667 ps).

Release 2.0, the 1.5 GHz grade
------------------------------

Release 2.0 runs core_clk at 667 ps and replaces release 1.3 in place: the outline,
every pin with its layer, place and size, the supply pins, chan_clk, host_clk and
every port budget in ns are those of release 1.3, and ``make check-pins`` holds the
abstract to release 1.3's (run r15) and fails on one pin moved by 0.216 um. The
ports keep their timing against the clock pins because the registers' mean arrival
of core_clk stays where release 1.3 has it, at 312 ps at SS within 10 ps. What the
top level takes anew:

- the netlist, GDS, parasitics and the timing models at SS, TT and FF of the grade's
  layout (Hand-off views), each model written in a session of its own corner;
- the figures in time that follow the clock, since every count at the ports is in
  core cycles. The fold spacing ``S`` holds fold units ``16 S x 0.667`` ns apart
  (10.7 ns a step, at most 2.72 us against 2.89 us), so a controller that sets a
  spacing in time scales the field by the clock, and a time above 2.72 us has no
  setting on the grade. The return port's rate of one codeword per 129 chan_clk
  cycles at 1250 ps is 241.8 core cycles (227.4 at 709 ps), and the wait of host
  writes behind fold jobs at spacing 255 is up to about 43.5 us (46 us at 709 ps);
- the range of core_clk periods that the ratio runs cover: the twelve runs pass at
  core_clk 0.625, 0.640, 0.650, 0.667, 0.690, 0.709 and 0.760 ns, each with four
  sets of chan_clk and host_clk phases (``make ratio``). The block is signed off at
  667 ps alone;
- a codeword's done one core cycle later than in release 1.3, since the lanes read
  their zero check in two cycles. The sustained rate, bounded by the return port,
  does not change;
- the spare cells (the plan, Spare cells): 45 groups of 13 cells spread over the
  core, named ``spare_<group>_<kind>``, with inputs tied low and outputs open. They
  are in the netlist and the GDS, on no scan chain and no clock tree. Equivalence
  and sign-off's checks pass with them, and a metal-only ECO wires them in without
  touching the base layers.

The known issue of release 1.3 (design review G2-16) is fixed: the tag generation
takes the asynchronously asserted core reset through a synchronizer. A system on
release 1.3 asserts chan_rst_n with every core_rst_n, more than two core_clk periods
later; on release 2.0 that is not needed.

Placement
---------

The block is placed in R0, with its west edge toward the flash channel subsystem and
the host write buffer, its east edge toward the east receiver, and its south edge
toward the clock and reset sources and the test access. Only R0 was signed off, and
every other orientation moves some interface to an edge that faces away from the
units it serves.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - size
   * - outline (die)
     - 155.52 x 306.72 um, 47,701 um2
   * - core
     - 151.20 x 302.40 um, 2.16 um inside the outline on every side
   * - outline in sites and rows
     - 2,880 sites of 0.054 um by 1,136 rows of 0.27 um

The pins lie on the kit's tracks counted from the block's origin (M4 and M5 at a
pitch of 0.048 um, M6 at 0.064 um). The origin is therefore placed on a multiple of
0.048 um in x and of 0.192 um in y, so that the pins stay on the top's tracks.

.. list-table:: Pins by edge, runs r13, r14 and r16
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span (um)
   * - west
     - M6
     - ``request_valid``, ``request_ready``, ``request_data[15:0]``
     - y 2.704 to 23.248
   * - west
     - M4
     - ``request_data[63:16]``
     - y 26.124 to 61.020
   * - west
     - M6
     - ``return_valid``, ``return_last``, ``return_ready``, ``return_tag[15:0]``,
       ``return_data[255:0]``
     - y 63.568 to 197.520
   * - west
     - M6
     - ``host_valid``, ``host_last``, ``host_ready``, ``host_data[127:0]``
     - y 237.584 to 304.336
   * - east
     - M4
     - ``program_valid``, ``program_last``, ``program_kind[1:0]``, ``program_credit``,
       ``program_data[255:0]``
     - y 96.588 to 210.156
   * - south
     - M5
     - ``chan_clk``, ``chan_rst_n``, ``host_clk``, ``host_rst_n``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``
     - x 3.564 to 66.348
   * - south
     - M5
     - ``core_clk``
     - x 77.772
   * - south
     - M5
     - ``core_rst_n``, ``scan_out[0]`` to ``scan_out[15]``
     - x 89.724 to 151.404

The west and east edges list their pins from south to north and the south edge from
west to east, with every bus in increasing bit order. The north edge has no pins. The
exact position of each pin is in the pin order files among the hand-off views.

The top routes no signal over the block. M1 to M7 are taken by the block's cells,
signal routing and grid across the whole outline, and the LEF abstract blocks them.
M8 and M9 hold nothing but the block's supply straps, which are its supply pins. The
top may bring its own VDD and VSS over the block on these two layers, onto the
straps of the same net, and its signals go around the block.

Supply
------

Inside the block, rails on M1 and M2 and straps on M5, M6 and M7 lead up to a mesh on
M8 and M9. Every pitch of 21.6 um on either layer holds a VSS strap and a VDD strap,
each 1.6 um wide, 1.6 um apart. All the straps of both layers are pins of VDD and VSS
in the LEF abstract.

.. list-table:: Supply pins, runs r13 and r14
   :header-rows: 1

   * - layer
     - direction
     - straps of each net
     - length (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M8
     - horizontal
     - 14
     - x 2.16 to 153.36
     - y = 7.56 + 21.6 k, k = 0 to 13
     - y = 10.76 + 21.6 k, k = 0 to 13
   * - M9
     - vertical
     - 7
     - y 2.151 to 304.569
     - x = 7.56 + 21.6 k, k = 0 to 6
     - x = 10.76 + 21.6 k, k = 0 to 6

The top connects its mesh to every M9 strap of both nets, for instance by running its
own M9 straps over them at the same positions and width, and it may land on the M8
straps as well. The drop below was analysed with ideal supplies on all seven M9
straps of each net, so a top that feeds fewer of them will see more drop inside the
block.

The block's share of the static drop budget is 3% of the supply on each rail. In a
hierarchy the drops of the levels add, so the drop of the top's grid up to the
block's straps and the block's own drop must together fit in the chip's budget.

.. list-table:: Static drop, run r14 (estimate)
   :header-rows: 1

   * - rail
     - drop
     - of the 0.70 V supply
     - limit
     - worst point
   * - VDD
     - 12.7 mV
     - 1.82%
     - 3%
     - a macro clock chain buffer beside the core_clk root, at (65.88, 2.97) um
   * - VSS
     - 9.1 mV
     - 1.30%
     - 3%
     - another such buffer, at (65.88, 2.70) um

The drop is static, on the power of the workload run at TT, 80.6 mW or about 115 mA
on each rail (run r14). Of that power 57.2 mW is in the macros, 24.8 mW of it the
specification's analysis budgets, and the macros' power views are typical only (see
Macro views), so the power and the drop are estimates. Release 1.1 (run r13) drew
146.9 mW, with its worst drop of 2.61% at the host buffer in the north-west corner.
Since release 1.2 every macro clock pin is gated by its accesses, so a macro draws
clock power only in the cycles in which it is read or written, and the host buffer,
idle in most cycles of the workload, no longer sets the worst point. A top whose
traffic keeps the macros busier than this workload draws more, and a macro accessed
in every cycle draws what it drew in release 1.1.

.. list-table:: Power on the workload at TT, runs r13 and r14 (estimate)
   :header-rows: 1

   * - part
     - r13 (mW)
     - r14 (mW)
   * - macros, the specification's analysis budgets
     - 24.8
     - 24.8
   * - macros, Liberty
     - 90.4
     - 32.4
   * - registers
     - 14.8
     - 9.5
   * - clock tree
     - 8.6
     - 6.0
   * - other logic
     - 8.3
     - 7.9
   * - total
     - 146.9
     - 80.6

Clocks
------

The three functional clocks are mutually asynchronous and cross only inside the
block, so the top relates none of them to another. Each enters on the south edge,
passes a port buffer and its test clock mux, and drives a tree of its own.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - source
     - uncertainty, setup and hold (ps)
   * - core_clk
     - 667 ps
     - controller PLL
     - 20 and 8
   * - chan_clk
     - 1250 ps
     - flash channel subsystem
     - 35 and 8
   * - host_clk
     - 1000 ps
     - host write buffer
     - 30 and 8
   * - scan_clk
     - 10 ns
     - tester, shift mode only
     - 35 and 8

Budgets count from the mean clock arrival at the registers, that is, from the edge of
the port's clock as the block's registers see it on average. The top balances each
clock so that its own registers on port paths are clocked at the same time as the
block's registers, which means taking the block's clock pin as a sink that has the
mean arrival below ahead of it. A difference between the top's
registers and that mean comes out of the top's side of the budget. The block's own
port registers lie close to the mean, as the last column shows.

.. list-table:: Mean clock arrival at the registers (ps), run r14
   :header-rows: 1

   * - clock, mode
     - SS
     - TT
     - FF
     - farthest port register from the mean, at SS, TT and FF
   * - core_clk, func
     - 307.6
     - 240.2
     - 204.6
     - 11.5, 8.8, 7.5
   * - chan_clk, func
     - 312.4
     - 237.2
     - 195.5
     - 2.6, 2.5, 2.7
   * - host_clk, func
     - 317.1
     - 245.1
     - 205.7
     - 1.8, 1.8, 2.0
   * - scan_clk, shift
     - 312.9
     - 244.5
     - 208.3
     - 16.4, 14.1, 15.4

These are sign-off's figures, on its own extraction, against which the budgets were
signed off. The clocking manual (Measurements) gives the insertion, skew and macro
offsets of each tree from the project's clock check, which since release 1.2 reads
the same extraction. The Liberty models carry the insertion of each clock as a clock
tree path, which a tree builder at the top can read.

Each tree is delayed at its root, so that the macros' early clocks have room ahead of
the registers. The flow aims the mean at SS at 312 ps for all three clocks, which
makes these latencies larger than the trees alone would need (clocking manual,
Trees).

In shift mode the three trees all run on scan_clk, and the mean is dominated by the
core_clk registers. In run r14 the chan_clk and host_clk trees lie within 6 ps of
core_clk's mean at SS, and the farthest port register 16.4 ps from the mean, which
the 2 ns shift budgets absorb.

Macro clock offsets
~~~~~~~~~~~~~~~~~~~

The macros' clock pins are not balanced with the registers. Each one hangs on a
buffer chain of its own and is clocked early by a scheduled offset, to hold the macro
inputs at the fast corner.

.. list-table:: Scheduled offsets at SS
   :header-rows: 1

   * - macro clock pins
     - offset (ps)
   * - banks of lanes 0 and 1, scoreboard macro
     - 80
   * - rclk of the read-return buffer
     - 60
   * - reorder banks
     - 55
   * - wclk of the read-return and host buffers
     - 55
   * - rclk of the host buffer
     - 25
   * - banks of lanes 2 and 3
     - 10

An offset is counted from the mean arrival at the registers of the pin's own tree.
The offsets are internal to the block. They are already in its timing, its Liberty
models and its port budgets, and the top has nothing to do for them beyond the
latency above. A flat timing run at the top reads the block's clock network as
routed, with its SPEF, and sets no latency of its own on the block's inner pins. The
offset table among the hand-off views gives the routed arrival of each of the 25
pins. In run r14 every pin lands within 4.0 ps of its schedule at SS.

Every macro clock pin is driven by a clock gate inside its memory wrapper, which
passes the clock only in cycles in which the macro reads or writes, with its test
enable on ``scan_en``. The top sees nothing of it at the ports: the gates, their
enables and their clock-gating checks lie inside the block and were signed off with
it. In shift mode ``scan_en`` opens every gate. The offsets hold at the macro pins
behind the gates, and the macros farthest from the clock pins take smaller offsets
since release 1.2 (clocking manual, Offset table).

Port timing
-----------

Each input and output delay below counts from the clock edge at the mean arrival
above. The block was signed off with every input driven by ``BUFx2_ASAP7_75t_R``,
clocks and resets included, and with 5 fF on every output. The top buffers an output
close to its pin where the load is larger.

.. list-table:: Port budgets, func mode
   :header-rows: 1

   * - ports
     - direction
     - clock
     - delay, max and min (ps)
   * - ``return_valid``, ``return_data``, ``return_tag``, ``return_last``
     - in
     - chan_clk
     - 500 and 0
   * - ``return_ready``
     - out
     - chan_clk
     - 500 and 0
   * - ``host_valid``, ``host_data``, ``host_last``
     - in
     - host_clk
     - 450 and 0
   * - ``host_ready``
     - out
     - host_clk
     - 450 and 0
   * - ``request_ready``
     - in
     - core_clk
     - 300 and 0
   * - ``request_valid``, ``request_data``
     - out
     - core_clk
     - 300 and 0
   * - ``program_credit``
     - in
     - core_clk
     - 280 and 0
   * - ``program_valid``, ``program_data``, ``program_kind``, ``program_last``
     - out
     - core_clk
     - 320 and 0

The resets are asynchronous and have no budget against a clock. Inside the block
each is bounded by a maximum delay of one period of its own clock, without a hold
check, and its release passes the domain's reset synchronizer. The top therefore
needs only clean reset nets and the minimum length given under Resets. The budgets of
the shift mode are under Test.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released
inside the block through the domain's reset synchronizer, two edges after the pin
rises. Every reset must be held low for at least 20 ns with all three functional
clocks running, because the buffers' reset handshakes pass between the domains. With
``test_mode`` high every domain runs on scan_clk, and each reset must then be held low
for at least 16 scan_clk cycles. A reset may be asserted at any time, independently of
the others.

The top must assert the three resets together at power-on. The tag generation has no
reset of its own and clears only when core_clk sees all three resets at once, so this
first common reset is what starts it at 0. After that each assertion of
``core_rst_n`` or ``chan_rst_n`` advances it by one, except that a pair falling less
than two core_clk periods apart may advance it by one or by two (interface manual,
Codewords and tags). The read path must not deliver a return that was requested
before the three resets were last asserted together, and must deliver or drop each
return within 126 generation advances of its request.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - clock
     - effect
   * - ``core_rst_n``
     - core_clk
     - Clears the core, with its wordline entries and their jobs, the lanes, the
       reorder buffer, the egress, the counts and the configuration (to its values
       after reset). Empties both buffers on both sides, advances the generation, sets
       the credit counter to 16 and cuts the east unit in flight without
       ``program_last``. The host write side then discards the rest of a packet it
       was receiving and the read-return write side the rest of a return, and neither
       discard advances a count.
   * - ``chan_rst_n``
     - chan_clk
     - Empties the read-return buffer and drops a partly loaded codeword. Codewords
       that were requested or partly loaded return to idle, and their pages are sensed
       and requested again. Advances the generation. Decoded codewords and the rest of
       the core stay.
   * - ``host_rst_n``
     - host_clk
     - Drops a partly received packet and every whole packet not yet parsed. A host
       write already parsed finishes east from its latched length, started or not.
       Configuration, fold jobs and status already parsed stay, a fold job that waits
       for an entry included. A controller learns which packets stayed only from their
       effects: a configuration reply, a host unit east, a wordline-complete reply.

The interface manual (Resets) gives the behaviour in full.

``return_ready`` and ``host_ready`` fall directly from the port's own reset, without a
clock edge, and stay low while the buffer's write side is held in reset for any
reason. After ``core_rst_n`` falls, each write side may still take up to five beats
before its ready drops, and those beats are lost with the buffer. Ready rises again
about 15 ns after the later of the two sides' releases.

The credit counter restarts at 16 after ``core_rst_n`` and ignores ``program_credit``
while core_clk is in reset. The east receiver must therefore reset with
``core_rst_n``. From the release on it counts all 16 beats of credit as granted, it
returns no credit after the release for a beat received before the reset, and it
discards the unit that the reset cut, which has no ``program_last``.

Test
----

Every register is a scan flop on one of 16 chains, except the six stages of the three
reset synchronizers. Each chain stays within one clock domain, and chain n runs from
``scan_in[n]`` to ``scan_out[n]``. On the south edge ``scan_in[0]`` to ``scan_in[15]``
lie in that order from west to east, and so do ``scan_out[0]`` to ``scan_out[15]``.

.. list-table:: Scan chains, runs r13 and r14
   :header-rows: 1

   * - chains
     - clock
     - scan flops
     - at ``scan_out``
   * - 0, 4 and 9
     - core_clk
     - 732 each
     - true
   * - 1 to 3, 5 to 8 and 10 to 13
     - core_clk
     - 733 each
     - inverted
   * - 14
     - host_clk
     - 339
     - inverted
   * - 15
     - chan_clk
     - 347
     - inverted

The chains hold 10,945 scan flops, and a full load takes 733 shifts. A scan flop
passes the inverse of its input on to the next, so a chain with an odd number of
inverting stages on its path, flops included, presents the complement of each bit
shifted in.

In functional operation the top must hold ``test_mode``, ``scan_en``, ``scan_clk`` and
``scan_in`` low. The interface manual requires this of ``test_mode`` and ``scan_en``,
and the func constraints take all four as constant 0. ``scan_out`` is low while
``scan_en`` is low.

To shift, ``test_mode`` and ``scan_en`` are driven high and the tester clocks
``scan_clk`` at 10 ns. The three test clock muxes then select scan_clk for every
register. While ``test_mode`` is high the top must hold ``core_clk``, ``chan_clk`` and
``host_clk`` low, as the shift mode was timed. It must change ``test_mode`` only while
all four clock inputs are low, because the muxes are plain multiplexers and would
otherwise clip a clock pulse.

.. list-table:: Port budgets, shift mode
   :header-rows: 1

   * - ports
     - budget (ps)
   * - every input except the clocks
     - input delay 2,000 max and 0 min, against scan_clk
   * - every output
     - output delay 2,000 max and 0 min, against scan_clk
   * - ``core_rst_n``, ``chan_rst_n``, ``host_rst_n``
     - maximum delay 10,000, no hold check

Drivers and loads are those of the func mode. Shift is the only test mode that was
timed. The bench's test-mode run operates the block on scan_clk with ``scan_en`` low,
but no mode of the constraints times a capture with ``test_mode`` high and
``scan_en`` low.

Macro views
-----------

.. list-table:: Macros
   :header-rows: 1

   * - macro
     - count
     - use
   * - fakeram_256x128
     - 12
     - lane banks (8) and reorder banks (4)
   * - fakeram7_128x64
     - 1
     - scoreboard
   * - fakeregfile_128x64
     - 6
     - two-clock buffers, four for read returns and two for host packets

The macros have typical timing and power views only, and the kit has no layout for
them. Their cells take a derate of 10%, twice that of the standard cells. Every
figure that rests on them is an estimate: the slack of each path into or out of a
macro, the macro clock offsets, whose schedule follows from the macros' hold, the
power and the static drop. Every macro pin is registered on both sides, so no port
path passes through a macro and the port budgets do not rest on these views. The
GDS holds the macros as empty cells, which the block's layout checks took as black
boxes with their LEF pins, and the top has to do the same until real views replace
them.

Hand-off views
--------------

``make views`` builds the views of the routed layout into build/views. None of them
is committed, and the manifest ties them to the commit and the run they come from.

.. list-table:: Views
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the block merged with the kit's cells, the macros as empty cells
   * - netlist
     - the routed netlist without physical cells, the one that equivalence proves
       equal to the RTL
   * - LEF
     - abstract with the outline, the signal pins, the obstructions and the VDD and
       VSS pins on M8 and M9
   * - Liberty
     - timing models of the func mode at SS and FF, and at TT where built
   * - SPEF
     - one extraction, which serves every corner because the kit has one set of RC
       rules
   * - SDC
     - the constraints of the func and shift modes as signed off, and as written for
       the routed block
   * - port budgets
     - each port with its direction, clock, edge, input or output delay (max and
       min), driver and load
   * - pin order
     - one file for each edge, with each pin's layer, position and interface
   * - offset table
     - each macro clock pin with its scheduled offset, its routed offset at SS and FF,
       and the difference
   * - manifest
     - every file of the views with its sha256, the commit, whether the checkout was
       clean, and the run name

The Liberty models are written from the func constraints without their driving cells,
so that the top's own drivers are counted once. They leave out the shift mode, and
they leave out the maximum-delay bounds of the crossings between the three clocks and
of the reset ports, because a timing model holds no exceptions. The crossings lie
inside the block and were signed off on the flat layout. A flat run at the top takes
them from the routed netlist, the SPEF and the SDC of each mode.

Open items
----------

The status list in the README is the current one. For run r14 these items are open:

- Mutants 24, 31 and 94 of the main draw are proved equivalent only under three rules
  of the lanes, the reorder buffer and the return path. Of these, parts of the rule on
  fresh queries are now proved and the rest is not, and mutants 4, 5, 21, 28 and 93
  of the draw with seed 2 are argued equivalent without a proof (Tests, section
  Mutants).
- The read path must deliver or drop a return within 126 generation advances of its
  request (interface manual); the earlier text allowed 127, which would let a return
  become current after one more advance.
- The sign-off DRC deck runs on 100 of the die's 496 windows per draw; run r12's run
  with another seed checked a second draw.
- The logic of lanes 0 and 1 lies in the middle row, 131 and 115 um from the centre of
  its banks in the south row. Timing is met.
