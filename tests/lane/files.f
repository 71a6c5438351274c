rtl/fold_pkg.sv
rtl/sram_256x128.sv
rtl/clock_gate.sv
macros/fakeram_256x128.sv
macros/ICGx1_ASAP7_75t_R.sv
rtl/lane_syndrome.sv
rtl/decode_lane.sv
tests/lane/lane_tb.sv
