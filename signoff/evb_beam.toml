include = "signoff/evb_beam.limits.toml"
design = "designs/evb_beam.json"

[files]
synth = "build/synth/evb_beam/evb_beam.v"
def = "build/evb_beam/final.def"
gds = "build/evb_beam/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[timing.port]]
name = "det_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_slgcp_1"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/evb_beam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_beam_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/evb_beam_bist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the core reset is asynchronous and released through the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer so that scan controls every reset pin"
