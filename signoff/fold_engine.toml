include = "signoff/fold_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/fold_engine.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
