include = ["signoff/hsce.limits.toml", "signoff/hsce_feed_points.toml"]
design = "eco/design.json"
name = "hsce-eco"
patience = 3

# The change is laid out on the base's final database in a build folder of its own. Its synthesis step writes
# under the flow's first variant folder, named base. Checks that need no routing can run on an earlier stage:
# -D results=FOLDER -D layout=5_route.
[vars]
results = "build/eco/hsce/results/asap7/hsce/eco"
layout = "6_final"

[files]
synth = "build/eco/hsce/results/asap7/hsce/base/1_2_yosys.v"
def = "$results/$layout.def"
gds = "$results/6_final.gds"

# FROZEN
# The change keeps the base's ports, pin shapes and order, outline, macros and clock tree, and moves no cell
# of the base. Logic and connections change by design.
[frozen]
start = "build/hsce/results/asap7/hsce/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_linking.u_link_g*.u_linker.turn*", "u_linking.u_queues.park_out*27*"]
reason = "The turn records are new flops of the change, and so is bit 27 of the park queue's two output words, the parked entry's turn bit that the base never reads, so that its synthesis left the flop out. They join existing clock leaves, which adds them as sinks of the tree, and they are new cells, not moved ones."

# CHANGE SIZE
# At most 150 standard cells may be added to the base or moved, fill and taps aside.
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 150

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_pix_tdata[12]", "s_pix_tdata[13]", "s_pix_tdata[14]", "s_pix_tdata[15]", "s_pix_tdata[28]",
         "s_pix_tdata[29]", "s_pix_tdata[30]", "s_pix_tdata[31]", "s_pix_tdata[44]", "s_pix_tdata[45]",
         "s_pix_tdata[46]", "s_pix_tdata[47]", "s_pix_tdata[60]", "s_pix_tdata[61]", "s_pix_tdata[62]",
         "s_pix_tdata[63]", "s_pix_tdata[76]", "s_pix_tdata[77]", "s_pix_tdata[78]", "s_pix_tdata[79]",
         "s_pix_tdata[92]", "s_pix_tdata[93]", "s_pix_tdata[94]", "s_pix_tdata[95]", "s_pix_tdata[108]",
         "s_pix_tdata[109]", "s_pix_tdata[110]", "s_pix_tdata[111]", "s_pix_tdata[124]", "s_pix_tdata[125]",
         "s_pix_tdata[126]", "s_pix_tdata[127]"]
reason = "The upper four bits of each 16-bit pixel slot are zero by the interface and carry nothing."

[[allow]]
what = "unread_input"
names = ["s_gauge_tdata[26]", "s_gauge_tdata[27]", "s_gauge_tdata[28]", "s_gauge_tdata[29]", "s_gauge_tdata[30]",
         "s_gauge_tdata[31]", "s_gauge_tdata[32]", "s_gauge_tdata[33]", "s_gauge_tdata[34]", "s_gauge_tdata[35]",
         "s_gauge_tdata[36]", "s_gauge_tdata[37]", "s_gauge_tdata[38]", "s_gauge_tdata[39]", "s_gauge_tdata[40]",
         "s_gauge_tdata[41]", "s_gauge_tdata[42]", "s_gauge_tdata[43]", "s_gauge_tdata[44]", "s_gauge_tdata[45]",
         "s_gauge_tdata[46]", "s_gauge_tdata[47]", "s_gauge_tdata[48]", "s_gauge_tdata[49]", "s_gauge_tdata[50]",
         "s_gauge_tdata[51]", "s_gauge_tdata[52]", "s_gauge_tdata[53]", "s_gauge_tdata[54]", "s_gauge_tdata[55]",
         "s_gauge_tdata[56]", "s_gauge_tdata[57]", "s_gauge_tdata[58]", "s_gauge_tdata[59]", "s_gauge_tdata[60]",
         "s_gauge_tdata[61]", "s_gauge_tdata[62]", "s_gauge_tdata[63]"]
reason = "Gauge beat bits 63 to 26 are zero by the interface and carry nothing."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "The core reset asserts asynchronously and is released through the two stages of u_rst_core."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "The ring reset asserts asynchronously and is released through the two stages of u_rst_ring."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In shift scan_mode makes the second stage of each synchroniser load 1 at the first edge after its pin rises, so a release would pass one stage instead of two. The tester holds both resets high for the whole shift."

[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_request", "u_config.config_ack", "u_config.status_request", "u_config.status_ack"]
reason = "Request and acknowledge of the two four-phase handshakes between clk and ring_clk. Each is a level that changes once a phase."

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_ring.second_stage"]
to = ["u_config.u_ring_reset_sync.first_stage"]
reason = "The ring reset, released in its own domain, clears the core side of the status handshake."

[[crossing]]
scheme = "qualified"
from = ["u_config.held_t_low", "u_config.held_t_high", "u_config.held_tolerance"]
to = ["u_config.cfg_t_low", "u_config.cfg_t_high", "u_config.cfg_tolerance"]
reason = "The ring side captures the configuration set when the request arrives and holds it until the next request. The core loads it only on the synchronised acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_config.held_frames", "u_config.held_contours", "u_config.held_truncations", "u_config.held_input_errors",
        "u_config.held_gauge_errors"]
to = ["u_config.ring_status_frames", "u_config.ring_status_contours", "u_config.ring_status_truncations",
      "u_config.ring_status_input_errors", "u_config.ring_status_gauge_errors"]
reason = "The core captures the status snapshot as it raises the request and holds it until the acknowledge has fallen. The ring side loads it only on the synchronised request."

# POWER
# The feed points under the die's bumps are in the included list. Activity comes from the workload run cut to the
# workload case's first five frames and speckle (+workload_frames=5), which the design links in full at 1 edge
# pixel in 7.9. The full run at the density limit truncates in frames 5 to 7 on the present RTL and stays the
# throughput figure, but power and IR need a run that passes.
[power]
workload = "test=workload +workload_frames=5"
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
