include = "signoff/dscd.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

# SPARE CELLS
# The final layout is the held layout with spare cells placed in its free sites and a hold
# round on top: the held layout's cells keep their places, and the pins, their order and the
# outline are unchanged.
[files]
synth = "$flow/synth/synth.v"
def = "$flow/final.def"

[frozen]
start = "$flow/held.def"
keep = ["pins", "pin_order", "outline", "placement"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]
