# Duvetyn-KRG top level: the specification's limits. The four partitions are hardened blocks.

kind = "block"
kit = "asap7"

# Planned 30,000 cells of the top's own logic; the bound is twice that.
cells = 60000

# Static drop: 3% at 1.25x the peak workload is 2.4% at the workload's own power,
# shared as 1.8% at the top and 0.6% inside each partition.
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# NoC ingress and job port: far neighbours on the west edge.
[[timing.port]]
name = ["noc_*", "job_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Multiply-accumulate link: adjacent, on the east edge.
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# AXI4-Lite on the north edge, against axi_clk.
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Seed table and job queue macros, as given for the drop analysis.
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeram7_128x64 = 2.0

# Sixteen cores squeezing 42 words every 24 cycles, over the workload's steady-state window.
[[goal]]
figure = "bench_candidates_per_kilocycle"
min = 28000

# Coefficients delivered on the multiply-accumulate link over the same window.
[[goal]]
figure = "bench_coefficients_per_kilocycle"

# Job handshake to first output beat, with no contention and no rejected words.
[[goal]]
figure = "bench_job_latency_cycles"
max = 44

# Outline: four partitions of 201 x 134 um in a column with 10 um channels,
# and the top's north, west and east strips, 239.4 x 625.9 um
# (specification, Area).
[[goal]]
figure = "die_area_um2"
max = 150000
