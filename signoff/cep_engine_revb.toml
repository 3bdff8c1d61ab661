# Engine partition sign-off, revision B
include = "signoff/cep_engine.limits.toml"
name = "cep_engine-revb"
design = "designs/cep_engine_revb.json"

# The ECO stage writes the routed database and GDS of revision B under these names, and its logic comes from the
# synthesis of the patched RTL.
[files]
synth = "build/cep_engine_revb/1_synth.v"
def = "build/cep_engine_revb/9_final.def"
gds = "build/cep_engine_revb/9_final.gds"

# The ECO starts from revision A's routed engine, whose pins, outline, clock tree and supply grid stay as they are.
# The cap's eight flops are new sinks of the control register's gated clock. The grid's rails and straps lie on M1,
# M2, M5 and M6, with via stacks through M3 and M4; [frozen] layers counts every wire on a layer, so the signal nets
# that the ECO reroutes are excepted by name: the synthesis and repair nets (_*_, net*), the ECO's own (eco_net_*),
# the configuration ports' nets (cfg_*), and six leaf and trunk nets of the gated clocks _06927_ and _06928_, which
# the incremental routing gave new vias while their cells, places and sinks stayed (clock_tree). Only VDD and VSS
# are then held on the six layers.
[frozen]
start = "build/cep_engine/9_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]
except = [
  "u_registers.u_control.value*",
  "_*_", "net*", "eco_net_*", "cfg_*",
  "clknet_2_0__f__06927_", "clknet_2_0__f__06928_", "clknet_leaf_1__06928_", "clknet_leaf_8__06927_",
  "clknet_leaf_11__06927_", "clknet_leaf_28__06927_",
]
reason = "the repeat cap adds eight flops to the leaf of the control register's clock gate, and the ECO reroutes signal nets and six clock nets on the supply's layers"

# At most 300 existing instances of the partition may be moved or resized by the ECO.
[[goal]]
figure = "eco_changed_cells"
value = "cells_moved + cells_resized"
max = 300

[[mode]]
name = "func"
sdc = ["sdc/cep_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_engine.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition, as in revision A. Each port meets a flop of the top across the top's strip and a
# gap of at most 12 um, so half of each period stands outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The repeat cap reads bits 31:24 of the write data. Every other writable register is 16 bits wide or less, so
# bits 23:16 stay unread. They stay on the port because the bus is shared with the top.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]"]
reason = "no register of the engine holds bits 23:16 of the configuration write data"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low"
