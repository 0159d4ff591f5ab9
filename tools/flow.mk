# Tool commands of the flow, included by the Makefile

GATESYN = gatesyn
LAYPNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
POPPY = poppy
THREADS = 6

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/mle_func.sdc $(THREADS) $(RTL_SYNTH_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|worst slack|^cells|^registers" $(SYNTH_DIR)/synth.log

# Layout
# laypnr takes the flow's OpenROAD scripts. The placer's seed is pinned. The
# tree builder is held to a skew bound, else it spends skew on timing, and
# builds with LVT buffers of high drive to keep the insertion delay, and with
# it the derated part of each port path, short.
ORFS_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST))
PLACE_TOOL_ARGS = PNR_SEED=1
CTS_TOOL_ARGS = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -max_skew 30 -sink_clustering_size 30 -sink_clustering_max_diameter 50 -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}'

# Equivalence of a layout stage's netlist with the RTL
# The reference drops the scan outputs, which the RTL ties low, and the job
# holds scan_en at 0. With two clocks the glitch rule is off. The RTL leaves
# some reads past the end of arrays open (x), so the netlist may take any
# value there.
EQUIV_STAGE ?= 3_place
EQUIV_WORK = $(EQUIV_DIR)/$(EQUIV_STAGE)
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

equivalence: $(EQUIV_WORK)/net/mle.v $(SYNTH_NETLIST)
	rm -rf $(EQUIV_WORK)/ref $(EQUIV_WORK)/stages $(EQUIV_WORK)/job.yaml $(EQUIV_WORK)/report.json
	mkdir -p $(EQUIV_WORK)/ref
	cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/stages
	$(GATESYN) ref --top mle $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/ref/findings.txt -o $(EQUIV_WORK)/ref/ref.v $(RTL_SYNTH_FILES) > $(EQUIV_WORK)/ref/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/mle.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: 'mle'" \
	  "verilog_design2_top: 'mle'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "reset: {rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['stages']" \
	  "report_json: report.json" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 2400" > $(EQUIV_WORK)/job.yaml
	cd $$(realpath $(EQUIV_WORK)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -v "search is at work" eqcheck.log | tail -8; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)
