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

# header bits that both formats fix at zero, and the two fixed bits of the
# UDP source port
[[allow]]
what = "constant_output"
names = [
    "tx0_rsp_header[0]", "tx0_rsp_header[1]", "tx0_rsp_header[2]", "tx0_rsp_header[3]", "tx0_rsp_header[4]", "tx0_rsp_header[5]",
    "tx0_rsp_header[6]", "tx0_rsp_header[7]", "tx0_rsp_header[32]", "tx0_rsp_header[33]", "tx0_rsp_header[34]", "tx0_rsp_header[37]",
    "tx0_rsp_header[39]", "tx0_rsp_header[41]", "tx0_rsp_header[43]", "tx0_rsp_header[44]", "tx0_rsp_header[47]", "tx0_rsp_header[48]",
    "tx0_rsp_header[49]", "tx0_rsp_header[50]", "tx0_rsp_header[51]", "tx0_rsp_header[52]", "tx0_rsp_header[53]", "tx0_rsp_header[54]",
    "tx0_rsp_header[55]", "tx0_rsp_header[56]", "tx0_rsp_header[57]", "tx0_rsp_header[58]", "tx0_rsp_header[60]", "tx0_rsp_header[61]",
    "tx0_rsp_header[62]", "tx0_rsp_header[63]", "tx0_rsp_udp_sport[14]", "tx0_rsp_udp_sport[15]", "tx1_rsp_header[0]", "tx1_rsp_header[1]",
    "tx1_rsp_header[2]", "tx1_rsp_header[3]", "tx1_rsp_header[4]", "tx1_rsp_header[5]", "tx1_rsp_header[6]", "tx1_rsp_header[7]",
    "tx1_rsp_header[32]", "tx1_rsp_header[33]", "tx1_rsp_header[34]", "tx1_rsp_header[37]", "tx1_rsp_header[39]", "tx1_rsp_header[41]",
    "tx1_rsp_header[43]", "tx1_rsp_header[44]", "tx1_rsp_header[47]", "tx1_rsp_header[48]", "tx1_rsp_header[49]", "tx1_rsp_header[50]",
    "tx1_rsp_header[51]", "tx1_rsp_header[52]", "tx1_rsp_header[53]", "tx1_rsp_header[54]", "tx1_rsp_header[55]", "tx1_rsp_header[56]",
    "tx1_rsp_header[57]", "tx1_rsp_header[58]", "tx1_rsp_header[60]", "tx1_rsp_header[61]", "tx1_rsp_header[62]", "tx1_rsp_header[63]",
    "tx1_rsp_udp_sport[14]", "tx1_rsp_udp_sport[15]"
]
reason = "the VXLAN header (RFC 7348) and the Geneve header without options (RFC 8926) both hold these bits at zero, and the UDP source port is {2'b11, flow_hash[13:0]}, so synthesis ties them"

# word address bits and the flow hash bits that the source port leaves out
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "tx0_req_flow_hash[14]", "tx0_req_flow_hash[15]", "tx1_req_flow_hash[14]", "tx1_req_flow_hash[15]"]
reason = "the registers are 32-bit words on word addresses, and the UDP source port takes only flow_hash[13:0]"

# clock-domain crossings between apb_pclk and clk, and the two resets
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_command_link.u_request_sync.d", "u_control.u_apb_slave.u_acknowledge_sync.d",
    "u_control.u_apb_slave.u_ready_sync.d", "u_control.u_apb_slave.u_busy_sync.d"]
reason = "the request, acknowledge, ready and busy levels of the command handshake each pass a two-flop vnm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "rst_n is asynchronous and enters the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1"]
reason = "apb_presetn is asynchronous and enters the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_write", "u_control.request_index", "u_control.request_wdata",
    "u_control.request_key", "u_control.request_value"]
to = ["u_control.command_write", "u_control.command_index", "u_control.command_wdata",
    "u_control.command_key", "u_control.command_value"]
reason = "the APB side holds the command fields from before the request rises until the acknowledge, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_rdata", "u_control.response_error"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the core holds the response from before the acknowledge rises until the request falls, and the APB side loads it on the synchronized acknowledge; the response registers have no reset and load only when a command completes, so a core reset that clears the acknowledge before the APB side sees it fall leaves the response as it was"

# the core scan inputs where each chain enters its partition, in the
# functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "the tester holds scan_in[0] to scan_in[15] still in the functional mode, and with scan_en at 0 a partition reads no scan input (its equiv check proves the routed partition equal, with scan_en at 0, to its synthesized netlist, which reads none); the functional SDC leaves these wires untimed for setup for that reason"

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
