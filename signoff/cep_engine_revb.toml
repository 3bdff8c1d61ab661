# Engine partition sign-off, revision B
include = ["signoff/cep_engine.limits.toml", "signoff/cep_engine_revb.except.toml"]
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
# M2, M5 and M6, with via stacks through M3 and M4; [frozen] layers counts every wire on a layer, so the nets that the
# ECO routes anew or takes out, and the cap flops as new sinks of the clock tree, are excepted by name in
# signoff/cep_engine_revb.except.toml, which make writes from the ECO's own lists and checks before sign-off. The
# only clock net among them is the control gate's output.
[frozen]
start = "build/cep_engine/9_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]
reason = "the repeat cap adds eight flops to the leaf of the control register's clock gate, and the ECO routes its changed nets, and signal nets beside them that gave way, on the supply's layers"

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
