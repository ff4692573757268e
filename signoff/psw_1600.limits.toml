# Hollandite-PSW, 1.6 GHz speed grade: the specification's limits
# Same outline, memories, layers and port budgets as the 1.45 GHz grade;
# the port budgets stay in picoseconds, since the neighbours' paths do not
# shorten with this block's clock.
kind = "block"
kit = "asap7"
cells = 160000                 # ceiling: twice the planned 80,000

[limits]
ir_drop_pct = 3.0              # per rail; each SRAM counts as 2 mW

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # power mesh on M8 and M9

[power]
macro_mw = { fakeram7_256x34 = 2.0, fakeram7_128x64 = 2.0, fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

# Core clock at 1.6 GHz and scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Vertex input from the adjacent transform unit
[[timing.port]]
name = ["vertex_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Index stream to the binner, one block away
[[timing.port]]
name = ["index_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6.0

# Packed stream to the memory write unit across the GPU
[[timing.port]]
name = ["packed_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Clock, reset and scan ports in functional mode: half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3125]
output_ns = [0.0, 0.3125]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained throughput on mesh-ordered index streams
[[goal]]
figure = "bench_lane_throughput"
min = 0.875

# Same outline as the 1.45 GHz grade: 237.60 x 198.72 um die
[[goal]]
figure = "die_area_um2"
max = 47216
