# Engine partition sign-off, 1 GHz grade, revision C
include = ["signoff/cep_engine_1ghz-revc.limits.toml", "signoff/cep_engine_1ghz-revc.except.toml"]
name = "cep_engine_1ghz-revc"
design = "designs/cep_engine_1ghz_revc.json"

# Revision C is revision B's RTL with DROP_PEAK, built in metal alone on the spare-cell base engine in
# build/1ghz_revc.
[files]
synth = "build/1ghz_revc/cep_engine/1_synth.v"
def = "build/1ghz_revc/cep_engine/9_final.def"
gds = "build/1ghz_revc/cep_engine/9_final.gds"

# The ECO only connects spare cells of the routed spare-cell base and routes the nets that it changes, so the base's
# cells, fill, clock tree, pins and outline stay as they are, and every wire and via on M1 to M6 too, the supply
# grid among them, except the nets whose routes the ECO changes: its own nets, the tie nets of the spares it takes,
# the nets of the base's registers and gates that it reads or takes over, and signal nets beside them that gave way
# to its routes. signoff/cep_engine_1ghz-revc.except.toml names them, which make writes from the ECO's own list and
# checks before sign-off; no clock net is among them.
[frozen]
start = "build/1ghz_spare/cep_engine/9_final.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6"]
reason = "revision C connects spare cells in metal alone and reroutes only the nets that it changes and those that gave way to them"

# No cell may be added, removed, moved or resized.
[[goal]]
figure = "eco_cell_changes"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["sdc/cep_engine_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_engine_1ghz.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition. The top drives rst_n from one flop at the port mouth, so 30% of each period
# stands outside it. Every other port meets a flop of the top across the top's strip and a gap of at most 12 um,
# so half of each period stands outside.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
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
