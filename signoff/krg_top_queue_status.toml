# krg_top with release 1.2's metal-only fix (STATUS[3], queue full) on
# release 1.1's final database, over the released partitions
include = ["signoff/krg_top.limits.toml", "signoff/krg_top.sources.toml"]
design = "designs/krg_top_queue_status.json"

# axi_clk is core_clk divided by two outside the block, rising edges aligned
# (doc/interface.rst, Clocks and resets), and the constraints time the paths
# between them as single-cycle paths
related_clocks = [["axi_clk", "core_clk"]]

[vars]
partition = "build/krg_partition/abstract"

# equiv proves the layout equal to the patched RTL's own synthesis
[files]
synth = "build/eco/queue_status/synth/krg_top.v"
def = "build/eco/queue_status/6_final.def"
gds = "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/krg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/krg_top_shift.sdc"]

[[macro]]
name = "krg_partition"
lef = "$partition/krg_partition.lef"
gds = "build/krg_partition/orfs/results/asap7/krg_partition/base/6_final.gds"
lib = { slow = "$partition/krg_partition_slow.lib", typical = "$partition/krg_partition_typ.lib", fast = "$partition/krg_partition_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# Second configuration with three cores a partition: slot mapping and regions
[[extra_bench]]
top = "krg_top_tb"
files = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram7_128x64.sv", "tb/macros/fakeregfile_128x64.sv", "build/eco/queue_status/source/tb/krg_ref_pkg.sv", "build/eco/queue_status/source/tb/krg_top_tb.sv"]
defines = { KRG_CORES = "3" }
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=short_limbs", "+test=bad_descriptors"]

# Scan chain ends in functional mode, where scan_en holds the chains still;
# they keep the core_clk budget of the other west and south ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Shift mode: the tester drives and samples every port at scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops and chains are inserted after synthesis; equivalence holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# A beat's first index is a multiple of four; the port keeps the whole index
[[allow]]
what = "constant_output"
names = ["mac_index[0]", "mac_index[1]", "mac_index[16]", "mac_index[17]", "mac_index[32]", "mac_index[33]", "mac_index[48]", "mac_index[49]"]
reason = "beats carry four consecutive coefficients, so the index of the first is a multiple of four; the interface keeps the full 16-bit index per lane"

# Inputs that the interface ignores (doc/interface.rst): the descriptor's
# reserved bits, the AXI protection fields and the write strobes
[[allow]]
what = "unread_input"
names = ["job_desc[6]", "job_desc[7]", "job_desc[22]", "job_desc[23]", "job_desc[24]", "job_desc[25]", "job_desc[26]", "job_desc[27]", "job_desc[28]", "job_desc[29]", "job_desc[30]", "job_desc[31]", "job_desc[49]", "job_desc[50]", "job_desc[51]", "job_desc[52]", "job_desc[53]", "job_desc[54]", "job_desc[55]", "job_desc[56]", "job_desc[57]", "job_desc[58]", "job_desc[59]", "job_desc[60]", "job_desc[61]", "job_desc[62]", "job_desc[63]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "reserved descriptor bits, AXI protection fields and write strobes are ignored by the interface: every write is a whole word"

# The slave answers OKAY (00) or SLVERR (10), never EXOKAY or DECERR
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low bit of each response is always 0"

# The reset pins are asynchronous; each reaches only the first stage of a
# two-flop synchronizer in its own clock
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock (rtl/krg_reset_sync.sv)"

# In functional mode scan_en holds every chain still, so the partitions' scan
# inputs are never captured; in shift mode they are timed at scan_clk
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_partition*.scan_in"]
modes = ["func"]
reason = "scan data, captured only in shift mode, where scan_clk times it; scan_en is 0 in functional mode"

# The fix changes only wires and vias, on M2 to M6. Each pin that it
# connects, on a spare or on a cell whose load moves, gains a V1 whose M1
# enclosure counts as an M1 change, so the fix's own nets are excepted from
# the held layers; any other M1 change fails. V6 to M9 are held whole.
[frozen]
start = "build/krg_top/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_21083_", "_23790_", "eco_read_data", "eco_read_data_n", "net14140", "net17037", "net23169", "spare_c002_hi", "spare_c002_lo"]
reason = "the fix's own nets: their new and removed V1 landings on the M1 pins of the spares and of the cells whose loads move"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Own checks on the fixed layout, each shown failing on a planted fault

# Bit 4's load back on its low tie in the fixed DEF: the revision check at
# 0x12 must fail
[[fault]]
name = "revision_bit_back"
build = "python3 tests/faults/move_pin.py build/eco/queue_status/6_final.def _35185_ A1 _21083_"
command = "make eco-revision-check"
says = "revision check: FAIL"
needs = ["build/eco/queue_status/6_final.def"]

# A NOR2 spare that the fix does not list, joined to the fix's output net:
# the spare check must fail it
[[fault]]
name = "spare_unlisted"
build = "python3 tests/faults/move_pin.py build/eco/queue_status/6_final.def spare_c000_nor2_0 A eco_read_data"
command = "make eco-spare-check"
says = "spare check: FAIL"
needs = ["build/eco/queue_status/6_final.def"]

# One point of the partition's own VDD table 50 mV low: the IR combination
# on the fixed top must fail
[[fault]]
name = "ir_combine_hot_point"
build = "sed -i '2s/,[0-9.]*$/,0.650000/' build/eco/queue_status/ir/krg_partition/VDD.voltage.csv"
command = "make eco-ir-combine"
says = "ir combine: FAIL: over 3.0%: VDD"
needs = ["build/eco/queue_status/ir/krg_top/VDD.voltage.csv", "build/eco/queue_status/ir/krg_top/VSS.voltage.csv", "build/eco/queue_status/ir/krg_partition/VDD.voltage.csv", "build/eco/queue_status/ir/krg_partition/VSS.voltage.csv", "build/eco/queue_status/6_final.def", "build/krg_partition/abstract/krg_partition.lef"]

# One AND gate of the fixed netlist made an OR: equivalence with the patched
# RTL must fail
[[fault]]
name = "equiv_gate_swapped"
build = "sed -i '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.v"
command = "make eco-equiv"
says = "FAIL"
needs = ["build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.v", "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.odb"]

# One scan flop's scan input tied low in the fixed netlist: the shift
# simulation must lose that chain
[[fault]]
name = "scan_chain_cut"
build = "sed -i '0,/\\.SI([a-z_]*[0-9]*_*)/s//.SI(1'\"'\"'b0)/' build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.v"
command = "make eco-scan-sim"
says = "scan shift: FAIL"
needs = ["build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.v", "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.odb", "build/krg_top/orfs/logs/asap7/krg_top/base/3_1_place_gp_skip_io.log", "build/krg_partition/orfs/results/asap7/krg_partition/base/6_final.v", "build/krg_partition/orfs/logs/asap7/krg_partition/base/3_1_place_gp_skip_io.log"]

# One NoC input's budget raised by 100 ps in the fixed top's written
# constraints: flat timing must miss setup there
[[fault]]
name = "flat_timing_budget"
build = "sed -i '/-max .*\\[get_ports {noc_data\\[22\\]}\\]$/s/^set_input_delay 330.0000 /set_input_delay 430.0000 /' build/eco/queue_status/handoff/sdc/krg_top_func.sdc"
command = "make eco-flat-timing CHECK_THREADS=2"
says = "flat timing: FAIL: func SS krg_top core_clk setup"
needs = ["build/eco/queue_status/handoff/sdc/krg_top_func.sdc", "build/eco/queue_status/handoff/sdc/krg_top_shift.sdc", "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.v", "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.odb", "build/krg_top/orfs/results/asap7/krg_top/queue_status/6_final.spef", "build/krg_partition/orfs/results/asap7/krg_partition/base/6_final.v", "build/krg_partition/orfs/results/asap7/krg_partition/base/6_final.spef"]

# The written func constraints of the fixed top must match the ones sign-off
# reads: one input delay moved by 1 ps must fail the comparison
[[fault]]
name = "handoff_sdc_input_delay"
build = "sed -i '/-max .*\\[get_ports {noc_data\\[0\\]}\\]$/s/^set_input_delay 330.0000 /set_input_delay 331.0000 /' build/eco/queue_status/handoff/sdc/krg_top_func.sdc"
command = "make eco-handoff-sdc-check-func"
says = "compare_sdc: FAIL"
needs = ["build/eco/queue_status/handoff/sdc/krg_top_func.sdc", "build/eco/queue_status/handoff/netlist/krg_top.v", "build/eco/queue_status/handoff/spef/krg_top_SS.spef", "build/eco/queue_status/handoff/spef/krg_top_TT.spef", "build/eco/queue_status/handoff/spef/krg_top_FF.spef", "build/krg_partition/abstract/krg_partition_slow.lib", "build/krg_partition/abstract/krg_partition_typ.lib", "build/krg_partition/abstract/krg_partition_fast.lib", "build/eco/queue_status/6_final.def"]

# The fixed top's own views, committed under views/queue_status by
# make eco-handoff-views
[[rebuilt]]
committed = "views/queue_status/lef/krg_top.lef"
built = "build/eco/queue_status/handoff/lef/krg_top.lef"

[[rebuilt]]
committed = "views/queue_status/lib/krg_top_*.lib"
built = "build/eco/queue_status/handoff/lib/krg_top_*.lib"

[[rebuilt]]
committed = "views/queue_status/sdc/krg_top_*.sdc"
built = "build/eco/queue_status/handoff/sdc/krg_top_*.sdc"

# The fix leaves release 1.1's base layers as they are: its digest must
# equal the released one
[[rebuilt]]
committed = "views/base/krg_top.base.txt"
built = "build/eco/queue_status/handoff/base/krg_top.base.txt"
