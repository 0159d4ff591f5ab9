include = ["signoff/mle.limits.toml", "flow/ir/mle_sources.toml"]
design = "design.json"

[files]
synth = "build/mle/synth/mle.v"
def = "build/orfs/results/asap7/mle/base/6_final.def"
gds = "build/orfs/results/asap7/mle/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mle_shift.sdc"]

# SRAMs: the platform's abstracts and timing views, our own behavioural models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by place after global placement; the RTL ties the scan outputs low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset input reaches only the first stage of a two-flop reset synchronizer in its domain (rst_n on clk and on ring_clk, ring_rst_n on ring_clk); the logic and the port gating take their reset from registered copies of the second stage, which change together on one clock edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode a kit-cell bypass behind each synchronizer copy passes the reset input straight into the logic, so the tester drives reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ring_node.request_q*"]
gated_by = ["u_core_reset.copy_q*"]
reason = "ring access request, a level held until acknowledged, into the core through u_regs.u_request_sync, whose second stage is cleared by the core reset copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_q*"]
gated_by = ["u_regs.u_ring_node.u_core_reset.copy_q*"]
reason = "core acknowledge, a level held until the request falls, into the ring domain through u_regs.u_ring_node.u_acknowledge_sync, whose second stage is cleared while the node sees the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ring_node.launch_address_q*", "u_regs.u_ring_node.launch_data_q*", "u_regs.u_ring_node.launch_write_q*"]
gated_by = ["u_regs.u_request_sync.stage2*"]
reason = "request fields held stable from before the request rises until the acknowledge returns; the core takes them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data_q*", "u_regs.answer_status_q*"]
gated_by = ["u_regs.u_ring_node.u_acknowledge_sync.stage2*"]
reason = "answer held stable by the core while the acknowledge is high; the ring node takes it only once the synchronized acknowledge has risen"

# Header bits that the block does not use
[[allow]]
what = "unread_input"
names = ["hdr_data[16*]", "hdr_data[17*]", "hdr_data[18*]", "hdr_data[19*]", "hdr_data[2*]"]
reason = "header bits 255:160 are parser fields that the block ignores"

[[allow]]
what = "unread_input"
names = ["cpl0_data[4*]", "cpl0_data[5*]", "cpl0_data[6*]", "cpl1_data[4*]", "cpl1_data[5*]", "cpl1_data[6*]"]
reason = "completion bits 63:40 are DMA engine fields that the block ignores"

[power]
mode = "func"
