r9 to r12: shift-mode timing, the offset table and the new code
==================================================================

Run r8 passed the whole sign-off, but the project's clock check failed on one macro
clock pin, a third of the registers went untimed in shift mode, and the code had a
minimum distance of 4. These runs took the RTL with the new shift law and without the
unread registers (RTL freeze at 8f7d68e) to a layout on which the clock check passes.
Runs r9 and r10 were routed and measured by the flow alone; the clock-tree trials
between them (on r9's placement) are not kept as runs. Run r11 passed the whole
sign-off, and the clock check, extended to scan_clk over all three trees, then found
62.8 ps of skew in shift mode; run r12, with the foreign trees at core_clk's mean, is
the release run.

Shift-mode timing
-----------------

``scan_en`` was held at 1 by case analysis in shift mode, and the constant reached the
test enable of all 20 clock gates. OpenSTA then gives the gated clocks no rising edge,
so the 4,612 registers behind the gates had no setup or hold check in shift mode, and
``check_setup`` reported nothing. The shift mode now holds only the scan flops' SE pins
(found by query), and ``scan_en`` reaches the gates' test enable as a timed input
(e4f6368). Counted on r8's layout at FF by ``sta::endpoint_count`` and
``check_setup -unconstrained_endpoints``:

.. list-table::
   :header-rows: 1

   * - mode
     - endpoints
     - unconstrained
     - timed
   * - shift, before
     - 24,601
     - 5,636
     - 18,965
   * - shift, after
     - 25,009
     - 0
     - 25,009
   * - func (unchanged)
     - 24,585
     - 0
     - 24,585

The clock check (``scripts/clock_report.py``) no longer exempts gated registers and
fails on any clock sink without a rising arrival. Run on r8's layout with the old
shift constraints it fails as it should:

.. code-block:: text

   MISS: shift SS: 4612 clock sinks get no rising edge in the timer, the first g_lane\[0\].u_lane.g_bank\[0\].write_data\[84\]$_DFF_P_/CLK
   MISS: shift FF: 4612 clock sinks get no rising edge in the timer, the first g_lane\[0\].u_lane.g_bank\[0\].write_data\[84\]$_DFF_P_/CLK

The newly timed shift paths on r8 held at FF, the worst at +4.75 ps (against +7.54 ps
among those timed before):

.. code-block:: text

   u_egress.program_kind[0]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)                 220.19  224.94    4.75 (MET)
   g_lane[2].u_lane.u_syndrome.syndrome[0][73]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)     219.42  224.65    5.23 (MET)
   g_lane[1].u_lane.g_bank[1].write_data[54]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)      223.06  228.61    5.55 (MET)
   g_lane[2].u_lane.g_bank[0].write_data[88]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)       218.84  225.43    6.59 (MET)
   g_lane[1].u_lane.g_bank[0].captured[120]$_DFF_P_/SI (SDFHx3_ASAP7_75t_R)        217.45  224.42    6.97 (MET)

From r9 on, the flow's repair sees these paths too, since it reads the same
constraints.

Offset table
------------

The trim log of r8 shows that lane 2's first bank was 15.4 ps late at the trim itself,
with all three of its chain's buffers already in SLVT: the chain could not reach its
schedule, and the repair after the trim did not move it. Timed with sign-off's own
parasitics, the pin was 49.8 ps early against 80, 30.2 ps off, because the flow's
extraction gave the cuts no resistance. Four causes were found and fixed in turn:

- The flow's extraction now counts the kit's via resistance (684d96d). Extracted by
  openroad with those values, r8's layout gives a SPEF equal to sign-off's in every
  line after the header.
- The clock gates were ICGx1 in RVT, each driving up to 640 registers, and the tree
  builder padded every other branch to the slow gated ones. With ICGx4 in SLVT the
  core_clk tree fell from 11 levels and 345 ps of latency to 9 and 305 ps on r9's
  placement (3304fb1).
- The trees are delayed at their roots to a mean arrival of 320 ps (core_clk) and
  300 ps (chan_clk, host_clk), behind the macro roots, so that the chains to the
  north row can lead the registers by their offsets within the insertion limit. The
  trees and gates are kept from repair: without that, r10's trial moved the mean
  30 ps by swapping clock buffers to LVT (faae5ef, eab2b8c).
- Each chain added to a macro root loads it, which left the first chains 15 to 25 ps
  late in r10. The chains are tuned a second time with all the others in place
  (f7428a7). Taps on the register tree, tried in r9, moved the tree's mean by 11 ps
  and its gated branches by 23 ps, and were dropped.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk insertion, SS (ps)
     - core_clk mean, SS (ps)
     - worst offset less schedule, SS (ps)
     - setup, SS (ps)
     - hold, FF (ps)
   * - r8, flow's parasitics
     - 358.2
     - 316.3
     - -15.4
     - +15.7 (sign-off)
     - +4.9 (sign-off)
   * - r8, sign-off's parasitics
     - 363.2
     - 320.7
     - -30.2
     - as above
     - as above
   * - r9
     - 396.1
     - 347.5
     - +20.3
     - +7.8 (flow)
     - +4.2 (flow)
   * - r10
     - 364.1 (flow report)
     - 323.4
     - not run; the trim left lane 2's first bank 6.1 ps late
     - +9.6 (flow)
     - +4.4 (flow)
   * - r11
     - 363.5
     - 321.9
     - +3.9
     - +16.9 (flow)
     - +5.3 (flow)
   * - r12
     - 362.2
     - 323.1
     - +4.0
     - +12.2 (flow)
     - +6.4 (flow)

The offset is read by ``make check-clocks`` as the registers' mean arrival less the
macro pin's, both midway between early and late. The figures of r11 and r12 are
those of the clock check on the flow's parasitics; sign-off's figures follow below.

Skew across the trees in shift mode
-----------------------------------

In shift mode scan_clk drives the registers of all three trees, and sign-off's
``clock_skew_ns`` of r11 read 61.9 ps. The clock check had measured each tree alone;
it now also takes scan_clk's registers together, and on r11's tables it fails:

.. code-block:: text

   shift  SS     scan_clk   10951     368.1   322.9   62.8       all trees
   MISS: shift SS: scan_clk skew over all trees 62.8 ps is over 60

The foreign trees had been delayed to a mean of 300 ps and landed 30 to 43 ps before
core_clk's. In r12 they are delayed to core_clk's 320 ps (af75138), and the check
reads 35.8 ps at SS and 39.1 ps at FF, with every macro pin within 4.0 ps of its
schedule.

Extraction at the macros
------------------------

Even with the via resistance, sign-off's extraction reads the macro clock pins later
at FF than the flow's. On r9's layout the largest difference was 10.0 ps (the host
buffer's wclk), so the repair holds the macros' clock pins to 18 ps of hold
uncertainty: the SDC's 8 ps and 10 ps for the extraction. On r11, timed with
sign-off's own ``parasitics/FF.spef`` (``scripts/clock_report.py --spef ...
--against``), the difference is -0.1 to +13.7 ps:

.. code-block:: text

   g_lane[2].u_lane.g_bank[0].u_bank.u_macro/clk     177.5    165.9   +11.6
   g_lane[2].u_lane.g_bank[1].u_bank.u_macro/clk     173.5    159.8   +13.7
   u_host_ingress.g_buffer[1].u_ram.u_macro/wclk     157.4    144.2   +13.3
   largest: +13.7 ps later here than in the other tables

A margin derived from r11 would be 22 ps, 4 ps more than r11 was built with. On r12
the largest difference is 16.0 ps (lane 2's second bank), which would give 24 ps;
r12 was built with 18. Hold at FF passed in sign-off with +5.4 ps (r11: +3.1 ps), on
scan links and not at a macro. On sign-off's parasitics the clock check of r12 passes
too: insertion 371.7 ps (func) and 377.3 ps (shift), skew 22.5 ps, 40.6 ps over all of
scan_clk's registers, every macro pin within 12.9 ps of its schedule at SS.

Sign-off
--------

Run r11: ``make signoff`` in a clean checkout of f7428a7 rebuilt the layout with a
DEF equal to the working build's (same sha256). Its own checks passed except the views
check, which failed on ``host_ready``: the worst flat path there is the host reset's
max-delay bound, which the timing models leave out, and the check compared it with a
clocked path of the model. The check now compares the clocks' own path groups
(6cd5e13). Sign-off refused ``--release`` together with ``--record``; the whole run of
the same build with ``--record`` passed (27 items; the lock check was not applicable
outside the project's folder), with setup +20.8 ps and hold +3.1 ps.

Run r12: ``make signoff RUN=r12 SIGNOFF_ARGS=--record`` on af75138, in the project's
folder from committed files (the stages that the foreign trees' delay changed were
rebuilt by their content hashes):

.. code-block:: text

   PASS: all 16 chains shift
   PASS: every control output is known after reset            (RTL and netlist)
   shift  SS     scan_clk   10951     366.8   325.5   35.8       all trees
   0 misses                                                    (clock check)
   hold buffers 1246, 87.4 um2, 0.77% of cell area (limit 7%)
   SLVT cells 5783, 7.01% of cells (limit 35%)
   0 misses                                                    (area check, views check)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 478 s
   PASS  ir           2 of 2 items passed, 1455 s
   PASS  drc          3 of 3 items passed, 1532 s
   PASS  mutants      2 of 2 items passed, 1749 s
   figures: ... setup_slack_ns=0.01258 hold_slack_ns=0.005407 timed_endpoints=48864 ...
   SIGNOFF PASS fold_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks exit 0, sign-off exit 0

The release run and a run with another draw, both on the same build:

.. code-block:: text

   signoff run signoff/fold_engine.toml --release
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fold_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/fold_engine.toml --seed 2
   FAIL  mutants   all: 60 % (at least 85), 18 of 30 caught (0 others proved equivalent)
                   control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  drc       ran 258 rules on another 100 of 496 windows; 0 judged markers
   SIGNOFF FAIL fold_engine (not signed off): 28 passed; failed: mutants

The second draw's survivors, by their place in the RTL:

.. code-block:: text

   0, 22, 29   fold_scoreboard.sv:76-79   compares with STATE_REQUESTED
   21, 23      fold_scoreboard.sv:77      compares with STATE_FAILED
   19          fold_scoreboard.sv:645     next state after an errored load
   24          fold_scoreboard.sv:657     the idle state's encoding
   25          fold_scoreboard.sv:640     loading codewords at a chan_clk reset
   93          fold_scoreboard.sv:373     the page's sensed flag
   100         fold_scoreboard.sv:632     a transfer request's state move
   105         fold_scoreboard.sv:415     the sense decision
   1           return_write.sv:42         a read-pointer bit
   4           host_write.sv:185          the held link's synchronized flag
   2           lane_syndrome.sv:102       the unsatisfied-check count
   5           decode_lane.sv:485         the drain row after a drain ends

They were not traced in this session. The main draw's survivors are traced in the
tests' README; these are the next work.

Worst paths of r12, from sign-off's timing tables (slack in ps, start to end):

.. code-block:: text

   func, setup at SS
   +12.6  g_lane[1].u_lane.g_bank[1].write_data[37]/QN -> g_lane[1].u_lane.u_syndrome.zero/D     syndrome absorb into the zero flag
   +17.0  g_lane[2].u_lane.g_bank[1].write_data[104]/QN -> g_lane[2].u_lane.u_syndrome.zero/D    syndrome absorb into the zero flag
   +29.9  g_lane[0].u_lane.g_bank[1].write_data[58]/QN -> g_lane[0].u_lane.u_syndrome.zero/D     syndrome absorb into the zero flag
   +31.8  g_lane[3].u_lane.g_bank[1].write_data[91]/QN -> g_lane[3].u_lane.u_syndrome.zero/D     syndrome absorb into the zero flag
   +42.1  u_return_ingress.u_dispatch.query_tag[4]/QN -> u_scoreboard.query_seq[8]/D               dispatcher query to the scoreboard

   func, hold at FF (the same five in shift mode)
   +5.4   g_lane[3].u_lane.g_bank[0].write_data[9]/QN -> g_lane[3].u_lane.g_bank[0].captured[31]/SI  scan link
   +6.0   g_lane[2].u_lane.u_syndrome.flips[77]/QN -> g_lane[2].u_lane.threshold[2]/SI           scan link out of a gated register
   +6.4   g_lane[1].u_lane.u_syndrome.flips[24]/QN -> g_lane[1].u_lane.turn_select[4]/SI         scan link out of a gated register
   +6.6   g_lane[1].u_lane.u_syndrome.flips[122]/QN -> g_lane[3].u_lane.u_syndrome.flips[57]/SI  scan link between gated registers
   +6.7   g_lane[0].u_lane.u_syndrome.syndrome[0][39]/QN -> g_lane[0].u_lane.g_bank[0].write_data[89]/SI  scan link out of a gated register

   shift, setup at SS
   +5348.5  host_rst_n -> host_ready                                                  reset bound at the scan period
   +5367.8  chan_rst_n -> return_ready                                                reset bound at the scan period
   +6504.6  scan_en -> g_lane[1].u_lane.g_bank[0].u_write_gate.u_cell/SE              clock-gate test enable
   +6504.7  scan_en -> g_lane[2].u_lane.u_syndrome.u_clock_gate.u_cell/SE             clock-gate test enable
   +6645.2  scan_en -> g_lane[0].u_lane.u_syndrome.u_clock_gate.u_cell/SE             clock-gate test enable

The worst hold paths at FF are scan links in both modes, four of them into or out of
registers behind clock gates, which r8 did not time in shift mode. The tightest setup
paths are the load's syndrome absorb into the zero flag, the reduction over the next
syndrome value.

.. list-table::
   :header-rows: 1

   * - figure
     - r8b
     - r12
   * - setup, func, SS (ps)
     - +15.7
     - +12.6
   * - hold, FF (ps)
     - +4.9
     - +5.4
   * - timed endpoints (sign-off)
     - not recorded
     - 48,864
   * - IR drop, VDD and VSS (estimate)
     - 2.59%, 2.25%
     - 2.61%, 2.27%
   * - power on the workload at TT (estimate)
     - 144.6 mW
     - 144.3 mW
   * - placed cells
     - 80,677
     - 82,515
   * - sign-off's clock_skew_ns
     - not recorded
     - 43.4 ps (61.9 ps in r11)
   * - mutants caught, all and control
     - 26 of 30 (2 equivalent), 16 of 20
     - 26 of 30 (2 equivalent), 16 of 20

Not checked
-----------

- No bench run measures the throughput at the specified chan_clk of 1250 ps; the
  return port bounds it at 225.7 core cycles a codeword.
