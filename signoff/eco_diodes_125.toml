include = ["signoff/puppis_evb_125.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb_125.json"

[vars]
build = "build"
eco = "$build/eco/diodes"

[files]
synth = "$build/synth/puppis_evb/puppis_evb.v"
def = "$eco/puppis_evb/final.def"
gds = "$eco/puppis_evb/final.gds"

[frozen]
start = "$build/puppis_evb/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "the test ECO joins spare diodes to two input nets of the released top in metal alone"

[decks]
extra_rules = false

[[macro]]
name = "evb_beam"
lef = "$build/evb_beam/views/evb_beam.lef"
gds = "$build/evb_beam/final.gds"
lib = { slow = "$build/evb_beam/views/evb_beam_slow.lib", typical = "$build/evb_beam/views/evb_beam_typ.lib", fast = "$build/evb_beam/views/evb_beam_fast.lib" }
report = "$build/signoff/evb_beam_125/report.json"

# Port budgets in shift, at the grade's values
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/puppis_evb_func.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "shift"
sdc = ["constraints/puppis_evb_shift.sdc"]
vars = { SPEED_GRADE = "125" }

[[mode]]
name = "bist"
sdc = ["constraints/puppis_evb_bist.sdc"]
vars = { SPEED_GRADE = "125" }

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"
