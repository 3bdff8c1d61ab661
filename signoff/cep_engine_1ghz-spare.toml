# Engine partition sign-off, 1 GHz spare-cell base
include = "signoff/cep_engine_1ghz-spare.limits.toml"
name = "cep_engine_1ghz-spare"
design = "designs/cep_engine_1ghz.json"

# The base is revision B's RTL, laid out anew with spare cells in build/1ghz_spare.
[files]
synth = "build/1ghz_spare/cep_engine/1_synth.v"
def = "build/1ghz_spare/cep_engine/9_final.def"
gds = "build/1ghz_spare/cep_engine/9_final.gds"

# The base drops into the released engine's place at the top, so its die, core and pins are the released
# routed engine's. Everything inside the outline is laid out anew.
[frozen]
start = "build/cep_engine/9_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the spare-cell base keeps the released engine's outline and pins"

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
