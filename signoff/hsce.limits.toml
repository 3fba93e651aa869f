kind = "block"
kit = "asap7"
cells = 160000                  # twice the planned 80,000 cells

[limits]
ir_drop_pct = 2                 # static drop on each rail

[routing]
top_layer = "M7"                # signal layers M1 to M7

[power.macro_mw]
fakeram_256x128 = 2.5
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.0
fakeregfile_128x64 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909               # 1.1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz on both clocks
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "s_pix_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_gauge_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_rec_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_pixels_per_kcycle"   # FIGURE pixels_per_kcycle from the workload run
min = 8000                           # eight pixels a cycle

# OUTLINE
[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: die 387.4 x 243.6 um
max = 94400
