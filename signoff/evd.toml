include = "signoff/evd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/evd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
