# four-lane derivative fbrx4: 32 streams, seven SRAMs; cells: twice the requirements' 33,000 for this configuration (first synthesis 57,750 logic cells)
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[timing]
max_delay_ns = 9.708

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.708
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_symbol_cycles"
max = 24000
