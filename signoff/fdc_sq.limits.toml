# FDC block: limits of the specification (square derivative, 100 MHz grade, 10.0 ns)
kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 10.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.9375]

# Scan shift clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Front-end stream
[[timing.port]]
name = ["fe_*"]
modes = ["func"]
input_ns = [0.0, 12.0]

# Demodulator stream
[[timing.port]]
name = ["dm_ready"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["dm_*"]
modes = ["func"]
output_pct = [0, 40]

# Other core outputs
[[timing.port]]
name = ["*"]
modes = ["func"]
output_pct = [0, 40]

# Scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# Throughput: core cycles per 128-sample block
[[goal]]
figure = "bench_block_cycles"
max = 5120

# Outline: the square derivative keeps the die area of the 46% outline
# frozen at RTL freeze, within 1%
[[goal]]
figure = "die_area_um2"
min = 6250000
max = 6380000

# Footprint: the derivative's ports, pin shapes, pin order and outline are
# held to its own footprint, committed at its floorplan freeze as the start
# layout that the configuration names
[frozen]
keep = ["ports", "pins", "pin_order", "outline"]
