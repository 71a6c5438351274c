include = "signoff/fold_engine_1500.limits.toml"
design = "eco/design_eco2.json"
patience = 3

# Release 2.1: release 2.0's routed database with the dispatcher's lane choice
# changed in the metal layers alone, on spare cells (the plan, Metal-only ECO of
# release 2.1). The synthesized netlist is that of the patched RTL, so that equiv
# and rtl compare the ECO's layout with the patch.
[files]
synth = "build/eco2/synth/fold_engine.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_CLK_PERIOD = "667" }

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

# release 2.0's routed database, which the ECO starts from: the same cells in the
# same places, fill too, and the same pins and outline. The clock trees are left
# out because the four spare flops join core_clk's leaves as sinks; their buffers
# are cells and stay under base_layers.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: the spare cells that the lane choice uses take new connections, and only signal wires and vias on M2 to M7 change"

# the ECO's own targets (the plan, Metal-only ECO of release 2.1)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250
