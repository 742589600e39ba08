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
odb = "build/flow/vnm_partition/final.odb"
gds = "build/flow/vnm_partition/final.gds"

# scan flops and both chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches two chains after global placement, so the RTL ties scan_out low and leaves scan_in unread"

# test_mode is part of the partition's scan port set, but the partition has no
# reset synchronizer to bypass: rst_n comes already synchronized from the top
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the interface gives every partition a test_mode pin, and only the top's reset synchronizers read it"

[[mode]]
name = "func"
sdc = ["constraints/vnm_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vnm_partition.shift.sdc"]
