include = ["signoff/evb_beam.limits.toml", "signoff/evb_beam.setup.toml"]
design = "designs/evb_beam.json"

[files]
synth = "build/synth/evb_beam/evb_beam.v"
def = "build/evb_beam/final.def"
gds = "build/evb_beam/final.gds"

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


# The partition testbench must catch a det_time jump that holds the records stamped
# before it, and a partition that enters reset one edge after its rst_n falls.
[[fault]]
patch = "tests/cases/jump_stale_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/beam_reset_late.patch"
fails = "bench"
