include = ["signoff/puppis_evb.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb.json"

[files]
synth = "build/synth/puppis_evb/puppis_evb.v"
def = "build/puppis_evb/final.def"
gds = "build/puppis_evb/final.gds"

[decks]
extra_rules = false

# The partition as release 1.3.1 hands it off: its views made from the partition's own
# sign-off parasitics. Release 1.2's top is judged on them once, outside the release.
[[macro]]
name = "evb_beam"
lef = "build/evb_beam/views/evb_beam.lef"
gds = "build/evb_beam/final.gds"
lib = { slow = "build/views/evb_beam/115/evb_beam_slow.lib", typical = "build/views/evb_beam/115/evb_beam_typ.lib", fast = "build/views/evb_beam/115/evb_beam_fast.lib" }
report = "build/signoff/evb_beam/report.json"

# Port budgets in shift, at the grade's values
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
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
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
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

[[mode]]
name = "shift"
sdc = ["constraints/puppis_evb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/puppis_evb_bist.sdc"]

# Release 1.2 ignores the strobes
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so the byte offset is ignored, and every write is a full word whatever its strobes"
