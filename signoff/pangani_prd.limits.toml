# Pangani-PRD sign-off limits, from the specification
kind = "block"
kit = "sky130hd"

# planned size ceiling: twice the 38,000-instance estimate
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# each SRAM macro counts 5 mW for the static-drop analysis
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_stream"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift at 20 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# stream inputs, on clk_stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 14.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# report outputs, on clk_core
[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# worst-case occasion (3 roots, 4 antennas), last input beat to last report: 1.5 ms
[[goal]]
figure = "bench_latency_ns"
max = 1500000

# worst-case occasion, first to twelfth correlation, in core cycles, at the fewest lanes accepted (L = 5)
[[goal]]
figure = "bench_occasion_cycles"
max = 48000

# at most ten SRAM macros (ten of the larger 1024x8 footprint)
[[goal]]
figure = "macro_area_um2"
max = 2032800

# die outline of the frozen RTL at the 45% starting utilization: 2,332.4 x 1,871.5 um
[[goal]]
figure = "die_area_um2"
min = 4320000
max = 4366000
