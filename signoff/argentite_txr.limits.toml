kind = "block"
kit = "asap7"
cells = 350000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["stc_clk"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.010, 1.000]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["stc_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 1.000]

[[timing.port]]
name = ["in_data", "in_side", "in_valid", "in_ready", "out_ready", "out_valid", "out_side", "out_data"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "macro_area_um2"
min = 11539.0

[[goal]]
figure = "decode_step_rate"
value = "bench_steps / bench_cycles"
min = 0.8

[[goal]]
figure = "die_area_um2"
min = 65000.0
max = 65250.0

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.597
max = 1.603
