# Engine partition sign-off
include = "signoff/cep_engine.limits.toml"
design = "designs/cep_engine.json"

# The layout stages write the routed database and GDS under these names.
[files]
synth = "build/cep_engine/1_synth.v"
def = "build/cep_engine/9_final.def"
gds = "build/cep_engine/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cep_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_engine.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets of the partition. Each port meets a flop of the top across the top's strip and a gap of at most
# 12 um, so half of each period stands outside.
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

# Every register that the engine lets the configuration bus write is 16 bits wide or less, so it reads only
# bits 15:0 of the write data. The other bits stay on the port because the bus is shared with the top.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the engine's writable registers are at most 16 bits wide; bits 31:16 of the configuration write data have no register behind them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low"
