kind = "block"
kit = "sky130hd"
cells = 80000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0 }

# CLOCKS

[[timing.clock]]
name = ["clk_samp"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_samp", "clk_cfg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# PORTS

[[timing.port]]
name = ["clk_*"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
against = "pin"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# THROUGHPUT

[[goal]]
figure = "bench_frame_cycles"
max = 1536

# OUTLINE
# Frozen at RTL freeze: 2,390.84 x 1,600.32 um, 3:2, 46% starting utilization.

[[goal]]
figure = "die_area_um2"
max = 3826200
