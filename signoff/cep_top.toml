# Top level sign-off
include = "signoff/cep_top.limits.toml"
design = "designs/cep_top.json"

# The layout stages write the routed database and GDS under these names.
[files]
synth = "build/cep_top/1_synth.v"
def = "build/cep_top/6_final.def"
gds = "build/cep_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cep_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/cep_top.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "cep_engine"
lef = "build/cep_engine/cep_engine.lef"
gds = "build/cep_engine/6_final.gds"
lib = { slow = "build/cep_engine/cep_engine_slow.lib", typical = "build/cep_engine/cep_engine_typical.lib", fast = "build/cep_engine/cep_engine_fast.lib" }

[[macro]]
name = "cep_predicate"
lef = "build/cep_predicate/cep_predicate.lef"
gds = "build/cep_predicate/6_final.gds"
lib = { slow = "build/cep_predicate/cep_predicate_slow.lib", typical = "build/cep_predicate/cep_predicate_typical.lib", fast = "build/cep_predicate/cep_predicate_fast.lib" }

# Ports that the specification gives no budget. rst_n is released synchronously to clk with 40% of the period
# outside, ring_rst_n like the ring data, and each scan chain has 40% of its clock's period outside. In shift
# every port has at least 40% of the 10 ns period outside.
[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4704]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4704]
output_ns = [0.0, 0.4704]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement; the RTL ties the top's and the partitions' scan_out low"
