r13 power: where it goes and which registers hold
=================================================

Run r13, the released layout, draws 146.9 mW in sign-off's power check. The workload
runs for 37,993 ns at TT in func mode, with core_clk at 1.41 GHz, chan_clk at 800 MHz
and host_clk at 1 GHz. The macros have typical power views only and their analysis
budgets are fixed figures, so every figure here is an estimate (Integration, Macro
views). The tables are printed by ``scripts/power_report.py build/signoff/full
build/flow`` from r13's sign-off folder and routed layout, unedited.

Parts
-----

=============  ====================  ======  =============  ==============  ============  ==========  =========
part           item                   cells  internal (mW)  switching (mW)  leakage (mW)  total (mW)  share (%)
=============  ====================  ======  =============  ==============  ============  ==========  =========
macros         analysis budgets          19                                                   24.800       16.9
macros         lane banks                 8         30.426           1.236         1.031      32.693       22.3
macros         reorder banks              4         15.180           0.265         0.516      15.961       10.9
macros         read-return buffers        4         23.818           0.260         0.516      24.593       16.7
macros         host buffers               2         12.968           0.007         0.258      13.233        9.0
macros         scoreboard pages           1          3.794           0.000         0.129       3.923        2.7
macros         all                       19         86.186           1.768         2.449     115.204       78.4
registers      flops                  10951         13.809           0.984         0.015      14.808       10.1
clock tree     clock buffers            457          3.236           5.297         0.017       8.551        5.8
clock tree     clock gates               20          0.042           0.010         0.001       0.052        0.0
clock tree     clock muxes                3          0.007           0.006         0.000       0.013        0.0
clock tree     all                      480          3.285           5.313         0.018       8.616        5.9
combinational  buffers                 7445          0.502           2.188         0.028       2.717        1.8
combinational  inverters              18508          0.224           2.100         0.018       2.342        1.6
combinational  other logic            45250          1.425           1.748         0.041       3.214        2.2
combinational  all                    71203          2.151           6.036         0.087       8.273        5.6
physical       taps, decap and fill  100322          0.000           0.000         0.000       0.000        0.0
total                                182975        105.431          14.101         2.569     146.901      100.0
=============  ====================  ======  =============  ==============  ============  ==========  =========

Each item is the internal, switching and leakage power of its cells in sign-off's
instance table. That table holds only the Liberty part of each macro. The analysis
budgets of 1.6 mW for a 256x128 macro and 0.8 mW for a 128x64 macro are added from
``power.macro_mw`` of the sign-off configuration, as sign-off adds them to its total.
The clock tree is every cell on a path from a clock port to a register or macro clock
pin, taken through the input of each clock mux that the workload selects. Registers
are the flops, and combinational is every other standard cell. The parts add up to
sign-off's 146.901 mW. They differ from sign-off's own split by 1.2 uW, the scan_clk
port buffer, which sign-off counts as combinational because it carries no clock in
func mode.

Units
-----

============================  =====  =============  ===========  ==============  ===============  ==================  ==========  =========
unit                          cells  by connection  macros (mW)  registers (mW)  clock tree (mW)  combinational (mW)  total (mW)  share (%)
============================  =====  =============  ===========  ==============  ===============  ==================  ==========  =========
lane 0                         8519           7165       11.729           1.374            0.013               0.881      13.997        9.5
lane 1                         8504           7150       11.483           1.395            0.014               0.873      13.765        9.4
lane 2                         8454           7100       11.119           1.294            0.013               0.809      13.235        9.0
lane 3                         8498           7144       11.162           1.239            0.013               0.773      13.186        9.0
reorder buffer                 3233           2620       22.361           1.221            0.000               0.194      23.776       16.2
scoreboard                    23031          19875        4.723           5.302            0.000               0.037      10.062        6.8
return ingress                 2459           1458       27.793           1.224            0.000               0.156      29.173       19.9
host ingress                   2292           1529       14.833           0.899            0.000               0.006      15.738       10.7
egress                         1741           1304        0.000           0.829            0.000               0.232       1.061        0.7
top level                        56             37        0.000           0.031            0.000               0.000       0.031        0.0
clock tree outside the units    460              0        0.000           0.000            8.564               0.000       8.564        5.8
repair and port buffers       15406              0        0.000           0.000            0.000               4.312       4.312        2.9
total                         82653          55382      115.204          14.808            8.616               8.273     146.901      100.0
============================  =====  =============  ===========  ==============  ===============  ==================  ==========  =========

A cell whose name holds a unit counts there. Synthesized logic has flat names (such as
``_104228_``), and each of these 55,382 cells takes the unit of most of the cells it
drives, seen through repair buffers, or else that of its drivers. The clock buffers
outside the units, the repair buffers and the port buffers keep rows of their own.

Macros
------

===================================================  =========  ========  =============  =====  ======  ===========  ===========  ============  ===============  ======================  ===========
macro                                                clock pin  domain    clocked share  gated  enable  enable duty  budget (mW)  Liberty (mW)  clock pins (mW)  clocked on access (mW)  saving (mW)
===================================================  =========  ========  =============  =====  ======  ===========  ===========  ============  ===============  ======================  ===========
g_lane[0].u_lane.g_bank[0].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.464        1.600         4.250            3.794                   1.761        2.031
g_lane[0].u_lane.g_bank[1].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.463        1.600         4.279            3.794                   1.758        2.033
g_lane[1].u_lane.g_bank[0].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.478        1.600         4.103            3.794                   1.815        1.976
g_lane[1].u_lane.g_bank[1].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.478        1.600         4.180            3.794                   1.813        1.979
g_lane[2].u_lane.g_bank[0].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.426        1.600         3.962            3.794                   1.616        2.176
g_lane[2].u_lane.g_bank[1].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.425        1.600         3.957            3.794                   1.613        2.178
g_lane[3].u_lane.g_bank[0].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.392        1.600         3.980            3.794                   1.488        2.303
g_lane[3].u_lane.g_bank[1].u_bank.u_macro            clk        core_clk          1.000  no     ce_in         0.392        1.600         3.982            3.794                   1.486        2.305
u_host_ingress.g_buffer[0].u_ram.u_macro             wclk       host_clk          1.000  no     wen_in        0.010        0.800         6.617            6.484                   0.053        6.426
u_host_ingress.g_buffer[0].u_ram.u_macro             rclk       core_clk          1.000  no     ren_in        0.007
u_host_ingress.g_buffer[1].u_ram.u_macro             wclk       host_clk          1.000  no     wen_in        0.010        0.800         6.617            6.484                   0.053        6.426
u_host_ingress.g_buffer[1].u_ram.u_macro             rclk       core_clk          1.000  no     ren_in        0.007
u_reorder_buffer.g_pair[0].g_half[0].u_bank.u_macro  clk        core_clk          1.000  no     ce_in         0.325        1.600         4.040            3.794                   1.233        2.559
u_reorder_buffer.g_pair[0].g_half[1].u_bank.u_macro  clk        core_clk          1.000  no     ce_in         0.325        1.600         4.006            3.794                   1.233        2.559
u_reorder_buffer.g_pair[1].g_half[0].u_bank.u_macro  clk        core_clk          1.000  no     ce_in         0.325        1.600         3.973            3.794                   1.233        2.559
u_reorder_buffer.g_pair[1].g_half[1].u_bank.u_macro  clk        core_clk          1.000  no     ce_in         0.325        1.600         3.942            3.794                   1.233        2.559
u_return_ingress.g_buffer[0].u_ram.u_macro           wclk       chan_clk          1.000  no     wen_in        0.577        0.800         6.154            5.946                   2.474        3.467
u_return_ingress.g_buffer[0].u_ram.u_macro           rclk       core_clk          1.000  no     ren_in        0.325
u_return_ingress.g_buffer[1].u_ram.u_macro           wclk       chan_clk          1.000  no     wen_in        0.577        0.800         6.118            5.946                   2.474        3.467
u_return_ingress.g_buffer[1].u_ram.u_macro           rclk       core_clk          1.000  no     ren_in        0.325
u_return_ingress.g_buffer[2].u_ram.u_macro           wclk       chan_clk          1.000  no     wen_in        0.577        0.800         6.143            5.946                   2.474        3.467
u_return_ingress.g_buffer[2].u_ram.u_macro           rclk       core_clk          1.000  no     ren_in        0.325
u_return_ingress.g_buffer[3].u_ram.u_macro           wclk       chan_clk          1.000  no     wen_in        0.577        0.800         6.178            5.946                   2.474        3.467
u_return_ingress.g_buffer[3].u_ram.u_macro           rclk       core_clk          1.000  no     ren_in        0.325
u_scoreboard.u_pages.u_macro                         clk        core_clk          1.000  no     ce_in         0.004        0.800         3.923            3.794                   0.015        3.777
total                                                                                                                     24.800        90.404                                                57.712
===================================================  =========  ========  =============  =====  ======  ===========  ===========  ============  ===============  ======================  ===========

Every macro clock pin of r13 is clocked on every edge of its clock, and the Liberty of
all three macros charges 1.345 pJ on each clock transition, whether or not the cycle
holds an access. A clock pin at core_clk therefore costs 3.79 mW, and the clock pins
take 86.1 mW of the macros' 90.4 mW of Liberty power. The enables are high in 39 to
48% of cycles at the lane banks, 32% at the reorder banks, 58% of chan_clk cycles and
32% of core_clk cycles at the read-return buffers, 1% or less at the host buffers and
0.4% at the scoreboard pages. Clocked only on access, with a clock gate of 2.6 uW at
each pin, the macros would draw 57.7 mW less and the block 89.2 mW. The chains of
buffers from the macro clock roots keep running where the gate stands beside the macro
pin, and their power is not in the saving. The RTL has since gated each macro clock
pin by its enable (bfcb5bb), which a later run will measure.

Registers
---------

A flop's internal power is fitted, over the flops of its cell type, to the toggles of
CLK, Q or QN, D and SI. The gated flops of the lanes are clocked in 20 to 40% of
core_clk cycles, which separates the clock term from the data terms. A type with fewer
than 20 gated or 20 ungated flops takes the fit of its size over all threshold
voltages.

========================  =====  =============  =================  ======  =========
register cell             flops  behind a gate  clock energy (fJ)  fit     error (%)
========================  =====  =============  =================  ======  =========
SDFHx1_ASAP7_75t_R         8086           2686              0.593  own           3.3
SDFHx2_ASAP7_75t_R         1257            775              0.568  own           3.5
SDFHx1_ASAP7_75t_L         1148            942              0.612  own           3.5
SDFHx1_ASAP7_75t_SL         156             68              0.703  own           4.0
SDFHx3_ASAP7_75t_R           86             50              0.567  own           3.3
SDFHx2_ASAP7_75t_L           59             46              0.574  SDFHx2        8.1
SDFHx4_ASAP7_75t_SL          49              0              1.044  SDFHx4        5.0
SDFHx2_ASAP7_75t_SL          44              5              0.574  SDFHx2       18.9
SDFHx4_ASAP7_75t_R           40             28              1.044  SDFHx4       16.9
SDFHx3_ASAP7_75t_L           12             12              0.594  SDFHx3       12.3
SDFHx4_ASAP7_75t_L            5              0              1.044  SDFHx4       14.5
DFFASRHQNx1_ASAP7_75t_R       5              0              0.599  all           2.9
SDFHx3_ASAP7_75t_SL           3              0              0.594  SDFHx3       13.4
DFFASRHQNx1_ASAP7_75t_SL      1              0              0.599  all          20.8
========================  =====  =============  =================  ======  =========

Flops are grouped by RTL register name, with the bit and array indices and the
synthesis suffix removed, so ``u_scoreboard.codeword_state[1001]$_SDFFE_PP0P_`` is in
``u_scoreboard.codeword_state``. A generate block keeps its index, so each lane's
registers form groups of their own. The 514 groups hold 10,951 flops, whose clock pins
take 12.6 of their 14.8 mW. The 28 groups behind the lanes' clock gates (syndrome,
flips, zero flag, captured read data and write data, 4,612 flops) are the only gated
registers. 404 groups with 5,145 flops hold, with no bit changing in more than 5% of
cycles, and their clock pins take 7.9 mW.

A group's share of cycles with a load is taken as the larger of its busiest bit's
change rate and twice its mean bit change rate, since a bit loaded with fresh data
changes half the time. Gating the group saves its clock pins' power in the other
cycles, less one clock gate at the 2.61 uW of the gates in the layout. The 40 ungated
groups with the largest saving:

=======================================  =====  ========  ======  ==========  ===========  ==========  =====  ===============  ===========
ungated register group                   flops  domain    enable  power (mW)  mean change  max change  holds  clock pins (mW)  saving (mW)
=======================================  =====  ========  ======  ==========  ===========  ==========  =====  ===============  ===========
u_scoreboard.codeword_state               1536  core_clk  yes          2.591        0.000       0.000  1.000            2.571        2.568
u_scoreboard.entry_job                     512  core_clk  yes          0.871        0.000       0.000  1.000            0.856        0.854
u_reorder_buffer.memory_write_data         512  core_clk  yes          1.050        0.081       0.084  0.838            0.834        0.696
u_scoreboard.entry_base                    384  core_clk  yes          0.653        0.000       0.000  1.000            0.642        0.640
u_return_ingress.u_dispatch.load_data      256  core_clk  yes          0.554        0.163       0.166  0.675            0.426        0.285
u_egress.program_data                      256  core_clk  yes          0.518        0.164       0.169  0.672            0.428        0.285
u_scoreboard.job_pages_held                128  core_clk  yes          0.209        0.000       0.000  1.000            0.214        0.211
u_scoreboard.entry_sensed                  128  core_clk  yes          0.217        0.000       0.000  1.000            0.214        0.211
u_host_ingress.u_parser.data               128  core_clk  yes          0.212        0.003       0.004  0.993            0.214        0.210
u_host_ingress.u_write.beat_data           128  host_clk  yes          0.150        0.005       0.006  0.990            0.152        0.148
u_host_ingress.u_write.write_data          128  host_clk  yes          0.150        0.005       0.006  0.990            0.152        0.147
u_egress.reply_fields                       64  core_clk  yes          0.108        0.000       0.000  1.000            0.107        0.104
u_scoreboard.request_data                   64  core_clk  yes          0.104        0.000       0.003  0.997            0.107        0.104
u_return_ingress.u_write.write_data        256  chan_clk  yes          0.328        0.289       0.295  0.423            0.243        0.100
u_reorder_buffer.slot_upper                 40  core_clk  yes          0.065        0.000       0.001  0.999            0.067        0.064
u_scoreboard.done_index                     36  core_clk  yes          0.060        0.000       0.001  0.999            0.062        0.059
u_scoreboard.entry_four_pages               32  core_clk  yes          0.055        0.000       0.000  1.000            0.054        0.051
u_scoreboard.memory_write_data              32  core_clk  yes          0.052        0.000       0.001  0.999            0.053        0.051
u_scoreboard.entry_valid                    32  core_clk  yes          0.053        0.000       0.000  1.000            0.053        0.050
g_lane[3].u_lane.slot_seq                   24  core_clk  yes          0.041        0.000       0.002  0.998            0.042        0.039
g_lane[1].u_lane.slot_seq                   24  core_clk  yes          0.040        0.000       0.002  0.998            0.041        0.038
g_lane[0].u_lane.slot_seq                   24  core_clk  yes          0.039        0.000       0.001  0.999            0.040        0.038
g_lane[2].u_lane.slot_seq                   24  core_clk  yes          0.039        0.000       0.002  0.998            0.040        0.037
u_return_ingress.u_write.tags               32  chan_clk  yes          0.030        0.000       0.002  0.998            0.030        0.028
g_lane[0].u_lane.slot_tag                   18  core_clk  yes          0.029        0.000       0.001  0.999            0.030        0.027
g_lane[1].u_lane.slot_tag                   18  core_clk  yes          0.029        0.000       0.002  0.998            0.030        0.027
g_lane[2].u_lane.slot_tag                   18  core_clk  yes          0.029        0.000       0.002  0.998            0.030        0.027
g_lane[3].u_lane.slot_tag                   18  core_clk  yes          0.029        0.000       0.002  0.998            0.030        0.027
u_return_ingress.u_dispatch.query_tag       16  core_clk  yes          0.030        0.000       0.002  0.998            0.029        0.026
u_egress.dropped_count                      16  core_clk  yes          0.029        0.000       0.000  1.000            0.028        0.026
u_egress.errored_count                      16  core_clk  yes          0.028        0.000       0.000  1.000            0.027        0.024
u_egress.bad_packet_count                   16  core_clk  yes          0.028        0.000       0.000  1.000            0.027        0.024
u_scoreboard.status_failed                  16  core_clk  yes          0.027        0.000       0.000  1.000            0.027        0.024
u_host_ingress.u_parser.config_reply_id     16  core_clk  yes          0.027        0.000       0.000  1.000            0.027        0.024
u_host_ingress.u_parser.job_id              16  core_clk  yes          0.027        0.000       0.000  1.000            0.027        0.024
u_scoreboard.job_id_held                    16  core_clk  yes          0.027        0.000       0.000  1.000            0.027        0.024
u_scoreboard.status_id                      16  core_clk  yes          0.026        0.000       0.000  1.000            0.027        0.024
u_scoreboard.issue_tag                      16  core_clk  yes          0.026        0.000       0.003  0.997            0.027        0.024
u_egress.reply_id                           16  core_clk  yes          0.027        0.000       0.000  1.000            0.026        0.023
g_lane[0].u_lane.drain_seq                  12  core_clk  yes          0.022        0.000       0.001  0.999            0.023        0.020
total                                     5040                         8.629                                            8.083        7.418
=======================================  =====  ========  ======  ==========  ===========  ==========  =====  ===============  ===========

The 40 save 7.4 mW, and all 224 ungated groups with a saving above zero save 8.5 mW.
The scoreboard's state arrays lead. No bit of ``codeword_state`` changes more than
four times in the workload's 53,600 core_clk cycles, nor a bit of ``entry_job`` or
``entry_base`` more than once, and the three save 4.1 mW together. Every candidate was
synthesized as a register with a load enable, so the gate's enable is the register's
load condition, joined with its synchronous reset where it has one. The RTL files of
the groups:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - RTL file
   * - ``u_scoreboard``
     - ``fold_scoreboard``
     - rtl/fold_scoreboard.sv
   * - ``u_reorder_buffer``
     - ``reorder_buffer``
     - rtl/reorder_buffer.sv
   * - ``u_return_ingress.u_dispatch``
     - ``return_dispatch``
     - rtl/return_dispatch.sv
   * - ``u_return_ingress.u_write``
     - ``return_write``
     - rtl/return_write.sv
   * - ``u_host_ingress.u_parser``
     - ``host_parser``
     - rtl/host_parser.sv
   * - ``u_host_ingress.u_write``
     - ``host_write``
     - rtl/host_write.sv
   * - ``u_egress``
     - ``egress``
     - rtl/egress.sv
   * - ``g_lane[N].u_lane``
     - ``decode_lane``
     - rtl/decode_lane.sv

Where the power goes
--------------------

The macros take 115.2 mW (78%), of which 24.8 mW are fixed budgets and 86.1 mW is
clock pin energy spent on every edge, accessed or not. The flops take 14.8 mW, 12.6 mW
of it at their clock pins and 7.9 mW of that in registers that hold. The clock tree
takes 8.6 mW, mostly in the switching of its nets, and the logic 8.3 mW, of which
buffers and inverters are more than half. Leakage is 2.6 mW, 2.4 mW of it in the
macros. By unit, the return ingress (29.2 mW), the reorder buffer (23.8 mW) and each
lane (13.2 to 14.0 mW) lead on their macros. The scoreboard spends 5.3 mW in
registers, the most of any unit, on state that almost never changes. Clocking the
macros on access and gating the holding register groups would take the block from
146.9 mW to about 81 mW on this workload.

Limits of the estimate
----------------------

The saving of a register group assumes that its gate opens only in cycles that load
new data. A load condition in the RTL that is wider, such as a register reloaded with
its own value, keeps the gate open longer and saves less. The clock tree behind a new
gate is not counted, although its buffers draw 8.6 mW in all, and the gate cost is
that of the ICGx4 cells in the layout, which are larger than a group needs. The
activity comes from a simulation without cell delays, so glitch power is left out. The
workload is 53,600 core_clk cycles long, and a register that it writes once per job
may change more often under longer traffic. The macros' figures rest on their
typical-only views and on the budgets, which no silicon data backs.

The script stops with exit code 2 on a missing file or column, an instance that it
cannot classify, an instance table that does not match the DEF, or parts that do not
add up to sign-off's total. On a copy of the sign-off folder whose instance table was
cut to its first 120,000 lines it printed::

   FAIL: the power table and the DEF differ: 62976 instances without power, such as _089609_
