r2: first routed layout and first whole sign-off
================================================

The RTL and bench of commit 65ab834 were taken through clock trees, routing, the GDS
merge and the views with the stages first committed in 087ecea, and the whole
sign-off ran on the result in both modes at SS, TT and FF. The verdict was SIGNOFF
FAIL. Timing, clocks, routing, LVS, crossings (once listed), equivalence with the
synthesized netlist, coverage and the bench passed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +20.9 / +173.2 / +226.0 ps
   * - hold slack, func, FF / SS
     - +5.4 / +20.1 ps
   * - shift mode setup and hold at SS
     - +5.32 ns, +20.1 ps
   * - clock latency (largest mean arrival), skew at registers
     - 315 ps (scan_clk at SS), 56 ps
   * - core_clk mean arrival at SS / FF
     - 289 / 192 ps
   * - clock-pin slew at TT
     - 40.5 ps (limit 60)
   * - placed cells, cell area, utilization
     - 79,854, 11,102 um2, 66.2%
   * - router violations, wire length
     - 0, 1,160,893 um on M1 to M7
   * - power at TT on the workload
     - 144.2 mW, of which 114.6 mW in the macros (estimate)
   * - static drop on VDD
     - 3.23% (22.6 mV), limit 3%

Failing items, by class:

.. code-block:: text

   FAIL  mutants      all: 19 of 30 caught (2 others proved equivalent)
   FAIL  gatesim      synth/test=workload: BENCH FAIL at 0.140 ns: program_valid while core_rst_n is asserted
   ERROR rtl          read_slang: yosys exited with -9: no output
   FAIL  ir           drop/VDD: 3.2274 % (at most 3), 22.6 mV at u_host_ingress.g_buffer[1].u_ram.u_macro
   FAIL  drc          rule/M7.W.2: 96 markers; rule/V6.S.1-2-3: 988 markers; rule/V0.M1.AUX.3: 1 marker
   FAIL  electrical   port_buffers: chan_clk, core_clk, host_clk, scan_clk
   FAIL  crossings    84 crossings with no [[crossing]] entry
   ERROR record       runs/signoff.csv has no row for fold_engine

What each class needs:

- mutants: better bench tests for the survivors (in progress; the design and the draw
  stay as they are).
- gatesim: the bench judges program_valid in the first 0.14 ns, while the reset has
  not yet met a clock edge; the check must start once the reset has acted, as the
  function help asks.
- rtl: the RTL reader was stopped after writing a 2.1 GB design file, while other
  checks of the same run held most of the memory; it is to be run alone. The
  equivalence target (the routed netlist against the RTL, proved) stands in meanwhile.
- ir: the grid over the west band, where the host buffer macros sit far from the
  supply pins, needs more straps or pins.
- drc: the M6 to M7 supply vias need the deck's cut pitch, and the M7 straps must stay
  within 640 nm; the single V0 marker is of a class that stock blocks also show.
- electrical: each clock port needs a buffer ahead of its test clock mux.
- crossings: listed in signoff/fold_engine.toml afterwards; the crossings check then
  passed on the same layout (6 of 6 items).
- record: a runs/signoff.csv from a whole run worth keeping.

Not run: the scan shift simulation and the clock, hold-buffer and SLVT scripts were
run by the flow on their own, not by this sign-off run.
