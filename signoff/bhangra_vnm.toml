include = ["signoff/bhangra_vnm.limits.toml", "signoff/bhangra_vnm.bumps.toml"]
design = "designs/bhangra_vnm.json"

# the top holds eight routed partitions, so every tool gets four times its time-out
patience = 4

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

# the bank partition, hardened at its own level: the routed partition's
# abstract and layout, and its timing views written one corner a session
[[macro]]
name = "vnm_partition"
lef = "build/flow/vnm_partition/views/vnm_partition.lef"
gds = "build/flow/vnm_partition/final.gds"
lib = { slow = "build/flow/vnm_partition/views/vnm_partition_SS.lib", typical = "build/flow/vnm_partition/views/vnm_partition_TT.lib", fast = "build/flow/vnm_partition/views/vnm_partition_FF.lib" }

[files]
synth = "build/flow/bhangra_vnm/synth.v"
odb = "build/flow/bhangra_vnm/final.odb"
gds = "build/flow/bhangra_vnm/final.gds"

# scan flops and all seventeen chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches seventeen chains after global placement, so the RTL passes each partition's chains straight to the ports, ties scan_out[16] low and leaves scan_in[16] unread"

[[mode]]
name = "func"
sdc = ["constraints/bhangra_vnm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bhangra_vnm.shift.sdc"]
