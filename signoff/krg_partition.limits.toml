# Duvetyn-KRG partition: the specification's limits for one hardened partition.
# Port budgets of the partition follow the top's floorplan and stay in the project's own configuration.

kind = "block"
kit = "asap7"

# Planned 70,000 cells with four cores; the bound is twice that.
cells = 140000

# Static drop: 3% at 1.25x the peak workload is 2.4% at the workload's own power,
# shared as 0.6% inside the partition and 1.8% at the top.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.66667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Stored-half window macros, as given for the drop analysis.
[power]
macro_mw.fakeregfile_128x64 = 4.0

# Outline: a 3:2 rectangle at 58% starting utilization, 201 x 134 um
# (specification, Area), with 0.2% for rounding to the site grid.
[[goal]]
figure = "die_area_um2"
max = 27000
