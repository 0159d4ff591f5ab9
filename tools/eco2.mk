# ECO 2 on release 2.0, included by the Makefile
# The patched RTL and bench are copies under build/eco2. gatesyn
# resynthesizes the copy with 2.0's script, constraints and threads, and
# laypnr rewires spare gates on the 2.0 final database in a flow variant of
# its own.

ECO2 = build/eco2
ECO2_VARIANT = eco2
ECO2_RTL_FILES = $(addprefix $(ECO2)/,$(RTL_SYNTH_FILES))
ECO2_BENCH_RTL = $(addprefix $(ECO2)/,$(BENCH_RTL))

.PHONY: eco2-patch

# Patched copies
$(STAMPS)/eco2_patch.sha: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)) eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch)

$(ECO2)/rtl/mle.sv: $(STAMPS)/eco2_patch.sha
	rm -rf $(ECO2)/rtl $(ECO2)/tb
	mkdir -p $(ECO2)
	cp -r rtl tb $(ECO2)/
	cd $(ECO2) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco2/rtl.patch
	if [ -f eco/eco2/tb.patch ]; then cd $(ECO2) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco2/tb.patch; fi

eco2-patch: $(ECO2)/rtl/mle.sv

# Bench on the patched copies
ECO2_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO2)/tb_run BENCH_RTL="$(ECO2_BENCH_RTL)" \
  BENCH_FILES="$(addprefix $(ECO2)/,$(BENCH_FILES))" BENCH_INCLUDES="$(addprefix $(ECO2)/,$(BENCH_INCLUDES))" \
  BENCH_INC=$(ECO2)/tb

# Synthesis of the patched RTL with 2.0's settings
ECO2_SYNTH = $(ECO2)/synth/mle.v

$(STAMPS)/eco2_synth.sha: $(ECO2)/rtl/mle.sv FORCE
	@$(STAMP) $@ $(ECO2_RTL_FILES) tools/synth.tcl constraints/mle_func.sdc -- $(THREADS)

$(ECO2_SYNTH): $(STAMPS)/eco2_synth.sha
	rm -rf $(ECO2)/synth
	mkdir -p $(ECO2)/synth
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(ECO2)/synth constraints/mle_func.sdc $(THREADS) $(ECO2_RTL_FILES) \
	  > $(ECO2)/synth/synth.log 2>&1 || (tail -20 $(ECO2)/synth/synth.log; exit 1)
	grep -E "^cells|^registers" $(ECO2)/synth/synth.log

.PHONY: eco2-synth eco2-nets eco2
eco2-synth: $(ECO2_SYNTH)

# Nets of the 2.0 layout netlist that the ECO connects to
ECO2_RESULTS = $(ORFS_WORK)/results/asap7/mle/$(ECO2_VARIANT)
ECO2_REPORTS = $(ORFS_WORK)/reports/asap7/mle/$(ECO2_VARIANT)
ECO2_ORFS = $(ORFS) FLOW_VARIANT=$(ECO2_VARIANT)
ECO2_LEFS = $(SCAN_LEFS)
ECO2_LIBS = $(filter-out %fakeram_256x128.lib %fakeregfile_128x64.lib,$(EQUIV_LIBS))

$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

$(STAMPS)/eco2_nets.sha: $(RESULTS)/6_final.v FORCE
	@$(STAMP) $@ $(RESULTS)/6_final.v eco/eco2/find_nets.py scripts/eco_cones.py

$(ECO2)/nets.json $(ECO2)/nets.tcl: $(STAMPS)/eco2_nets.sha
	mkdir -p $(ECO2)
	$(PYTHON) eco/eco2/find_nets.py $(RESULTS)/6_final.v --lef $(ECO2_LEFS) --liberty $(ECO2_LIBS) --out $(ECO2)/nets.json --tcl $(ECO2)/nets.tcl \
	  | tee $(ECO2)/nets.txt

eco2-nets: $(ECO2)/nets.json

# Layout: the edit on the 2.0 database, routing of the changed nets in a
# scratch database, the splice of their wiring into the edited DEF, then the
# flow's final report and GDS merge. Each step saves its database.
ECO2_TOP_LAYER = M3

$(STAMPS)/eco2_edit.sha: $(ECO2)/nets.json $(RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO2)/nets.json $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef eco/eco2/edit.tcl

$(ECO2_RESULTS)/eco2_1_edit.def: $(STAMPS)/eco2_edit.sha
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_0_start.sdc
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2/edit.tcl RUN_LOG_NAME_STEM=eco2_edit ECO2_NETS=$(abspath $(ECO2)/nets.tcl) ECO2_SPEF=$(abspath $(RESULTS)/6_final.spef) \
	  > $(ECO2)/edit.log 2>&1 || (tail -30 $(ECO2)/edit.log; exit 1)
	cat $(ECO2_REPORTS)/eco2_edit.rpt

$(ECO2_RESULTS)/eco2_1_trim.def: $(ECO2_RESULTS)/eco2_1_edit.def eco/eco2/trim.py
	$(PYTHON) eco/eco2/trim.py $< $(ECO2_RESULTS)/eco2_pin_changes.txt $@

$(STAMPS)/eco2_route.sha: $(ECO2_RESULTS)/eco2_1_trim.def FORCE
	@$(STAMP) $@ $(STAMPS)/eco2_edit.sha eco/eco2/trim.py eco/eco2/route.tcl -- $(ECO2_TOP_LAYER)

$(ECO2_RESULTS)/eco2_2_scratch.def: $(STAMPS)/eco2_route.sha
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2/route.tcl RUN_LOG_NAME_STEM=eco2_route ECO2_TOP_LAYER=$(ECO2_TOP_LAYER) \
	  > $(ECO2)/route.log 2>&1 || (tail -30 $(ECO2)/route.log; exit 1)
	grep -E "ECO 2:|Number of violations|Total wire length" $(ECO2)/route.log | tail -6

$(ECO2_RESULTS)/eco2_3_route.def: $(ECO2_RESULTS)/eco2_2_scratch.def eco/eco2/splice.py
	$(PYTHON) eco/eco2/splice.py $(ECO2_RESULTS)/eco2_1_trim.def $< $(ECO2_RESULTS)/eco2_route_nets.txt $(ECO2_RESULTS)/eco2_pin_changes.txt $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/eco2_3_route.def eco/eco2/final.tcl
	$(ECO2_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco2/final.tcl RUN_LOG_NAME_STEM=eco2_final > $(ECO2)/final_db.log 2>&1 \
	  || (tail -30 $(ECO2)/final_db.log; exit 1)
	cp $(ECO2_RESULTS)/eco2_0_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	grep -E "ANT-000[12]|violations" $(ECO2)/final_db.log | tail -3

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-gds > $(ECO2)/final.log 2>&1 || (tail -30 $(ECO2)/final.log; exit 1)

$(ECO2_RESULTS)/6_final.def $(ECO2_RESULTS)/6_final.v $(ECO2_RESULTS)/6_final.spef: $(ECO2_RESULTS)/6_final.gds ;

eco2: $(ECO2_RESULTS)/6_final.gds eco2-patch
	@echo "eco2: $(ECO2_RESULTS)/6_final.def and .gds"
