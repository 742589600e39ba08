include = "signoff/vnm_partition.limits.toml"
design = "designs/vnm_partition.json"

# the project's own model of the macro, with a plain write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
