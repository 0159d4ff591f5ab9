# Sakata-MLE build
# A stage is redone when the content of what it reads changes: each stage has
# a stamp in build/stamps with the sum of its inputs, rewritten only when the
# sum moves.

SHELL := bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD = build/mle
STAMPS = build/stamps
EQUIV_DIR = $(BUILD)/equiv
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mle.v
REPORTS = $(BUILD)/reports
FLOW_SDC = $(BUILD)/mle_flow.sdc
ORFS_WORK = build/orfs
RESULTS = $(ORFS_WORK)/results/asap7/mle/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/mle/base
RTL_SYNTH_FILES = $(sort $(wildcard rtl/*.sv))
STAMP = $(PYTHON) flow/stamp.py

include tools/flow.mk
include tools/bench.mk

# The platform's own list overwrites a design's, so ours goes on the command
# line. DFFHQx4 has no scan twin, and scan flops come only from the swap step.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_HOME=$(FLOW_HOME) \
  SDC_FILE=$(abspath $(FLOW_SDC)) MLE_FLOW_SDC=$(abspath $(FLOW_SDC)) \
  DONT_USE_CELLS='$(DONT_USE)' $(ORFS_TOOL_ARGS) $(PLACE_TOOL_ARGS) $(CTS_TOOL_ARGS) $(ORFS_EXTRA)
ORFS_SETTINGS = $(DONT_USE) $(ORFS_TOOL_ARGS) $(ORFS_EXTRA)

.PHONY: all ci ci-signoff ci-function ci-function-1ghz synth floorplan place ci-flow ci-checks early check-floorplan check-floorplan-final check-floorplan-fails \
  slvt slvt-fails cts route final gds views signoff outline model FORCE
all: place

FORCE:

# Stamps
$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_SYNTH_FILES) tools/synth.tcl constraints/mle_func.sdc -- $(THREADS)

$(FLOW_SDC): constraints/mle_func.sdc flow/layout.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

$(STAMPS)/synth_odb.sha: $(SYNTH_NETLIST) $(FLOW_SDC) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk -- $(ORFS_SETTINGS)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth_odb.sha FORCE
	@$(STAMP) $@ $< flow/pins.tcl flow/macros.tcl flow/port_regions.tcl flow/tapcell.tcl flow/scan_swap.tcl flow/pdn.tcl

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	@$(STAMP) $@ $< flow/place_skip_io.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_global.tcl flow/spare_ring.tcl flow/port_buffers.tcl flow/place_repair.tcl -- $(PLACE_TOOL_ARGS)

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@$(STAMP) $@ $< flow/cts_pre.tcl flow/cts_post.tcl -- $(CTS_TOOL_ARGS)

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	@$(STAMP) $@ $<

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	@$(STAMP) $@ $< flow/final_pre.tcl

# Synthesis
synth: $(SYNTH_NETLIST)

outline: $(SYNTH_NETLIST)
	OUTLINE_NETLIST=$(SYNTH_NETLIST) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

# Layout stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth_odb.sha
	$(ORFS) do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha | $(RESULTS)/5_route.odb
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Reports of a stage: timing at the slow corner, DEF and picture
$(REPORTS)/%.timing: $(RESULTS)/%.odb
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_$* REPORT_STAGE=$* > $(REPORTS)/$*.log 2>&1
	cp $(ORFS_REPORTS)/timing_$*.rpt $@
	head -1 $@

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=def_$* DEF_STAGE=$*

$(REPORTS)/%.png: $(RESULTS)/%.def
	mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE="$$(command -v openroad) -gui" RUN_SCRIPT=$(CURDIR)/flow/picture.tcl RUN_LOG_NAME_STEM=picture_$* \
	  PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) $(if $(filter 6_final,$*),PICTURE_ZOOM_PNG=$(abspath $(REPORTS)/6_final_spares.png))

$(REPORTS)/%.congestion: $(RESULTS)/%.odb
	mkdir -p $(REPORTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_congestion.tcl RUN_LOG_NAME_STEM=congestion_$* REPORT_STAGE=$* > $@ 2>&1
	grep -E "Total|overflow" $@ | tail -4

# Failing paths of a stage, grouped by start and end unit. PATHS_SLACK_MAX
# takes in paths that pass by up to so many ps, in a folder of their own.
PATHS_SLACK_MAX ?= 0
PATHS_DIR = $(REPORTS)/paths_$(1)$(if $(filter 0,$(PATHS_SLACK_MAX)),,_within_$(PATHS_SLACK_MAX))

$(call PATHS_DIR,%)/paths.tsv: $(RESULTS)/%.odb flow/trial_paths.tcl
	mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/trial_paths.tcl RUN_LOG_NAME_STEM=paths_$* REPORT_STAGE=$* \
	  PATHS_OUT=$(abspath $(dir $@)) PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) > $(dir $@)/paths.log 2>&1 \
	  || (tail -20 $(dir $@)/paths.log; exit 1)
	grep -E "^(endpoints up to|header inputs|count registers)" $(dir $@)/paths.log
	$(PYTHON) scripts/path_groups.py $@ | tee $(dir $@)/groups.txt

synth_odb: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb $(REPORTS)/2_floorplan.png
place: $(RESULTS)/3_place.odb $(REPORTS)/3_place.timing $(REPORTS)/3_place.png
cts: $(RESULTS)/4_cts.odb $(REPORTS)/4_cts.timing
route: $(RESULTS)/5_route.odb $(REPORTS)/5_route.timing
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def
gds: $(RESULTS)/6_final.gds

# SRAM views for the sign-off's power
# The requirements take 5 mW for each 256x128 SRAM and 3 mW for each
# register file for the drop analysis, and the sign-off adds those estimates
# to what the macros' Liberty views give. Its configurations therefore read
# copies of the views without power, with the same timing.
MACRO_VIEWS = $(BUILD)/macro_views
MACRO_VIEW_FILES = $(MACRO_VIEWS)/fakeram_256x128.lib $(MACRO_VIEWS)/fakeregfile_128x64.lib

$(MACRO_VIEWS)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	mkdir -p $(MACRO_VIEWS)
	$(PYTHON) scripts/macro_views.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEW_FILES)

# Checks
# The flow through placement, held to its constraints, macros and supplies
ci-checks: $(RESULTS)/3_place.odb
	$(ORFS) run NUM_CORES=$(CHECK_CORES) RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks CHECK_STAGE=3_place

# Continuous integration
# Sign-off's groups that read only the sources run beside the flow, and the
# checks of the placed layout follow in two rounds. Sign-off takes 7 cores
# and the flow 6. The early sign-off then takes 6 beside the other checks at
# 2 each, and equivalence 6 last, so the run stays within the machine's 15.
CI_SIGNOFF_CORES = 7
EARLY_CORES = 6
CHECK_CORES = 2

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-signoff ci-flow

# The function groups judge rtl/ and tb/, and the broken copies must fail
# beside them: both counter copies, stage 0 ordered by sequence values, the
# pass that runs on after its quarter empties, and rtl/ itself on the whole
# end of renumbering, which needs the request gate. The design and bench of
# level mle_1ghz run the 1 GHz list on the copy with the request gate at
# 1,000 ps, and the copies that must fail run again at that period, with the
# ring that keeps one phase beside them.
CI_FAILS = bench-slots-fails bench-clear-lost-fails bench-order-fails bench-pass-end-fails bench-nogate-fails

ci-signoff: gate-copy
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function bench-slots-fails bench-clear-lost-fails
	$(MAKE) --no-print-directory -j 3 --output-sync=target bench-order-fails bench-pass-end-fails bench-nogate-fails
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function-1ghz bench-ring-phase-fails
	$(MAKE) --no-print-directory -j 5 --output-sync=target BENCH_PERIOD_NS=1.000 $(CI_FAILS)

ci-function: macro-views
	signoff run signoff/mle.toml -j $(CI_SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-function-1ghz: gate-copy macro-views
	signoff run signoff/mle_1ghz.toml -j $(CI_SIGNOFF_CORES) --only design,bench --out build/signoff/ci_1ghz

ci-flow: place $(RESULTS)/3_place.def $(EQUIV_DIR)/3_place/net/mle.v
	$(MAKE) --no-print-directory -j 2 --output-sync=target early ci-checks check-floorplan check-floorplan-fails slvt slvt-fails
	$(MAKE) --no-print-directory spares spares-fails SPARES_DEF=$(RESULTS)/3_place.def
	$(MAKE) --no-print-directory equivalence

$(EQUIV_DIR)/%/net/mle.v: $(RESULTS)/%.odb
	mkdir -p $(dir $@)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/equiv_netlist.tcl RUN_LOG_NAME_STEM=equiv_netlist_$* \
	  NETLIST_STAGE=$* NETLIST_OUT=$(abspath $@)

early: $(RESULTS)/3_place.def macro-views
	signoff run signoff/mle.toml -j $(EARLY_CORES) --early $(RESULTS)/3_place.def

check-floorplan: $(RESULTS)/3_place.odb
	$(ORFS) run NUM_CORES=$(CHECK_CORES) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/config.mk

# The same on the final layout, whose routes it holds to M2 to M7
check-floorplan-final: $(RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  CHECK_DB=$(RESULTS)/6_final.odb CHECK_CONFIG=$(CURDIR)/flow/config.mk

# The same check on a database spoiled by tests/cases/floorplan_spoiled.tcl
# must fail, and for each of the four faults planted there.
check-floorplan-fails: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	! $(ORFS) run NUM_CORES=$(CHECK_CORES) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spoiled \
	  CHECK_DB=$(RESULTS)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/config.mk \
	  CHECK_SPOIL=$(CURDIR)/tests/cases/floorplan_spoiled.tcl > $(REPORTS)/check_floorplan_spoiled.log 2>&1
	grep -q "is turned R90" $(REPORTS)/check_floorplan_spoiled.log
	grep -q "5.00 um from the south core edge" $(REPORTS)/check_floorplan_spoiled.log
	grep -q "port hdr_valid is on the east edge" $(REPORTS)/check_floorplan_spoiled.log
	grep -q "chain 0 forks or breaks" $(REPORTS)/check_floorplan_spoiled.log
	@echo "check-floorplan-fails: the spoiled database fails as it must"

slvt: $(SYNTH_NETLIST) $(EQUIV_DIR)/3_place/net/mle.v
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/slvt_share.py $(SYNTH_NETLIST) $(EQUIV_DIR)/3_place/net/mle.v | tee $(REPORTS)/slvt.txt

slvt-fails:
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v; test $$? -eq 1

constraints/mle_views.sdc: constraints/mle_func.sdc
	sed -e '/^# Drivers and loads/,/^set_load/{/set_driving_cell/d}' \
	  -e '1s/.*/# Sakata-MLE functional mode for timing views, without port drivers/' $< > $@

# Hand-off views: GDS, abstract, Liberty and SPEF for each corner, netlist
# and the constraints of each mode, from the final layout.
VIEWS = $(BUILD)/views
VIEW_RESULTS = $(RESULTS)
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RESULTS_DIR=$(abspath $(VIEW_RESULTS)) VIEW_DIR=$(abspath $(VIEWS))

$(VIEWS)/shift_views.sdc: constraints/mle_shift.sdc
	mkdir -p $(VIEWS)
	sed -e '/^# Drivers and loads/,/^set_load/{/set_driving_cell/d}' $< > $@

views: $(VIEW_RESULTS)/6_final.gds constraints/mle_views.sdc $(VIEWS)/shift_views.sdc
	for corner in slow typical fast; do \
	  $(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_SDC=$(CURDIR)/constraints/mle_views.sdc || exit 1; \
	done
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift VIEW_CORNER=typical VIEW_MODE=shift VIEW_SDC=$(abspath $(VIEWS)/shift_views.sdc)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/mle.gds

# Each view read back in a fresh session: the abstract and every model with
# the netlist, each SPEF against it, each mode's SDC, and the GDS.
VIEW_LIBERTY = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: views-check views-check-fails
views-check:
	$(PYTHON) scripts/views_check.py --views $(VIEWS) --report $(VIEWS)/views_check.txt \
	  --tech-lef $(firstword $(SCAN_LEFS)) --cell-lefs $(wordlist 2,99,$(SCAN_LEFS)) \
	  --liberty-slow $(call VIEW_LIBERTY,SS) --liberty-typical $(call VIEW_LIBERTY,TT) --liberty-fast $(call VIEW_LIBERTY,FF)

# A copy of the views with hdr_valid moved to the north edge on M5, M9
# obstructed and the fast SPEF left out must fail on all three.
SPOILED_VIEWS = $(VIEWS)/spoiled
views-check-fails:
	rm -rf $(SPOILED_VIEWS)
	mkdir -p $(SPOILED_VIEWS)
	for view in $(VIEWS)/mle.gds $(VIEWS)/mle.v $(VIEWS)/mle_*.lib $(VIEWS)/mle_slow.spef $(VIEWS)/mle_typical.spef $(VIEWS)/mle_*.sdc; do \
	  ln -s $$(realpath $$view) $(SPOILED_VIEWS)/; \
	done
	sed -f tests/cases/views_hdr_valid_moved.sed $(VIEWS)/mle.lef > $(SPOILED_VIEWS)/mle.lef
	! $(MAKE) --no-print-directory views-check VIEWS=$(SPOILED_VIEWS) > $(SPOILED_VIEWS)/check.log 2>&1
	grep "^fail: missing view mle_fast.spef" $(SPOILED_VIEWS)/views_check.txt
	grep "^fail: lef: pin hdr_valid is on M5 at north, not M4 at west" $(SPOILED_VIEWS)/views_check.txt
	grep "^fail: lef: obstruction on M9 covers 100% of the outline" $(SPOILED_VIEWS)/views_check.txt
	@echo "views-check-fails: the spoiled views fail as they must"

# Bench on a broken renumbering engine
# A copy of the RTL whose engine ignores the unlink of its kept entry
# (tests/cases/renumber_unlink_missed.sed) must fail test=overflow, and on
# the engine's assertion that no placement meets the kept handle.
V3_DIR = build/tb/unlink_missed
V3_RTL = $(addprefix $(V3_DIR)/,$(BENCH_RTL))
V3_LINE = $(shell grep -n -B1 '!(best_valid_q && place_valid_q && place_handle_q == best_handle_q)' rtl/mle_renumber.sv | head -n 1 | cut -d- -f1)

.PHONY: bench-v3-fails
bench-v3-fails:
	rm -rf $(V3_DIR)
	mkdir -p $(V3_DIR)/rtl/macros
	for file in $(BENCH_RTL); do cp $$file $(V3_DIR)/$$file || exit 1; done
	sed -f tests/cases/renumber_unlink_missed.sed rtl/mle_renumber.sv > $(V3_DIR)/rtl/mle_renumber.sv
	! cmp -s rtl/mle_renumber.sv $(V3_DIR)/rtl/mle_renumber.sv
	! $(MAKE) --no-print-directory bench-run BENCH_DIR=$(V3_DIR)/tb BENCH_RTL="$(V3_RTL)" RUN=test=overflow \
	  > $(V3_DIR)/run.log 2>&1
	test -n "$(V3_LINE)"
	grep -E "mle_renumber.sv:$(V3_LINE).*Assertion failed|Assertion failed.*mle_renumber.sv:$(V3_LINE)" $(V3_DIR)/run.log
	@echo "bench-v3-fails: the broken engine fails on its kept-handle assertion as it must"

# The layout from synthesis, its own checks and views, the whole sign-off
# of level mle, then the own checks on its results: the drop at every clock
# buffer and an IR map of each rail from its voltage files, the power report
# at 1.25 times the virus power, the views read back, the clock report and
# the scan shift through every chain of the final netlist. Each own check
# runs in a make call of its own, whatever the sign-off and the checks before
# it gave, with its log in build/mle/own/NAME.log and a line PASS or FAIL in
# build/mle/own/results.txt; the target fails if any of them failed.
# SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_OUT = build/signoff/mle
IR_FIGURES = build/mle/ir
OWN_DIR = build/mle/own
SIGNOFF_FLAGS ?=
OWN_CHECKS = clock-drop ir-maps power-report power-report-fails views-check views-check-fails \
  clock-report clock-report-fails scan-shift scan-shift-fails

signoff: macro-views gds check-floorplan-final check-bumps check-bumps-fails slvt equivalence views spares spares-fails
	signoff run signoff/mle.toml $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

.PHONY: own-checks
own-checks:
	rm -rf $(OWN_DIR)
	mkdir -p $(OWN_DIR)
	status=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(OWN_DIR)/$$check.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  echo "$$result $$check" | tee -a $(OWN_DIR)/results.txt; \
	done; \
	test -s $(OWN_DIR)/results.txt || status=1; \
	exit $$status

clock-drop:
	mkdir -p $(IR_FIGURES)
	$(PYTHON) flow/ir/clock_drop.py --power-csv $(SIGNOFF_OUT)/ir/VDD.voltage.csv \
	  --ground-csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv --report $(IR_FIGURES)/clock_drop.txt $(SIGNOFF_OUT)/layout/final.def

ir-maps:
	mkdir -p $(IR_FIGURES)
	$(PYTHON) flow/ir/irmap.py --net VDD --nominal 0.7 $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(IR_FIGURES)/VDD.png
	$(PYTHON) flow/ir/irmap.py --net VSS --nominal 0.0 --supply 0.7 $(SIGNOFF_OUT)/ir/VSS.voltage.csv $(IR_FIGURES)/VSS.png

# Bump feed points
# The grid is fed at the bumps of the final die, so the committed feed points
# are made from the final DEF, and check-bumps fails while they differ from
# what that DEF gives. BUMP_SOURCES names the file that is compared.
BUMP_DEF = $(RESULTS)/6_final.def
BUMP_SOURCES ?= flow/ir/mle_sources.toml
BUMP_DIR = $(BUILD)/bumps

.PHONY: bumps check-bumps check-bumps-fails

bumps: $(BUMP_DEF)
	$(PYTHON) flow/ir/bumps.py $(BUMP_DEF) flow/ir/mle_sources.toml

check-bumps: $(BUMP_DEF)
	mkdir -p $(BUMP_DIR)
	$(PYTHON) flow/ir/bumps.py $(BUMP_DEF) $(BUMP_DIR)/mle_sources.toml
	@diff -u $(BUMP_SOURCES) $(BUMP_DIR)/mle_sources.toml > $(BUMP_DIR)/sources.diff \
	  || (head -20 $(BUMP_DIR)/sources.diff; echo "check-bumps: $(BUMP_SOURCES) differs from the feed points of $(BUMP_DEF); run make bumps"; exit 1)
	@echo "check-bumps: $(BUMP_SOURCES) matches $(BUMP_DEF)"

# A copy without one feed point must fail the same check.
check-bumps-fails: $(BUMP_DEF)
	mkdir -p $(BUMP_DIR)
	sed -f tests/cases/bumps_dropped.sed flow/ir/mle_sources.toml > $(BUMP_DIR)/dropped.toml
	! $(MAKE) --no-print-directory check-bumps BUMP_SOURCES=$(BUMP_DIR)/dropped.toml > $(BUMP_DIR)/dropped.log 2>&1
	grep "check-bumps: $(BUMP_DIR)/dropped.toml differs" $(BUMP_DIR)/dropped.log
	@echo "check-bumps-fails: the edited copy fails as it must"

# Virus window, its power by part, and the drop on each rail and at every
# clock buffer at the virus power and at 1.25 times it, on the DEF that the
# sign-off run read
POWER_DEF ?= $(SIGNOFF_OUT)/layout/final.def
POWER_REPORT = $(PYTHON) flow/ir/power_report.py --lef $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef

power-report:
	mkdir -p $(IR_FIGURES)
	$(POWER_REPORT) --report $(IR_FIGURES)/power_report.txt --buffers $(IR_FIGURES)/clock_buffers.csv \
	  --worst-table $(IR_FIGURES)/clock_buffers_worst.rst $(SIGNOFF_OUT) $(POWER_DEF)

# Spoiled copies of the run's outputs must fail: a garbled voltage line, a
# missing rail, and VSS 30 mV up everywhere.
SPOILED = $(IR_FIGURES)/spoiled
power-report-fails:
	$(PYTHON) tests/cases/power_spoiled.py $(SIGNOFF_OUT) $(SPOILED)
	! $(POWER_REPORT) --report $(SPOILED)/garbled.txt $(SPOILED)/garbled $(POWER_DEF) > /dev/null
	grep "^FAIL: .*VDD.voltage.csv line [0-9]*: cannot read 'garbled'" $(SPOILED)/garbled.txt
	! $(POWER_REPORT) --report $(SPOILED)/missing.txt $(SPOILED)/missing $(POWER_DEF) > /dev/null
	grep "^FAIL: cannot read .*VSS.voltage.csv" $(SPOILED)/missing.txt
	! $(POWER_REPORT) --report $(SPOILED)/hot.txt $(SPOILED)/hot $(POWER_DEF) > /dev/null
	grep "^FAIL: VSS drops .* over 3%" $(SPOILED)/hot.txt
	grep "^FAIL: [0-9]* clock buffers over 2%" $(SPOILED)/hot.txt
	@echo "power-report-fails: the spoiled outputs fail as they must"

# Pictures of the final layout and of the sign-off run for the documents,
# and the scan chain lengths for the integration notes
FIGURES_DIR ?= doc/figures

figures: $(REPORTS)/6_final.png ir-maps
	mkdir -p $(FIGURES_DIR)
	cp $(REPORTS)/6_final.png $(FIGURES_DIR)/layout.png
	cp $(REPORTS)/6_final_spares.png $(FIGURES_DIR)/spares.png
	cp $(IR_FIGURES)/VDD.png $(FIGURES_DIR)/ir_VDD.png
	cp $(IR_FIGURES)/VSS.png $(FIGURES_DIR)/ir_VSS.png
	$(PYTHON) flow/congestion_map.py $(ORFS_REPORTS)/congestion.rpt $(RESULTS)/6_final.def $(FIGURES_DIR)/congestion.png

scan-chains:
	grep "^chain" $(ORFS_REPORTS)/scan_chains.rpt

# The README's table of targets and results, from the sign-off run and our
# own checks on it
results-table:
	$(PYTHON) scripts/results_table.py $(SIGNOFF_OUT) --own $(IR_FIGURES)/power_report.txt --slvt $(REPORTS)/slvt.txt

model:
	$(MAKE) -C models

# Scan shift check
# The stage's netlist is written from its DEF, every chain is traced from
# scan_in to scan_out, and all chains are flushed at once in shift mode.
SCAN_STAGE ?= 6_final
SCAN_DIR = build/scan/$(SCAN_STAGE)
OPENROAD ?= openroad
ASAP7 = $(FLOW_HOME)/platforms/asap7
SCAN_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeregfile_128x64.lef
SCAN_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --liberty $(SCAN_LIBERTY) --macros $(wildcard rtl/macros/*.sv) \
  --testbench scripts/scan/scan_shift_tb.sv --threads 4

.PHONY: scan-shift scan-shift-fails clock-drop ir-maps results-table power-report power-report-fails bumps figures scan-chains

$(SCAN_DIR)/mle.v: $(RESULTS)/$(SCAN_STAGE).def scripts/scan/netlist.tcl
	mkdir -p $(SCAN_DIR)
	SCAN_LEFS='$(SCAN_LEFS)' SCAN_DEF=$< SCAN_NETLIST=$@ $(OPENROAD) -no_init -no_splash -exit -threads 4 \
	  scripts/scan/netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || (tail -20 $(SCAN_DIR)/netlist.log; exit 1)

scan-shift: $(SCAN_DIR)/mle.v
	$(SCAN_SHIFT) --netlist $< --work $(SCAN_DIR)/shift

# Copies of the netlist with one SI moved, a synchronizer's first stage at a
# chain end, and one SE tied low must fail: the first two in the trace, the
# last in the simulation.
scan-shift-fails: $(SCAN_DIR)/mle.v
	sed -f tests/cases/scan_si_moved.sed $< > $(SCAN_DIR)/si_moved.v
	! $(SCAN_SHIFT) --netlist $(SCAN_DIR)/si_moved.v --work $(SCAN_DIR)/si_moved > $(SCAN_DIR)/si_moved.log 2>&1
	grep -E "^trace: chain [0-9]+ (is broken|forks)" $(SCAN_DIR)/si_moved.log
	$(PYTHON) tests/cases/scan_sync_last.py $< $(SCAN_DIR)/sync_last.v
	! $(SCAN_SHIFT) --trace-only --netlist $(SCAN_DIR)/sync_last.v --work $(SCAN_DIR)/sync_last > $(SCAN_DIR)/sync_last.log 2>&1
	grep "^trace: chain 0 ends on synchronizer first stage" $(SCAN_DIR)/sync_last.log
	sed -f tests/cases/scan_se_tied.sed $< > $(SCAN_DIR)/se_tied.v
	! $(SCAN_SHIFT) --netlist $(SCAN_DIR)/se_tied.v --work $(SCAN_DIR)/se_tied > $(SCAN_DIR)/se_tied.log 2>&1
	! grep "^trace:" $(SCAN_DIR)/se_tied.log
	grep "^chain .* [1-9][0-9]* mismatches" $(SCAN_DIR)/se_tied.log
	@echo "scan-shift-fails: the broken netlists fail as they must"

# Clock tree report
# Insertion delay and skew of the final layout at the slow corner, and the
# same run on the placed layout, which has no tree yet, must fail.
CLOCK_DIR = $(BUILD)/clock
CLOCK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
CLOCK_REPORT_RUN = CLOCK_LEFS='$(SCAN_LEFS)' CLOCK_LIBERTY='$(CLOCK_LIBERTY)' CLOCK_SDC=constraints/mle_func.sdc \
  CLOCK_SPEF=$(RESULTS)/6_final.spef $(OPENROAD) -no_init -no_splash -exit -threads 4 scripts/clock_report.tcl

.PHONY: clock-report clock-report-fails

clock-report: $(RESULTS)/6_final.def
	mkdir -p $(CLOCK_DIR)
	CLOCK_DEF=$< CLOCK_REPORT=$(CLOCK_DIR)/6_final.rpt $(CLOCK_REPORT_RUN) > $(CLOCK_DIR)/6_final.log 2>&1 \
	  || (tail -20 $(CLOCK_DIR)/6_final.log; exit 1)
	grep -E "^(group|clk|ring_clk|FIGURE)" $(CLOCK_DIR)/6_final.log

clock-report-fails: $(RESULTS)/3_place.def
	mkdir -p $(CLOCK_DIR)
	! CLOCK_DEF=$< CLOCK_REPORT=$(CLOCK_DIR)/3_place.rpt $(CLOCK_REPORT_RUN) > $(CLOCK_DIR)/3_place.log 2>&1
	grep "clock tree is not built" $(CLOCK_DIR)/3_place.log
	test ! -e $(CLOCK_DIR)/3_place.rpt
	@echo "clock-report-fails: the placed layout fails as it must"

# Spare cells
# Content, ties, clocks and chains of every spare group, and how far each
# spare function lies from the logic. SPARES_DEF=$(RESULTS)/3_place.def runs
# it on the placed layout, before the clock tree.
SPARES_DEF ?= $(RESULTS)/6_final.def
SPARES_DIR = $(BUILD)/spares
SPARES_CHECK = $(PYTHON) scripts/spares.py --lef $(SCAN_LEFS)

.PHONY: spares spares-fails

spares: $(SPARES_DEF)
	$(SPARES_CHECK) --report $(SPARES_DIR)/spares.txt $<

# A copy with a spare output on a logic net, a spare input off its tie net,
# a spare flop off its chain and the group removed whose loss leaves the
# largest hole must fail on all four.
spares-fails: $(SPARES_DEF)
	mkdir -p $(SPARES_DIR)
	rm -f $(SPARES_DIR)/spoiled.def $(SPARES_DIR)/spoiled.txt $(SPARES_DIR)/spoiled.log
	$(PYTHON) tests/cases/spares_spoiled.py $< $(SPARES_DIR)/spoiled.def
	! $(SPARES_CHECK) --report $(SPARES_DIR)/spoiled.txt $(SPARES_DIR)/spoiled.def > $(SPARES_DIR)/spoiled.log 2>&1
	grep -E "^fault: spare_group_[0-9]+_nand2_1 output Y is not open" $(SPARES_DIR)/spoiled.txt
	grep -E "^fault: spare_group_[0-9]+_nor2_1 input A is not tied" $(SPARES_DIR)/spoiled.txt
	grep -E "^fault: spare_group_[0-9]+_flop_1 is on no scan chain" $(SPARES_DIR)/spoiled.txt
	grep -E "^fault: [a-z0-9]+: logic cell .* um from the nearest [a-z0-9]+ spare, over 30 um" $(SPARES_DIR)/spoiled.txt
	@echo "spares-fails: the spoiled DEF fails as it must"

include releases.mk

# The function of the 1 GHz grade: rtl/ with the request gate of the
# renumbering engine, on a copy under build/gate
GATE = build/gate
GATE_RTL_FILES = $(addprefix $(GATE)/,$(RTL_SYNTH_FILES))
GATE_BENCH_RTL = $(addprefix $(GATE)/,$(BENCH_RTL))

$(STAMPS)/gate.sha: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*.sv rtl/macros/*.sv)) eco/eco2/request_gate.patch

$(GATE)/rtl/mle.sv: $(STAMPS)/gate.sha
	rm -rf $(GATE)/rtl
	mkdir -p $(GATE)
	cp -r rtl $(GATE)/
	cd $(GATE) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco2/request_gate.patch

.PHONY: gate-copy
gate-copy: $(GATE)/rtl/mle.sv

# Trial placement at 1,000 ps
# The function of the 1 GHz grade synthesized and placed with 2.0's settings and hooks,
# timed with the constraints of the 1 GHz grade. It runs the stage targets
# above in a build folder of its own, with the trial netlist and the layout
# constraints at 1,000 ps made here, so nothing of the 2.0 build is touched.
include tools/trial_1ghz.mk

TRIAL_FLOW_SDC = $(TRIAL)/mle_flow.sdc

$(TRIAL_FLOW_SDC): constraints/mle_1ghz_func.sdc flow/layout.sdc
	mkdir -p $(dir $@)
	cat $^ > $@

TRIAL_MAKE = $(MAKE) --no-print-directory BUILD=$(TRIAL)/mle STAMPS=$(TRIAL)/stamps ORFS_WORK=$(TRIAL)/orfs \
  SYNTH_NETLIST=$(TRIAL_SYNTH) FLOW_SDC=$(TRIAL_FLOW_SDC) -o $(TRIAL_SYNTH) -o $(TRIAL_FLOW_SDC)
TRIAL_RESULTS = $(TRIAL)/orfs/results/asap7/mle/base
TRIAL_REPORTS = $(TRIAL)/mle/reports

.PHONY: trial-1ghz-synth trial-1ghz trial-1ghz-layout trial-1ghz-reports trial-1ghz-figures
trial-1ghz-synth: $(TRIAL_SYNTH)

trial-1ghz: $(TRIAL_SYNTH) $(TRIAL_FLOW_SDC)
	$(TRIAL_MAKE) outline | grep -E "^(cells|export)"
	$(TRIAL_MAKE) place

# The trial taken on through the tree, routing and the final stage, with the
# flow's own reports; no sign-off runs on it.
trial-1ghz-layout: trial-1ghz
	$(TRIAL_MAKE) cts route final $(TRIAL_REPORTS)/6_final.timing

# Figures of the record: the failing paths at placement, the paths within
# 50 ps at each stage, the congestion of a trial global route on the placed
# layout and of the routed one, the SLVT share, and the clock tree
TRIAL_STAGES = 3_place 4_cts 5_route 6_final
TRIAL_FLOW_REPORTS = $(TRIAL)/orfs/reports/asap7/mle/base

trial-1ghz-reports: trial-1ghz-layout
	$(TRIAL_MAKE) $(TRIAL_REPORTS)/paths_3_place/paths.tsv $(TRIAL_REPORTS)/3_place.congestion slvt
	for stage in $(TRIAL_STAGES); do \
	  $(TRIAL_MAKE) $(TRIAL_REPORTS)/paths_$${stage}_within_50/paths.tsv PATHS_SLACK_MAX=50 || exit 1; \
	done
	$(PYTHON) flow/congestion_map.py $(TRIAL_FLOW_REPORTS)/congestion_3_place.rpt $(TRIAL_RESULTS)/3_place.def \
	  $(TRIAL_REPORTS)/congestion_3_place.png
	$(PYTHON) flow/congestion_map.py $(TRIAL_FLOW_REPORTS)/congestion.rpt $(TRIAL_RESULTS)/6_final.def \
	  $(TRIAL_REPORTS)/congestion_5_route.png
	$(PYTHON) scripts/slvt_share.py $(TRIAL_SYNTH) $(TRIAL_RESULTS)/6_final.v
	$(MAKE) --no-print-directory clock-report RESULTS=$(TRIAL_RESULTS) CLOCK_DIR=$(TRIAL)/clock -o $(TRIAL_RESULTS)/6_final.def

trial-1ghz-figures: trial-1ghz-reports
	cp $(TRIAL_REPORTS)/3_place.png doc/figures/trial_1ghz_place.png
	cp $(TRIAL_REPORTS)/congestion_3_place.png doc/figures/trial_1ghz_congestion_place.png
	cp $(TRIAL_REPORTS)/congestion_5_route.png doc/figures/trial_1ghz_congestion_route.png
