# ECO 1 on release 1.0, included by the Makefile
# The patched RTL and bench are copies under build/eco1. gatesyn
# resynthesizes the copy with 1.0's script, constraints and threads, and
# laypnr edits the 1.0 final database in a flow variant of its own.

ECO1 = build/eco1
ECO1_VARIANT = eco1
ECO1_RESULTS = $(ORFS_WORK)/results/asap7/mle/$(ECO1_VARIANT)
ECO1_REPORTS = $(ORFS_WORK)/reports/asap7/mle/$(ECO1_VARIANT)
ECO1_LOGS = $(ORFS_WORK)/logs/asap7/mle/$(ECO1_VARIANT)
ECO1_RTL_FILES = $(addprefix $(ECO1)/,$(RTL_SYNTH_FILES))
ECO1_BENCH_RTL = $(addprefix $(ECO1)/,$(BENCH_RTL))
ECO1_SYNTH = $(ECO1)/synth/mle.v
ECO1_ORFS = $(ORFS) FLOW_VARIANT=$(ECO1_VARIANT)
ECO1_LEFS = $(wordlist 2,99,$(SCAN_LEFS))

.PHONY: eco1 eco1-patch eco1-synth eco1-bench eco1-bench-poppy eco1-bench-slots-fails eco1-bench-clear-lost-fails

# Patched copies
$(STAMPS)/eco1_patch.sha: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)) eco/eco1/rtl.patch eco/eco1/tb.patch

$(ECO1)/rtl/mle.sv: $(STAMPS)/eco1_patch.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)
	cp -r rtl tb $(ECO1)/
	cd $(ECO1) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco1/rtl.patch
	cd $(ECO1) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco1/tb.patch

eco1-patch: $(ECO1)/rtl/mle.sv

# Bench on the patched copies, in Verilator and in Poppy
ECO1_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO1)/tb_run BENCH_RTL="$(ECO1_BENCH_RTL)" \
  BENCH_FILES="$(addprefix $(ECO1)/,$(BENCH_FILES))" BENCH_INCLUDES="$(addprefix $(ECO1)/,$(BENCH_INCLUDES))" \
  BENCH_INC=$(ECO1)/tb

eco1-bench: eco1-patch
	$(ECO1_BENCH) bench

eco1-bench-poppy: eco1-patch
	$(ECO1_BENCH) bench-poppy

# A copy of the patched RTL whose counter also takes the renumbering
# operations that fill a free slot (tests/cases/renumber_slots_free.sed)
# must fail test=registers on the exact count after a pause in the header
# stream. The bench ends such a run normally, so its verdict is read from
# the log.
SLOTS_DIR = $(ECO1)/slots_free
SLOTS_RTL = $(addprefix $(SLOTS_DIR)/,$(BENCH_RTL))

eco1-bench-slots-fails: eco1-patch
	rm -rf $(SLOTS_DIR)
	mkdir -p $(SLOTS_DIR)/rtl/macros
	for file in $(BENCH_RTL); do cp $(ECO1)/$$file $(SLOTS_DIR)/$$file || exit 1; done
	sed -f tests/cases/renumber_slots_free.sed $(ECO1)/rtl/mle_pipeline.sv > $(SLOTS_DIR)/rtl/mle_pipeline.sv
	! cmp -s $(ECO1)/rtl/mle_pipeline.sv $(SLOTS_DIR)/rtl/mle_pipeline.sv
	$(ECO1_BENCH) bench-run BENCH_DIR=$(SLOTS_DIR)/tb BENCH_RTL="$(SLOTS_RTL)" RUN=test=registers \
	  > $(SLOTS_DIR)/run.log 2>&1 || true
	grep -v '^- ' $(SLOTS_DIR)/run.log | tail -n 1 | grep -qx 'BENCH FAIL'
	grep "ERROR.*after a pause: RENUMBER_SLOTS reads" $(SLOTS_DIR)/run.log
	@echo "eco1-bench-slots-fails: the broken counter fails the exact count as it must"

# A copy of the patched RTL whose clear of RENUMBER_SLOTS drops the increment
# that lands at its own edge (tests/cases/renumber_slots_clear_lost.sed) must
# fail test=registers on the clear placed at C of a forced operation. The
# bench ends such a run normally, so its verdict is read from the log.
CLEAR_LOST_DIR = $(ECO1)/slots_clear_lost
CLEAR_LOST_RTL = $(addprefix $(CLEAR_LOST_DIR)/,$(BENCH_RTL))

eco1-bench-clear-lost-fails: eco1-patch
	rm -rf $(CLEAR_LOST_DIR)
	mkdir -p $(CLEAR_LOST_DIR)/rtl/macros
	for file in $(BENCH_RTL); do cp $(ECO1)/$$file $(CLEAR_LOST_DIR)/$$file || exit 1; done
	sed -f tests/cases/renumber_slots_clear_lost.sed $(ECO1)/rtl/mle_regs.sv > $(CLEAR_LOST_DIR)/rtl/mle_regs.sv
	! cmp -s $(ECO1)/rtl/mle_regs.sv $(CLEAR_LOST_DIR)/rtl/mle_regs.sv
	$(ECO1_BENCH) bench-run BENCH_DIR=$(CLEAR_LOST_DIR)/tb BENCH_RTL="$(CLEAR_LOST_RTL)" RUN=test=registers \
	  > $(CLEAR_LOST_DIR)/run.log 2>&1 || true
	grep -v '^- ' $(CLEAR_LOST_DIR)/run.log | tail -n 1 | grep -qx 'BENCH FAIL'
	grep "ERROR.*RENUMBER_SLOTS cleared at C (edge [0-9]*) of a forced operation, header refused at edge [0-9]*: reads 0, expected 1" \
	  $(CLEAR_LOST_DIR)/run.log
	@echo "eco1-bench-clear-lost-fails: the counter that drops the increment of its clear's edge fails as it must"

# Synthesis of the patched RTL with 1.0's settings
$(STAMPS)/eco1_synth.sha: $(ECO1)/rtl/mle.sv FORCE
	@$(STAMP) $@ $(ECO1_RTL_FILES) tools/synth.tcl constraints/mle_func.sdc -- $(THREADS)

$(ECO1_SYNTH): $(STAMPS)/eco1_synth.sha
	rm -rf $(ECO1)/synth
	mkdir -p $(ECO1)/synth
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(ECO1)/synth constraints/mle_func.sdc $(THREADS) $(ECO1_RTL_FILES) \
	  > $(ECO1)/synth/synth.log 2>&1 || (tail -20 $(ECO1)/synth/synth.log; exit 1)
	grep -E "^cells|^registers" $(ECO1)/synth/synth.log

eco1-synth: $(ECO1_SYNTH)

# The patch: register by register against 1.0's synthesized netlist, cut at
# nets that the 1.0 layout still has
$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

$(STAMPS)/eco1_cones.sha: $(ECO1_SYNTH) $(SYNTH_NETLIST) $(RESULTS)/6_final.v FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(ECO1_SYNTH) $(RESULTS)/6_final.v scripts/eco_cones.py

$(ECO1)/patch.tcl: $(STAMPS)/eco1_cones.sha
	$(PYTHON) scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO1_SYNTH) --layout-netlist $(RESULTS)/6_final.v \
	  --lef $(ECO1_LEFS) --liberty $(filter-out %fakeram_256x128.lib %fakeregfile_128x64.lib,$(EQUIV_LIBS)) \
	  --out $(ECO1)/patch.json --tcl $@ --report $(ECO1)/patch.txt > $(ECO1)/patch.log 2>&1 \
	  || (tail -20 $(ECO1)/patch.log; exit 1)
	head -4 $(ECO1)/patch.txt

# Layout: edit, placement, clock, scan and global route in one session,
# then detailed route, antennas and fill, then the flow's final report and
# GDS merge. Each step saves its database.
$(STAMPS)/eco1_edit.sha: $(ECO1)/patch.tcl $(RESULTS)/6_final.odb FORCE
	@$(STAMP) $@ $(ECO1)/patch.tcl $(RESULTS)/6_final.odb eco/eco1/edit.tcl

$(ECO1_RESULTS)/eco1_4_groute.odb: $(STAMPS)/eco1_edit.sha
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_0_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/edit.tcl RUN_LOG_NAME_STEM=eco1_edit ECO_PATCH_TCL=$(abspath $(ECO1)/patch.tcl) \
	  > $(ECO1)/edit.log 2>&1 || (tail -30 $(ECO1)/edit.log; exit 1)
	grep -v "^  " $(ECO1_REPORTS)/eco1_edit.rpt

$(STAMPS)/eco1_route.sha: $(ECO1_RESULTS)/eco1_4_groute.odb FORCE
	@$(STAMP) $@ $(STAMPS)/eco1_edit.sha eco/eco1/route.tcl

$(ECO1_RESULTS)/6_1_fill.odb: $(STAMPS)/eco1_route.sha
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco1/route.tcl RUN_LOG_NAME_STEM=eco1_route > $(ECO1)/route.log 2>&1 \
	  || (tail -30 $(ECO1)/route.log; exit 1)
	grep -E "Number of violations|ANT-000[12]" $(ECO1)/route.log | tail -4

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_ORFS) do-6_report do-gds > $(ECO1)/final.log 2>&1 || (tail -30 $(ECO1)/final.log; exit 1)

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.spef: $(ECO1_RESULTS)/6_final.gds ;

eco1: $(ECO1_RESULTS)/6_final.gds eco1-patch
	@echo "eco1: $(ECO1_RESULTS)/6_final.def and .gds"

# Own checks on the ECO layout, as on 1.0's
.PHONY: eco1-check-floorplan eco1-check-bumps eco1-slvt eco1-clock-report eco1-scan-shift eco1-own-checks

eco1-check-floorplan: $(ECO1_RESULTS)/6_final.gds
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_eco1 \
	  CHECK_DB=$(ECO1_RESULTS)/6_final.odb CHECK_CONFIG=$(CURDIR)/flow/config.mk

# The committed feed points name the 1.0 DEF in their first line, so the
# comparison starts at the second
eco1-check-bumps: $(ECO1_RESULTS)/6_final.def
	mkdir -p $(ECO1)/bumps
	$(PYTHON) flow/ir/bumps.py $(ECO1_RESULTS)/6_final.def $(ECO1)/bumps/mle_sources.toml
	@diff -u <(tail -n +2 flow/ir/mle_sources.toml) <(tail -n +2 $(ECO1)/bumps/mle_sources.toml) > $(ECO1)/bumps/sources.diff \
	  || (head -20 $(ECO1)/bumps/sources.diff; echo "eco1-check-bumps: the ECO layout's feed points differ from 1.0's"; exit 1)
	@echo "eco1-check-bumps: the ECO layout's feed points equal 1.0's"

eco1-slvt: $(ECO1_RESULTS)/6_final.v
	$(PYTHON) scripts/slvt_share.py $(ECO1_SYNTH) $(ECO1_RESULTS)/6_final.v | tee $(ECO1)/slvt.txt

# The 1.0 placed layout, with no tree, still serves clock-report-fails
eco1-clock-report: $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory clock-report RESULTS=$(ECO1_RESULTS) CLOCK_DIR=$(ECO1)/clock -o $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory clock-report-fails CLOCK_DIR=$(ECO1)/clock

eco1-scan-shift: $(ECO1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift scan-shift-fails RESULTS=$(ECO1_RESULTS) SCAN_DIR=$(ECO1)/scan \
	  -o $(ECO1_RESULTS)/6_final.def

ECO1_SIGNOFF_OUT = build/signoff/mle_eco1

eco1-own-checks:
	status=0; \
	$(MAKE) --no-print-directory clock-drop ir-maps power-report power-report-fails views-check views-check-fails \
	  SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) IR_FIGURES=$(ECO1)/ir || status=1; \
	$(MAKE) --no-print-directory eco1-clock-report eco1-scan-shift || status=1; \
	exit $$status
