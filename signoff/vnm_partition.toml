include = "signoff/vnm_partition.limits.toml"
design = "designs/vnm_partition.json"

# the project's own model of the macro, with a plain write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Port budgets of the partition: every table port is a register at the pin,
# and the top's repeater stage takes 650 ps of the cycle on either side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[files]
synth = "build/flow/vnm_partition/synth.v"
odb = "build/flow/vnm_partition/place.odb"

[[mode]]
name = "func"
sdc = ["constraints/vnm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vnm_partition.shift.sdc"]
