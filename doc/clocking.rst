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

The clock gates take their cells before the tree is built. The RTL's wrapper names
ICGx1 in RVT. The 34 gates of register groups take ICGx4 in SLVT, because each drives
up to 1,536 registers (the scoreboard's codeword states) and with the small gate the
gated branches were the latest of the tree, so the tree builder padded every other
branch to them: on one placement the core_clk tree had 11 levels and 345 ps of
latency with ICGx1, and 9 levels and 305 ps with ICGx4. The 25 gates of the macros
take ICGx8DC in SLVT (see Macro clocks).

The tree builder uses BUFx12f and BUFx16f in SLVT, is bounded at 30 ps of skew and
aims at 50 ps of slew at the register pins at SS. Its wires are estimated with the RC
of M5, and every tree net that drives no register or macro pin routes on M5 to M7. The
nets that reach the clock pins route on M2 to M7 with the signals.

Each tree is then delayed at its root, between the mux and the tree, by BUFx4f (LVT)
buffers, to a mean arrival at its registers of 312 ps at SS. The delay leaves room
for the macros' offsets: a macro clock chain from the south edge reaches the north
row about 250 ps after the clock enters, and the offsets count back from the
registers' mean. For core_clk the delay is bounded by the insertion limit of 380 ps.
Up to release 1.1 the mean was 320 ps. With the register gates and the placement of
release 1.2 the latest branches (the lanes' syndromes, behind their gates) lie about
20 ps after the mean, and a mean of 320 ps gave 375.5 ps of insertion on the flow's
parasitics (379.6 ps in shift mode), which sign-off's extraction reads about 10 ps
later. The mean is therefore 312 ps, measured as 307.6 ps on sign-off's extraction in
run r14, and the macros farthest from the root take smaller offsets (see Offset
table).
The foreign trees meet core_clk's mean, because in shift mode scan_clk clocks the
registers of all three trees, which must then lie within the 60 ps of skew. With
the foreign trees 30 to 40 ps earlier, run r11 read 62.8 ps over all of scan_clk's
registers at SS.

After the tree, the tree's buffers, the delay buffers and the clock gates are kept
from repair. One run without that had its clock buffers swapped to LVT by the setup
repair, which moved the registers' mean 30 ps later than the mean that the offsets
were set against.

Macro clocks
------------

Every macro clock pin is driven by the clock gate of its wrapper, which clocks the
macro only in a cycle with an access (Fold engine plan, Macro clock gating). The tree
builder puts macro clock pins on a tree of their own, clocked far from their
registers, so the gates are taken off the clock nets before the tree is built and
each is moved beside its macro's clock pin. Each clock has a macro root, a BUFx16f
on its mux's output ahead of the delay, and each gate gets a chain of BUFx12f buffers
from that root, spread evenly on the straight way to the gate, the last one beside
it. The chain's length and the size of its last buffer are chosen so that the
arrival at the macro pin behind the gate, at SS, lands on the registers' mean
arrival less the pin's offset. Every chain added loads its root, so the chains are
tuned a second time, with all the others in place, wherever one is more than 3 ps
off. The chains are built in LVT. Once routed and extracted, each chain is trimmed to
its schedule by swapping the threshold voltage of its buffers one step (SLVT, LVT or
RVT), which changes neither footprint nor wires.

The gate adds its own delay to the macro's clock path. Into the 25 fF of a macro
clock pin ICGx4 takes about 41 ps at SS and ICGx8DC about 25 ps, so the macros' gates
take ICGx8DC in SLVT. With ICGx4 and LVT chains the first gated placement had the far
macros up to 56 ps later than their schedule. A chain that stays more than 12 ps late
in LVT is built in SLVT, and its trim can then only slow it.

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
   * - lane banks of lanes 0 and 1, scoreboard macro
     - 80
     - The macros' 55 ps hold (with the 10% derate of their typical views) exceeds
       the clock-to-output of the registers that drive them at FF. 80 ps at SS keeps
       about 30 to 40 ps at FF over 30 ps of local skew.
   * - rclk of the read-return buffer
     - 60
     - As above, as far as the chain reaches. Each chain passes its macro's clock
       gate (about 25 ps at SS), and on sign-off's extraction the chains from the
       macro root beside the core_clk mux reach these pins about 65 to 80 ps before
       the registers' mean of 312 ps. The hold repair covers the rest at the
       macro's inputs.
   * - reorder banks
     - 55
     - As for the read-return buffer. The reorder pairs lie in the middle row, and
       their chains reached 57 to 80 ps on the routes tried.
   * - rclk of the host buffer
     - 25
     - As above. The host buffer lies in the north-west corner, the farthest in the
       west band from the core_clk root, and its chains reached 28 to 40 ps.
   * - lane 2 and lane 3 banks
     - 10
     - As above. Lanes 2 and 3 lie in the north row, about 300 um from the core_clk
       root, and their chains reached 9 to 32 ps on the routes tried. With 10 ps the
       inputs of these banks hold by hold buffers.
   * - wclk of the read-return and host buffers
     - 55
     - The same hold on the write side, at the longer periods of chan_clk and
       host_clk.

Release 1.1 had 80 ps for lanes 0 to 2, the reorder banks and the read-return rclk,
65 ps for lane 3 and 60 ps for the host buffer's rclk, with ungated macro clocks, the
registers' mean at 320 ps and the router's own extraction. Release 1.2's chains end
at the gates, aim 10 ps before their schedule on the placement estimates, and are
trimmed on sign-off's extraction (see Extraction).

A macro pin on the routed tree must land within 15 ps of its schedule at SS. The
clock check (``make check-clocks``) writes the routed offset of every macro clock pin,
and the table below is its output for run r16 (release 2.0), on sign-off's
extraction. At FF each pin's offset is smaller, by up to 29.7 ps on run r16, as the
chains and the register tree speed up differently (design review G2-8). The FF
column is reported and not judged, since the schedule is set at SS, and sign-off's
hold at FF covers the macros' pins.

.. include:: offset_table.rst

Measurements
------------

The figures below are from run r14, measured by ``make check-clocks`` on the final
parasitics, which are sign-off's extraction of the routed block, at SS and FF in
both modes, with every register behind a clock gate counted. Insertion is the latest
arrival at a register, OCV derates included. Skew is the spread of the registers'
arrivals, each taken midway between early and late, and leaves the macros out. In
shift mode each tree carries scan_clk, and the rows for scan_clk take the registers
of all three trees together.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - tree
     - insertion (ps)
     - mean (ps)
     - skew (ps)
     - macro offsets (ps)
   * - func, SS
     - chan_clk
     - 340.6
     - 312.4
     - 4.6
     - 53.3 to 55.2
   * - func, SS
     - core_clk
     - 354.8
     - 307.6
     - 33.5
     - 10.0 to 83.3
   * - func, SS
     - host_clk
     - 347.6
     - 317.1
     - 7.8
     - 54.8 to 55.7
   * - func, FF
     - chan_clk
     - 213.7
     - 195.5
     - 5.6
     - 38.1 to 45.0
   * - func, FF
     - core_clk
     - 234.5
     - 204.6
     - 22.9
     - 6.9 to 70.7
   * - func, FF
     - host_clk
     - 228.1
     - 205.7
     - 9.1
     - 32.8 to 41.3
   * - shift, SS
     - chan_clk
     - 341.1
     - 312.2
     - 4.6
     - 53.3 to 55.2
   * - shift, SS
     - core_clk
     - 361.0
     - 312.7
     - 33.5
     - 10.0 to 83.3
   * - shift, SS
     - host_clk
     - 349.7
     - 318.4
     - 7.8
     - 54.8 to 55.7
   * - shift, SS
     - scan_clk, all trees
     - 361.0
     - 312.9
     - 33.5
     - none
   * - shift, FF
     - chan_clk
     - 214.2
     - 195.5
     - 5.6
     - 38.1 to 45.0
   * - shift, FF
     - core_clk
     - 239.6
     - 208.8
     - 22.9
     - 6.9 to 70.7
   * - shift, FF
     - host_clk
     - 229.4
     - 206.3
     - 9.1
     - 32.8 to 41.3
   * - shift, FF
     - scan_clk, all trees
     - 239.6
     - 208.3
     - 28.8
     - none

Every macro clock pin landed within 4.0 ps of its schedule at SS on run r14, and
within 9.0 ps on run r16, whose offset table stands above, and the check reports no
miss on either. Release
1.1 (run r13) read 362.2 ps of insertion (func) and 366.8 ps (shift) on the router's
own extraction, which sign-off read as 371.7 and 377.3 ps.

Timing of gated registers
-------------------------

OpenSTA passes no rising clock edge through an integrated clock gate whose enable or
test enable is held at 1 by case analysis, so every register behind such a gate is
left untimed, without a warning. The shift mode therefore holds the scan flops' SE
pins at 1, found by query, and times ``scan_en`` into the gates' test enable as an
input against scan_clk, with the gates' own clocking check. In func mode no gate's
enable is constant. The clock check fails on any clock sink that has no rising
arrival in any mode and corner.

Extraction
----------

The technology LEF gives the cuts no resistance, so the flow's extraction took every
via as a short until the cuts were given the kit's via values, as sign-off's
extraction gives them. On run r8, timed with sign-off's parasitics, the chain of
lane 2's first bank arrived 20 ps later at SS than with the flow's, and that pin's
offset was 49.8 ps, not the 64.6 ps that the flow had read.

Even with the via values the two extractions differed, because they place a
wire's capacitance differently. Sign-off's extraction makes one resistor of each
straight wire between vias or branches, splits its ground capacitance between the
two ends and puts all of its coupling capacitance at the far end. The router's own
extraction cuts the wire into pieces of at most 50 ohms and spreads both along it.
The macros' clock chains run up to 100 um straight on M7, where sign-off's
extraction also reads 4 to 10% more capacitance per micron than the router's. On run
r13 each long stage of lane 2's chains arrived 4 to 6 ps later at FF on sign-off's
parasitics than on the flow's, and lane 2's second bank 16.0 ps later in all.
Sign-off's parasitics with each coupling split between the two ends of its
resistor, as the ground capacitance is, read 10 ps of the 16 ps earlier, and the
capacitance per micron accounts for most of the rest. Neither the corner (sign-off's
three SPEFs are the same), the wire and via resistance, ``set_layer_rc`` nor any of
the router's extraction options explains it.

From release 1.2 the flow therefore extracts as sign-off does. OpenROAD extracts a
DEF of the routed block with the same rules, via values and model
(``flow/extract.tcl``), once before the macros' clock chains are trimmed and once for
the final parasitics, and the router's timer reads the result. On r13's layout this
gives sign-off's parasitics exactly, and the clock check then reads sign-off's
arrivals, so the tree is trimmed and measured on the figures that sign-off confirms.

The placement estimates on which the chains are tuned read the routed chains of the
gated macros 10 to 25 ps early, the longest the most, so each chain aims 10 ps
before its schedule (``MACRO_CHAIN_LEAD``) and the trim takes back what is left.

The repair of hold on extracted wires still extracts with the router's own engine,
so the repair holds the macros' clock pins to a wider hold uncertainty than the
SDC's 8 ps. Its margin is the largest amount by which sign-off's extraction reads a
macro clock pin later at FF than the router's, measured by the clock check on the
router's extraction of the same routed block (``final_router.spef``, option
``--spef``) against the final tables (option ``--against``). The tree and its
chains are held fixed during the repair, so the difference does not depend on the
margin.

.. list-table:: Macro clock pins at FF, run r14
   :header-rows: 1

   * - macro clock pins
     - router's extraction (ps)
     - sign-off's (ps)
     - later (ps)
   * - lane 2, banks 0 and 1
     - 181.1, 182.6
     - 193.1, 197.7
     - 12.0, 15.2
   * - lane 3, banks 0 and 1
     - 182.9, 185.6
     - 187.5, 194.5
     - 4.5, 8.8
   * - lanes 0 and 1, four banks
     - 132.6 to 136.1
     - 133.9 to 137.1
     - 1.0 to 3.6
   * - reorder pairs, four banks
     - 152.7 to 158.1
     - 160.6 to 162.0
     - 3.4 to 8.2
   * - host buffer, rclk and wclk
     - 156.6 to 179.1
     - 164.4 to 192.7
     - 7.0 to 13.7
   * - read-return buffer, rclk and wclk
     - 145.8 to 158.0
     - 149.4 to 162.9
     - 0.9 to 4.8
   * - scoreboard
     - 135.3
     - 135.2
     - -0.2

The difference moves with the chains from one route to the next. On run r13 it was
16.0 ps, on a trial route of release 1.2 20.4 ps, and on another trial, repaired with
a margin of 29 ps, lane 2's second bank fell 1.75 ps short of hold on the final
parasitics, which puts its difference near 27 ps. Release 1.2 therefore repairs with
8 + 32 = 40 ps, and run r14, at 15.2 ps, keeps about 17 ps of it in hand. On sign-off's
parasitics run r14 holds hold at every macro input (see the run record).

The SDC sets no ``set_max_transition -clock_path``, so clock-pin slew is judged by
sign-off alone (60 ps at TT on ASAP7).
