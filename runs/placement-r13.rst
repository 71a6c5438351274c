r13 placement: what the rebuffering serves
==========================================

Run r13 placed 81,010 cells against 66,948 synthesized and routed 82,634. Most of the
difference is 12,903 buffers and inverters named ``rebuffer`` at placement (12,603
after routing), against 460 slew buffers from repair_design, 733 port buffers and,
after the tree, 1,373 hold buffers. The layout picture shows lanes 0 and 1 in the
middle row, away from their banks in the south row, and the scoreboard along the
south row and up the west band. This record finds what the rebuffering serves and
why it is there.

Measurement
-----------

``scripts/repair_report.py`` reads a placed or routed DEF, the synthesized netlist
and, where given, sign-off's per-instance power. Every cell that the netlist does not
hold is added. Each buffer tree is followed from its synthesized driver to its
synthesized loads, and the tree is sorted by the units of both ends and by kind:
ports, macro pins (bank data and address), nets between units, syndrome fan-out
(driven from a lane's syndrome or flip register or its logic) and other nets inside
a unit. Gates that synthesis left unnamed take the unit of most of their
neighbours. The report also gives the wire length (routed, or half-perimeter at
placement) and, for each lane, the distance from the centre of its synthesized
cells to the centre of its two banks. It fails on a missing or cut input. With
four threads the flow rebuilds r13's placed DEF bit for bit, so the placement runs
below compare with r13 directly.

On r13's placed design::

   kind                    rebuffering         slew port buffers
   syndrome fan-out               2528           14            0
   bank data and address          3227           82            0
   between units                  2897          204            0
   ports                           701           11          733
   other                          3550          149            0
   total                         12903          460          733

   lane      cells  cells x  cells y  banks x  banks y  distance
   lane 0     8496     37.1    183.4     61.5     44.2     141.3
   lane 1     8564    133.2    139.5    110.9     44.2      97.9
   lane 2     8502     38.1    239.1     61.5    262.6      33.1
   lane 3     8515    127.2    230.7    110.9    262.6      35.7

Each lane carries 1,805 to 2,176 rebuffers, 60% of the total. The scoreboard
carries 1,067, scan_en 673 and the core reset 376. On the routed design the
buffers and inverters draw 13.61 mW of the 122.10 mW that sign-off gives the
instances, 3.52 mW of it in the rebuffers.

Cause
-----

The lanes' distance to their banks does not explain the count. Lanes 2 and 3 sit at
their banks and carry 1,925 and 1,896 rebuffers, as many as lanes 0 and 1 at 141 and
98 um. The nets of their bank write registers carry 3.9 and 3.7 buffers each,
against 4.3 and 4.5 in lanes 0 and 1.

The rebuffers come from the placer. With ``-timing_driven`` it repairs the design
twice while it spreads the cells, the first time at an overflow of about 0.3, and it
keeps what it adds:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 899.921 um^2 (+8.95%)
   [INFO GPL-0100] Timing-driven iteration at 174, virtual: false.
   [INFO GPL-1013] Total timing-driven delta area: 847.71 (+8.43%)

The rebuffers' 917 um2 is about that delta. The first repair is made while the cells
still overlap and move by tens of microns afterwards, so its trees fit places that
the cells later leave. A typical syndrome tree of r13 in lane 2 has a BUFx2 beside the flip
register and two inverters in series to XOR gates about 100 um away, and the
synthesized inverter of a bank write register was replaced by five inverters and a
buffer, about one for each load gate. After placement, repair_timing inserted no
buffer on r13.

Change
------

``global_placement`` gets ``-keep_resize_below_overflow 0`` (flow/place.tcl). Timing
still weights the nets, but the placer keeps none of its trial repairs, and
repair_design and repair_timing work on the final places. Before repair_timing the
worst slack is -504.9 ps at 1,830 endpoints, against -148.8 ps at 487 on r13.
repair_timing closes it by sizing alone (39,063 cells, no buffer).

Placing each lane at its banks was tried first. Each lane was fenced to its bank
pair (a region of the channel between its two banks and of the channel toward the
middle row, found from the banks' positions in the floorplan, with every lane cell
in the region's group before placement). A lane's 1,400 um2 of cells does not fit
the 12 um of rows between its banks (1,011 um2), so the fence also takes the
channel toward the middle row, which the lanes then fill to 67 to 69%. The
scoreboard (2,960 um2) loses the south row and spreads up the west band (its spread
grows from 47 to 63 um), and nets between units lengthen. Without the change the
fence left 13,542 rebuffers, and repair_timing inserted 1,943 buffers after placement
(the report counts these among the rebuffers, as they bear the same name). With the
change repair_timing needed 4,534, 2,046 of them on bank data. Neither fence is
committed.

Results
-------

Placement, with ideal clocks at SS. Every run meets setup at placement (WNS 0,
TNS 0), so the worst slack is given. Lane distance is for lanes 0, 1, 2 and 3.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - lanes fenced
     - lanes fenced, trial repairs dropped
     - trial repairs dropped (committed)
   * - cells (taps and macros excluded)
     - 81,010
     - 81,213
     - 76,593
     - 73,390
   * - rebuffering
     - 12,903
     - 13,542
     - 4,534
     - 0
   * - of it syndrome fan-out
     - 2,528
     - 2,864
     - 203
     - 0
   * - bank data and address
     - 3,227
     - 3,352
     - 2,046
     - 0
   * - between units
     - 2,897
     - 3,237
     - 1,338
     - 0
   * - ports
     - 701
     - 678
     - 33
     - 0
   * - other
     - 3,550
     - 3,410
     - 913
     - 0
   * - slew buffers
     - 460
     - 311
     - 4,137
     - 5,092
   * - buffers and inverters, all
     - 24,886
     - 25,059
     - 20,548
     - 17,297
   * - half-perimeter wire (um)
     - 1,067,685
     - 1,167,470
     - 1,169,063
     - 1,089,191
   * - worst setup slack, core_clk (ps)
     - +26.6
     - +23.7
     - +23.9
     - +29.2
   * - lane distance (um)
     - 141, 98, 33, 36
     - 28, 27, 27, 28
     - 28, 28, 27, 29
     - 127, 125, 38, 40

The 5,092 slew buffers of the committed placement serve syndrome fan-out (1,545),
nets between units (1,334), other nets (1,176), bank data and address (744) and ports
(293). After the clock tree the setup repair ends at +21.4 ps (r13 +10.6 ps) and the
hold repair adds 905 buffers (r13 1,243).

The committed placement was also taken through the clock tree and routing with
four threads. The router reports no violations on either layout.

.. list-table::
   :header-rows: 1

   * - routed
     - r13
     - trial repairs dropped
   * - cells (taps, fill and macros excluded)
     - 82,634
     - 74,818
   * - buffers and inverters, all
     - 26,410 (1,690.6 um2)
     - 18,680 (1,313.9 um2)
   * - hold buffers
     - 1,373
     - 934
   * - routed wire (um)
     - 1,178,570
     - 1,216,981
   * - setup and hold slack after the route repair (ps)
     - +12.3, +4.3
     - +17.0, +4.3

The routed wire is 3.3% longer, although the placer's own half-perimeter fell from
1,043,169 to 1,018,631 um. Why was not looked into.

What stays open
---------------

Lanes 0 and 1 still sit in the middle row, 127 and 125 um from their banks, and the
bank data nets of all lanes carry 744 slew buffers. Sign-off, the equivalence check,
the scan shift and the power of the new layout were not run, so the power of its
buffers is not known. The floorplan check passes (16 chains holding 10,945 scan
flops).
