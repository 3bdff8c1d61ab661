# Predicate partition sign-off, 1 GHz spare-cell base
include = "signoff/cep_predicate_1ghz-spare.limits.toml"
name = "cep_predicate_1ghz-spare"
design = "designs/cep_predicate_1ghz.json"

# The base is revision B's RTL, laid out anew with spare cells in build/1ghz_spare.
[files]
synth = "build/1ghz_spare/cep_predicate/1_synth.v"
def = "build/1ghz_spare/cep_predicate/9_final.def"
gds = "build/1ghz_spare/cep_predicate/9_final.gds"

# The base drops into the released column's place at the top, so its die, core and pins are the released routed
# column's. Everything inside the outline is laid out anew.
[frozen]
start = "build/cep_predicate/9_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the spare-cell base keeps the released predicate column's outline and pins"

[[mode]]
name = "func"
sdc = ["sdc/cep_predicate_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_predicate_1ghz.sdc"]

# Port budgets of the partition. evt_rst_n is the top's rst_n pin, with the top's 40% and 230 ps for the top's
# wire to this column outside. The top drives rst_n from one flop at the port mouth, so 30% of each period stands
# outside it. The event ports keep the top's 65% and add 20 ps for the top's wire from its west pins. Each other
# port meets a flop of the top across a gap of at most 12 um, so half of each period stands outside.
[[timing.port]]
name = "evt_rst_n"
modes = ["func"]
input_ns = [0.0, 0.63]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "evt_rst_n"
modes = ["shift"]
input_ns = [0.0, 4.23]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 0.67]
output_ns = [0.0, 0.67]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties scan_out low"
