include = "signoff/bhangra_vnm.limits.toml"
design = "designs/bhangra_vnm.json"

# the project's own model of the macro, with a plain write
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Clock, reset and test ports in the functional mode. The resets are
# asynchronous into their synchronizers, and the test ports are held by case
# analysis, so only the driver and load bind here.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the bank partition, hardened at its own level
[[macro]]
name = "vnm_partition"

[files]
synth = "build/flow/bhangra_vnm/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/bhangra_vnm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhangra_vnm.shift.sdc"]
