include = ["signoff/evb_beam.limits.toml", "signoff/evb_beam.setup.toml"]
design = "designs/eco_beam.json"

[vars]
build = "build"
eco = "$build/eco/beam"

[files]
synth = "$eco/change/synth/evb_beam/evb_beam.v"
def = "$eco/evb_beam/final.def"
gds = "$eco/evb_beam/final.gds"

[frozen]
start = "$build/evb_beam/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the change is made in metal on the spare cells of the released partition"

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

