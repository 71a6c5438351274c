include = "signoff/fold_engine.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco1/synth/fold_engine.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"
# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with behavioural models that write whole rows
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# clock and reset ports in functional mode take the interface ports' driver and load
[[timing.port]]
name = ["core_clk", "chan_clk", "host_clk", "core_rst_n", "chan_rst_n", "host_rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan is stitched after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "chan_rst_n", "host_rst_n"]
to = ["u_core_reset_sync.stages", "u_chan_reset_sync.stages", "u_host_reset_sync.stages"]
modes = ["func"]
reason = "each domain's reset port is asserted asynchronously and released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_chan_reset_sync.stages[1]", "u_host_reset_sync.stages[1]"]
modes = ["func"]
reason = "chan_clk and host_clk reset states reach core_clk only through sync_cell, for the tag generation"

[[crossing]]
scheme = "synchroniser"
from = ["u_return_ingress.u_write.write_pointer", "u_return_ingress.u_dispatch.read_pointer", "u_return_ingress.u_write.link[1]", "u_return_ingress.u_write.request", "u_return_ingress.u_dispatch.link[1]", "u_host_ingress.u_write.packet_count", "u_host_ingress.u_write.bad_count", "u_host_ingress.u_parser.read_pointer", "u_host_ingress.u_write.link[1]", "u_host_ingress.u_write.request", "u_host_ingress.u_parser.link[1]"]
modes = ["func"]
reason = "Gray-coded pointers and counts, and the states of the buffers' reset handshake, each through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_return_ingress.u_write.tags", "u_return_ingress.u_write.errors"]
modes = ["func"]
reason = "tag buffer entries are read only once the synchronized write pointer shows the rows behind them written, and stay unchanged until the read pointer passes"

# release 1.2's routed database, which the ECO starts from
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_egress.fold_elapsed*", "u_egress.spacing_open*", "u_host_ingress.u_parser.config_spacing*",
    "_088595_", "_088596_", "_088597_", "_088598_", "_088599_", "_088600_", "_088601_",
    "_088602_", "_103684_", "_103685_", "_104175_", "_114838_", "_114839_", "_114869_",
    "_114870_", "_114873_", "_114904_", "_115029_", "_115030_", "_115031_", "_115032_",
    "_115033_", "_115034_", "_115035_", "_115037_", "_115497_", "_115498_", "_115499_",
    "_115500_", "_115501_", "_115502_", "_115503_", "_115504_", "_115505_", "_115506_",
    "_115507_", "_115508_", "_115509_", "_115510_", "_115656_", "_115657_", "_120357_",
    "_120358_", "_120359_", "_120360_", "load_slew61549", "load_slew61550",
    "load_slew61552", "rebuffer66354", "remap67925", "remap68033", "remap68055",
    "remap68056", "remap68120", "remap68146", "remap68147"
]
reason = "The 21 registers of the fold spacing join the core_clk tree as new sinks, and the gates listed by name are the cones of the changed register inputs that the change leaves without a load, swept by the ECO stage (its report lists them; make eco checks this list against it)."

# the ECO's own targets, from the plan's estimate (Functional ECO of release 1.3)
[[goal]]
figure = "cells_added"
max = 320

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200
