# Predicate partition sign-off
include = "signoff/cep_predicate.limits.toml"
design = "designs/cep_predicate.json"

# The layout stages write the routed database and GDS under these names.
[files]
synth = "build/cep_predicate/1_synth.v"
def = "build/cep_predicate/9_final.def"
gds = "build/cep_predicate/9_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cep_predicate.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_predicate.sdc"]

# Port budgets of the partition. The event ports keep the top's 765 ps and add 20 ps for the top's wire from its
# west pins. Each other port meets a flop of the top across a gap of at most 12 um, so half of each period stands
# outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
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
