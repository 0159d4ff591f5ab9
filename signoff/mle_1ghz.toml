include = ["signoff/mle_1ghz.limits.toml", "flow/ir/mle_sources.toml"]
name = "mle_1ghz"
design = "design_1ghz.json"

# The function of the 1 GHz grade is rtl/ with the request gate, a copy that
# make writes under build/gate. Its layout is the trial at 1,000 ps, on which
# no sign-off has run, so every group past the bench waits for it.
[files]
synth = "build/trial1g/synth/mle.v"
def = "build/trial1g/orfs/results/asap7/mle/base/6_final.def"
gds = "build/trial1g/orfs/results/asap7/mle/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mle_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mle_shift.sdc"]

# SRAMs: the platform's abstracts, its timing views without power (make
# macro-views), so that each macro draws the fixed estimate of the limits,
# and our own behavioural models
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "build/mle/macro_views/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/mle/macro_views/fakeregfile_128x64.lib" }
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
names = [
  "hdr_data[255]", "hdr_data[254]", "hdr_data[253]", "hdr_data[252]",
  "hdr_data[251]", "hdr_data[250]", "hdr_data[249]", "hdr_data[248]",
  "hdr_data[247]", "hdr_data[246]", "hdr_data[245]", "hdr_data[244]",
  "hdr_data[243]", "hdr_data[242]", "hdr_data[241]", "hdr_data[240]",
  "hdr_data[239]", "hdr_data[238]", "hdr_data[237]", "hdr_data[236]",
  "hdr_data[235]", "hdr_data[234]", "hdr_data[233]", "hdr_data[232]",
  "hdr_data[231]", "hdr_data[230]", "hdr_data[229]", "hdr_data[228]",
  "hdr_data[227]", "hdr_data[226]", "hdr_data[225]", "hdr_data[224]",
  "hdr_data[223]", "hdr_data[222]", "hdr_data[221]", "hdr_data[220]",
  "hdr_data[219]", "hdr_data[218]", "hdr_data[217]", "hdr_data[216]",
  "hdr_data[215]", "hdr_data[214]", "hdr_data[213]", "hdr_data[212]",
  "hdr_data[211]", "hdr_data[210]", "hdr_data[209]", "hdr_data[208]",
  "hdr_data[207]", "hdr_data[206]", "hdr_data[205]", "hdr_data[204]",
  "hdr_data[203]", "hdr_data[202]", "hdr_data[201]", "hdr_data[200]",
  "hdr_data[199]", "hdr_data[198]", "hdr_data[197]", "hdr_data[196]",
  "hdr_data[195]", "hdr_data[194]", "hdr_data[193]", "hdr_data[192]",
  "hdr_data[191]", "hdr_data[190]", "hdr_data[189]", "hdr_data[188]",
  "hdr_data[187]", "hdr_data[186]", "hdr_data[185]", "hdr_data[184]",
  "hdr_data[183]", "hdr_data[182]", "hdr_data[181]", "hdr_data[180]",
  "hdr_data[179]", "hdr_data[178]", "hdr_data[177]", "hdr_data[176]",
  "hdr_data[175]", "hdr_data[174]", "hdr_data[173]", "hdr_data[172]",
  "hdr_data[171]", "hdr_data[170]", "hdr_data[169]", "hdr_data[168]",
  "hdr_data[167]", "hdr_data[166]", "hdr_data[165]", "hdr_data[164]",
  "hdr_data[163]", "hdr_data[162]", "hdr_data[161]", "hdr_data[160]"
]
reason = "header bits 255:160 are parser fields that the block ignores"

[[allow]]
what = "unread_input"
names = [
  "cpl0_data[63]", "cpl0_data[62]", "cpl0_data[61]", "cpl0_data[60]",
  "cpl0_data[59]", "cpl0_data[58]", "cpl0_data[57]", "cpl0_data[56]",
  "cpl0_data[55]", "cpl0_data[54]", "cpl0_data[53]", "cpl0_data[52]",
  "cpl0_data[51]", "cpl0_data[50]", "cpl0_data[49]", "cpl0_data[48]",
  "cpl0_data[47]", "cpl0_data[46]", "cpl0_data[45]", "cpl0_data[44]",
  "cpl0_data[43]", "cpl0_data[42]", "cpl0_data[41]", "cpl0_data[40]",
  "cpl1_data[63]", "cpl1_data[62]", "cpl1_data[61]", "cpl1_data[60]",
  "cpl1_data[59]", "cpl1_data[58]", "cpl1_data[57]", "cpl1_data[56]",
  "cpl1_data[55]", "cpl1_data[54]", "cpl1_data[53]", "cpl1_data[52]",
  "cpl1_data[51]", "cpl1_data[50]", "cpl1_data[49]", "cpl1_data[48]",
  "cpl1_data[47]", "cpl1_data[46]", "cpl1_data[45]", "cpl1_data[44]",
  "cpl1_data[43]", "cpl1_data[42]", "cpl1_data[41]", "cpl1_data[40]"
]
reason = "completion bits 63:40 are DMA engine fields that the block ignores"

[power]
mode = "func"
