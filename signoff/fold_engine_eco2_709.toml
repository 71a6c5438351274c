include = "signoff/fold_engine.limits.toml"
design = "eco/design_eco2_709.json"

# The patched sources of release 2.1 at the 1.41 GHz grade's period: sign-off's
# lock, design and bench checks only (make eco-bench). The ECO's layout is judged
# at 667 ps by signoff/fold_engine_eco2.toml.
[files]
synth = "build/eco2/synth/fold_engine.v"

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
