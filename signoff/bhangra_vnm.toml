include = "signoff/bhangra_vnm.limits.toml"
design = "designs/bhangra_vnm.json"

# the project's own model of the macro, with a plain write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
