# Narrows-AME revision B limits

kind = "block"
kit = "sky130hd"
cells = 76000

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.195
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Functional port budgets
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["mix_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["frame_strobe"]
modes = ["func"]
input_ns = [0.0, 6.1]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 6.7]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"

# SRAM power for static drop
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Throughput at five shared multipliers: one voice-sample every six cycles and four passes per frame
[[goal]]
figure = "bench_pass_cycles"
max = 52384

[[goal]]
figure = "bench_four_pass_frame_cycles"
max = 218666

# Outline: revision A less a north strip of one eighth of its free area (86.91 um), 2,722 x 1,614.34 um
[[goal]]
figure = "die_area_um2"
min = 4394233
max = 4394234

[[goal]]
figure = "die_width_um"
min = 2721.99
max = 2722.01

[[goal]]
figure = "die_height_um"
min = 1614.33
max = 1614.35
