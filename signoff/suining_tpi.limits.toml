kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.333

# CLOCKS
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# PORTS
# The deserializer launches the word on the edge that it forwards.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.4, 3.8]
against = "pin"

[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["qual_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Scan ports in functional mode: nothing uses them there, but they stay timed.
# Every chain ends on a clk_smp flop, so scan_out takes the candidate outputs'
# budget and scan_in the qualify inputs'.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk_smp", "clk_sys", "pclk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_clocks_per_record"
max = 4.0

# OUTLINE
# Fixed at RTL freeze: 52% utilization of the frozen netlist gives a die of
# 1660.32 x 2491.02 um (3:2, west edge long), 4,135,890 um2. A later netlist
# keeps that outline, so the area is held from both sides.
[[goal]]
figure = "die_area_um2"
min = 4135800
max = 4136000
