include = ["signoff/puppis_evb_125.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb_125.json"

[files]
synth = "build/synth/puppis_evb/puppis_evb.v"
def = "build/puppis_evb/final.def"
gds = "build/puppis_evb/final.gds"

[decks]
extra_rules = false

# The partition by the views made from the parasitics of its own sign-off run at this
# grade; an early run before that run exists takes the flow's (-D beam_views=build/evb_beam/views).
[vars]
beam_views = "build/views/evb_beam/125"

[[macro]]
name = "evb_beam"
lef = "build/evb_beam/views/evb_beam.lef"
gds = "build/evb_beam/final.gds"
lib = { slow = "$beam_views/evb_beam_slow.lib", typical = "$beam_views/evb_beam_typ.lib", fast = "$beam_views/evb_beam_fast.lib" }
report = "build/signoff/evb_beam_125/report.json"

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

# Each partial write of the strobes run is answered SLVERR and leaves its target as it
# was: 15 strobe patterns at five kinds of address.
[[goal]]
figure = "bench_refused_writes"
min = 75

# The testbench must catch partial writes taken as full ones.
[[fault]]
patch = "tests/cases/refusal_off.patch"
fails = "bench"

# The holdoff run lowers HOLDOFF while records flow, so a partition that miscounts or
# drops late records must fail it.
[[fault]]
patch = "tests/cases/holdoff_extra_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/holdoff_drop_late.patch"
fails = "bench"

# A host write of a transit offset performed while the loop steers must not be lost,
# and a det_time jump must not hold the records stamped before it.
[[fault]]
patch = "tests/cases/loop_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/jump_stale_ignored.patch"
fails = "bench"

# Each reset asserts at its own clock's edges, two edges after its pin, and a request
# cut off by the core reset is answered once, with SLVERR.
[[fault]]
patch = "tests/cases/reset_sync_async.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/reset_sync_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/axil_reset_okay.patch"
fails = "bench"

# A partition whose clock was stopped is in reset at the top's edges in reset.
[[fault]]
patch = "tests/cases/partition_reset_raw.patch"
fails = "bench"
