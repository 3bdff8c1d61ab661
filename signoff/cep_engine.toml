# Engine partition sign-off
include = "signoff/cep_engine.limits.toml"
design = "designs/cep_engine.json"

# The layout stages write the routed database and GDS under these names.
[files]
synth = "build/cep_engine/1_synth.v"
def = "build/cep_engine/6_final.def"
gds = "build/cep_engine/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low"
