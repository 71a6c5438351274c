[tasks]
take
counts
ahead
no_rule
no_rule_value

[options]
mode prove
multiclock on
take: timeout 900
counts: timeout 900
no_rule: mode bmc
no_rule: depth 200
no_rule: expect fail
no_rule_value: mode bmc
no_rule_value: depth 200
no_rule_value: expect fail

[engines]
take: abc pdr
counts: abc pdr
ahead: abc pdr
no_rule: abc bmc3
no_rule_value: abc bmc3

[script]
take: read_slang -G PART=1 --blackboxed-module fold_scoreboard --blackboxed-module decode_lane --blackboxed-module reorder_buffer --blackboxed-module egress --blackboxed-module host_ingress --blackboxed-module cdc_ram_128x64 --top fresh_query fold_pkg.sv fold_engine.sv clock_mux.sv reset_sync.sv sync_cell.sv return_ingress.sv return_write.sv return_dispatch.sv cdc_ram_128x64.sv fold_scoreboard.sv decode_lane.sv reorder_buffer.sv egress.sv host_ingress.sv host_write.sv host_parser.sv lane_syndrome.sv clock_gate.sv sram_128x64.sv sram_256x128.sv fakeram7_128x64.sv fakeram_256x128.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv fresh_query.sv
counts: read_slang -G PART=2 --blackboxed-module fold_scoreboard --blackboxed-module decode_lane --blackboxed-module reorder_buffer --blackboxed-module egress --blackboxed-module host_ingress --blackboxed-module cdc_ram_128x64 --top fresh_query fold_pkg.sv fold_engine.sv clock_mux.sv reset_sync.sv sync_cell.sv return_ingress.sv return_write.sv return_dispatch.sv cdc_ram_128x64.sv fold_scoreboard.sv decode_lane.sv reorder_buffer.sv egress.sv host_ingress.sv host_write.sv host_parser.sv lane_syndrome.sv clock_gate.sv sram_128x64.sv sram_256x128.sv fakeram7_128x64.sv fakeram_256x128.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv fresh_query.sv
ahead: read_slang -G PART=3 --blackboxed-module fold_scoreboard --blackboxed-module decode_lane --blackboxed-module reorder_buffer --blackboxed-module egress --blackboxed-module host_ingress --blackboxed-module cdc_ram_128x64 --top fresh_query fold_pkg.sv fold_engine.sv clock_mux.sv reset_sync.sv sync_cell.sv return_ingress.sv return_write.sv return_dispatch.sv cdc_ram_128x64.sv fold_scoreboard.sv decode_lane.sv reorder_buffer.sv egress.sv host_ingress.sv host_write.sv host_parser.sv lane_syndrome.sv clock_gate.sv sram_128x64.sv sram_256x128.sv fakeram7_128x64.sv fakeram_256x128.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv fresh_query.sv
# a read path that may deliver a tag one generation ahead must break the rule, both
# as counted and on the tag's generation itself
no_rule: read_slang -G READ_PATH_RULE=0 --blackboxed-module fold_scoreboard --blackboxed-module decode_lane --blackboxed-module reorder_buffer --blackboxed-module egress --blackboxed-module host_ingress --blackboxed-module cdc_ram_128x64 --top fresh_query fold_pkg.sv fold_engine.sv clock_mux.sv reset_sync.sv sync_cell.sv return_ingress.sv return_write.sv return_dispatch.sv cdc_ram_128x64.sv fold_scoreboard.sv decode_lane.sv reorder_buffer.sv egress.sv host_ingress.sv host_write.sv host_parser.sv lane_syndrome.sv clock_gate.sv sram_128x64.sv sram_256x128.sv fakeram7_128x64.sv fakeram_256x128.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv fresh_query.sv
no_rule_value: read_slang -G READ_PATH_RULE=0 -G VALUE_CHECK=1 --blackboxed-module fold_scoreboard --blackboxed-module decode_lane --blackboxed-module reorder_buffer --blackboxed-module egress --blackboxed-module host_ingress --blackboxed-module cdc_ram_128x64 --top fresh_query fold_pkg.sv fold_engine.sv clock_mux.sv reset_sync.sv sync_cell.sv return_ingress.sv return_write.sv return_dispatch.sv cdc_ram_128x64.sv fold_scoreboard.sv decode_lane.sv reorder_buffer.sv egress.sv host_ingress.sv host_write.sv host_parser.sv lane_syndrome.sv clock_gate.sv sram_128x64.sv sram_256x128.sv fakeram7_128x64.sv fakeram_256x128.sv fakeregfile_128x64.sv ICGx1_ASAP7_75t_R.sv fresh_query.sv
prep -top fresh_query
# units that neither query nor count generations are cut to free outputs, and so is
# the host reset, which acts on the generation only together with the other two
cutpoint -blackbox
cutpoint w:u_engine.host_reset_core
# with every query of a taken tag assumed, the buffer's pointers only pace the
# dispatcher and the write side, and are cut for the count of events
counts: cutpoint w:u_engine.u_return_ingress.u_write.fill w:u_engine.u_return_ingress.u_write.read_pointer
counts: cutpoint w:u_engine.u_return_ingress.u_dispatch.available w:u_engine.u_return_ingress.u_dispatch.last_row
counts: cutpoint w:u_engine.u_return_ingress.u_dispatch.read_count w:u_engine.u_return_ingress.u_dispatch.write_pointer
# the dispatcher may choose a lane and see a load's last beat at any time
cutpoint w:u_engine.u_return_ingress.u_dispatch.candidates
cutpoint w:u_engine.u_return_ingress.u_dispatch.load_valid w:u_engine.u_return_ingress.u_dispatch.load_beat
# only the logic that reaches a check is kept
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean
# the clock and reset generators sample every step
formalff -clk2ff w:step %co1 t:$dff %i

[files]
fold_pkg.sv
fold_engine.sv
clock_mux.sv
reset_sync.sv
sync_cell.sv
return_ingress.sv
return_write.sv
return_dispatch.sv
cdc_ram_128x64.sv
fold_scoreboard.sv
decode_lane.sv
reorder_buffer.sv
egress.sv
host_ingress.sv
host_write.sv
host_parser.sv
lane_syndrome.sv
clock_gate.sv
sram_128x64.sv
sram_256x128.sv
fakeram7_128x64.sv
fakeram_256x128.sv
fakeregfile_128x64.sv
ICGx1_ASAP7_75t_R.sv
fresh_query.sv
