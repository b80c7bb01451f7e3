include = ["signoff/evb_beam_125.limits.toml", "signoff/evb_beam.setup.toml"]
design = "designs/evb_beam_125.json"

[files]
synth = "build/synth/evb_beam/evb_beam.v"
def = "build/evb_beam/final.def"
gds = "build/evb_beam/final.gds"

[[timing.port]]
name = "det_*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "sg13g2_slgcp_1"
load_ff = 10

# Boundary budgets at 125 MHz: the top's share of each group's worst path in flat timing.
[[timing.port]]
name = "rec_ready"
modes = ["func", "bist"]
input_ns = [0.0, 1.35]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.85]
output_ns = [0.0, 4.10]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ts_now*"
modes = ["func", "bist"]
input_ns = [0.0, 4.65]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "transit_*"
modes = ["func", "bist"]
input_ns = [0.0, 2.75]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "busy"
modes = ["func", "bist"]
output_ns = [0.0, 2.80]
driver = "sg13g2_buf_4"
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
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/evb_beam_shift.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "bist"
sdc = ["constraints/evb_beam_bist.sdc"]
vars = { SPEED_GRADE = "125" }


# The partition testbench must catch a det_time jump that holds the records stamped
# before it, and a partition that enters reset one edge after its rst_n falls.
[[fault]]
patch = "tests/cases/jump_stale_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/beam_reset_late.patch"
fails = "bench"
