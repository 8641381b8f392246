# Optical-flow engine: limits of the specification

kind = "block"
kit = "sky130hd"

# ceiling: twice the 90,000-cell estimate
cells = 180000

# default sky130hd corners: ss_100C_1v60 (setup, hold), tt_025C_1v80, ff_n40C_1v95 (hold)

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
period_ns = 10
uncertainty_ns = [0.05, 0.3]

# port budgets, functional mode
[[timing.port]]
name = ["s_cur_*", "s_prv_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_flow_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port and mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static IR drop at the slow corner, 8 mW for each SRAM
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# one 1920x1080 frame pair in the workload run
[[goal]]
figure = "bench_frame_cycles"
max = 400000

# twelve 512x32 and one 256x32 SRAM, as placed
[[goal]]
figure = "macro_area_um2"
min = 3605000

# outline at 52% utilization of the frozen netlist, 3:2 (3183.88 x 2125.32 um)
[[goal]]
figure = "die_area_um2"
max = 6770000
