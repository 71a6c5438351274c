[tasks]
prove
short_reset
reach

[options]
prove: mode prove
short_reset: mode bmc
short_reset: depth 120
short_reset: expect fail
reach: mode bmc
reach: depth 200
reach: expect fail
multiclock on

[engines]
prove: abc pdr
short_reset: abc bmc3
reach: abc bmc3

[script]
prove: read_slang --top write_link write_link.sv reset_sync.sv sync_cell.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv cdc_ram_128x64.sv return_write.sv return_dispatch.sv return_ingress.sv
# a 2.5 ns reset must reach the condition
short_reset: read_slang -G RESET_STEPS=20 --top write_link write_link.sv reset_sync.sv sync_cell.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv cdc_ram_128x64.sv return_write.sv return_dispatch.sv return_ingress.sv
# and the port must open again after a chan_clk reset
reach: read_slang -G REACH=1 --top write_link write_link.sv reset_sync.sv sync_cell.sv clock_gate.sv ICGx1_ASAP7_75t_R.sv cdc_ram_128x64.sv return_write.sv return_dispatch.sv return_ingress.sv
prep -top write_link
# the clock and reset generators sample every step
formalff -clk2ff w:step %co1 t:$dff %i

[files]
write_link.sv
reset_sync.sv
sync_cell.sv
clock_gate.sv
ICGx1_ASAP7_75t_R.sv
cdc_ram_128x64.sv
return_write.sv
return_dispatch.sv
return_ingress.sv
