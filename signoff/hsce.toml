include = "signoff/hsce.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hsce/results/asap7/hsce/base/1_2_yosys.v"
def = "build/hsce/results/asap7/hsce/base/6_final.def"
gds = "build/hsce/results/asap7/hsce/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The regfile's shipped model has other ports than its LEF, and the fakeram models OR each write into the old
# word, so all four take the project's own models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# PORTS THE LIMITS LEAVE OPEN
# Clocks, resets and test inputs take the same driver as the data ports.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"

# In the functional mode the chains carry nothing, but their ports keep the shift budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10
