r3 to r8: closing the whole sign-off
====================================

The first whole run (r2) failed on the bench at gate level, the RTL read, IR drop,
supply-grid DRC, clock port buffers and the mutant score. These runs took the same
floorplan and trees to a layout on which every check of the whole sign-off passes.
Runs r6 and r7 were trials of the route stage that did not change sign-off's result
and are not kept.

Bench and RTL read
------------------

The gate-level runs failed at 0.14 ns on ``program_valid``, judged at the first
core_clk edge of a random start. The bench now judges it from the second edge in
reset, as the read-path check already did (e9dfccb), and gatesim passes 24 of 24.

The RTL read of the rtl check was stopped after 500 s. It had made the scoreboard's
512 codeword states a memory with one write port a word, 9.3 million gates of a
10.2 million total and a 5 GB design file. Packed, the scoreboard reads as 358,000
gates (e3c56e8), and the rtl check passes in 302 s.

Power grid
----------

The M6 to M9 via stacks left M7 landings 1.6 um wide (M7.W.2, 96 markers) and V6 cuts
34 nm apart (V6.S.1-2-3, 988 markers). In r3, M7 straps of 0.544 um join M6 to M8
with a 78 nm cut pitch: both rules pass, but the drop rose, because the supply now
reaches M6 only where M7 crosses M8.

.. code-block:: text

   r2  drop/VDD: 3.2274 % (at most 3), 22.6 mV at u_host_ingress.g_buffer[1].u_ram.u_macro
   r3  drop/VDD: 3.7469 % (at most 3), 26.2 mV at u_host_ingress.g_buffer[1].u_ram.u_macro

All six two-clock buffers sat at the bottom of the voltage list, at 3.2 to 3.7%. They
are 8.36 um wide and draw up to 7.4 mW each, so two 0.12 um M5 straps carried each
one. Over them and the scoreboard macro a grid of their own now adds 0.504 um M5
straps at 2.16 um (b3815ac), and r4 read 2.61% on VDD and 2.27% on VSS.

Ports and routing
-----------------

In r4 one scan input met its first flop with no buffer (port_buffers). The port
buffers pass over the scan inputs, whose nets the stitching makes, and hold repair
had buffered the other fifteen by chance. Each scan input now gets a kept buffer at
its pin (d24d910).

The deck found V0.M1.AUX.3 at three points in r4's sampled windows, each inside a
cell where a router wire on M1 crossed a pin over its V0. Detailed routing now starts
at M2, and r5 and r8 show no marker of the class.

Hold into the macros
--------------------

In r5 two write pins of a lane bank missed hold at FF by 2.6 ps. The flow read the
same path at +20 ps, and with the flow's SPEF in the sign-off timer it read +14.8 ps:
sign-off's extraction puts the long wires of the macros' clock chains later. Trimming
the chains before the repair (r6) and a 12 ps hold margin (r7) left the path as it
was, because the flow saw no miss to repair. In r8 the repair holds the macros' clock
pins to 28 ps of hold uncertainty (8 ps elsewhere), which added 81 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - r4
     - r5
     - r8
   * - setup slack, func, SS
     - +23.8 ps
     - +3.4 ps
     - +15.7 ps
   * - hold slack, FF
     - +1.1 ps
     - -2.6 ps
     - +4.9 ps
   * - static drop, VDD
     - 2.61%
     - not run
     - 2.59%
   * - deck markers judged
     - 3 (V0.M1.AUX.3)
     - 0
     - 0
   * - hold buffers, share of cell area
     - 0.80%
     - not run
     - 0.86%

Run r8 also carries the scoreboard fix of R16 (df2685e). Its whole sign-off passed
every check but two pending rows that no longer failed. With the rows taken out, the
same layout was signed off again (r8b):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  gatesim      24 of 24 items passed, 1614 s
   SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open on r8
----------

- The clock check of the project finds lane 2's first bank clocked 64.6 ps ahead of
  its registers at SS, against 80 ps scheduled with 15 ps of tolerance. The trim now
  runs before the repair, whose moves lengthen that chain's wires afterwards.
- Eight mutants survive in the two draws, although the bars are met (all: 26 of 30
  caught and 2 proved equivalent, control: 16 of 20). Seven of them were traced with
  probes in the bench on r4's RTL: five mutated conditions never take effect in any
  run, one only delays page senses, whose latency is not specified, and one changes
  a codeword's threshold only if the setting changes in one given cycle, which the
  interface leaves free. No bench check follows from the specification for them.
  Survivor 7 (a reset value of the dispatcher's last-used lane) is new in r8 and was
  not traced.
