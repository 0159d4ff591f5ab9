# Checks of the ECO 2 layout against release 2.0, included by the Makefile

ECO2_RESULTS ?= build/orfs/results/asap7/mle/eco2
ECO2 ?= build/eco2
ECO2_CHECKS = $(ECO2)/checks
ECO2_BASE_DEF ?= $(RESULTS)/6_final.def
ECO2_BASE_GDS ?= $(RESULTS)/6_final.gds
ECO2_NEW_DEF ?= $(ECO2_RESULTS)/6_final.def
ECO2_NEW_GDS ?= $(ECO2_RESULTS)/6_final.gds
ECO2_TOP ?= mle
ECO2_LAYER_MAP ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyt
ECO2_SPARES_USED ?= eco/eco2/spares_used.txt

.PHONY: eco2-clock-routes eco2-clock-routes-fails eco2-gds-layers eco2-spares eco2-spares-fails

# Clock routes
eco2-clock-routes: $(ECO2_NEW_DEF)
	$(PYTHON) scripts/clock_routes.py $(ECO2_BASE_DEF) $(ECO2_NEW_DEF)

# A copy with one clknet_ wire moved by a track must fail and name that net
eco2-clock-routes-fails: $(ECO2_NEW_DEF)
	mkdir -p $(ECO2_CHECKS)
	rm -f $(ECO2_CHECKS)/clock_wire_moved.*
	$(PYTHON) tests/cases/clock_wire_moved.py $(ECO2_NEW_DEF) $(ECO2_CHECKS)/clock_wire_moved.def \
	  | tee $(ECO2_CHECKS)/clock_wire_moved.spoil
	net=$$(sed -n 's/^moved net \([^:]*\):.*/\1/p' $(ECO2_CHECKS)/clock_wire_moved.spoil) && test -n "$$net" && \
	! $(PYTHON) scripts/clock_routes.py $(ECO2_BASE_DEF) $(ECO2_CHECKS)/clock_wire_moved.def \
	  > $(ECO2_CHECKS)/clock_wire_moved.log 2>&1 && \
	grep -E "^CLOCK ROUTES FAIL: [0-9]+ of" $(ECO2_CHECKS)/clock_wire_moved.log && \
	grep -F "differs: $$net (" $(ECO2_CHECKS)/clock_wire_moved.log
	rm -f $(ECO2_CHECKS)/clock_wire_moved.def
	@echo "eco2-clock-routes-fails: the moved clock wire fails as it must"

# GDS layers
eco2-gds-layers: $(ECO2_NEW_GDS) $(ECO2_BASE_GDS)
	$(PYTHON) scripts/gds_layers.py $(ECO2_BASE_GDS) $(ECO2_NEW_GDS) --top $(ECO2_TOP) \
	  --map $(ECO2_LAYER_MAP) --threads 4 --out $(ECO2)/gds_layers.txt

# Spares against the list of used ones
eco2-spares eco2-spares-fails: SPARES_DEF = $(ECO2_NEW_DEF)

eco2-spares: $(ECO2_NEW_DEF)
	$(SPARES_CHECK) --used $(ECO2_SPARES_USED) --report $(ECO2)/spares.txt $(SPARES_DEF)

# An unlisted spare moved off its tie net, and an untouched spare added to a
# copy of the list, must each fail and name the cell.
eco2-spares-fails: $(ECO2_NEW_DEF)
	mkdir -p $(ECO2_CHECKS)
	rm -f $(ECO2_CHECKS)/spares_rewired.* $(ECO2_CHECKS)/spares_listed.*
	$(PYTHON) tests/cases/spares_used_spoiled.py rewired $(SPARES_DEF) $(ECO2_SPARES_USED) \
	  $(ECO2_CHECKS)/spares_rewired.def | tee $(ECO2_CHECKS)/spares_rewired.spoil
	cell=$$(sed -n 's/^spoiled: \([^ ]*\) .*/\1/p' $(ECO2_CHECKS)/spares_rewired.spoil) && test -n "$$cell" && \
	! $(SPARES_CHECK) --used $(ECO2_SPARES_USED) --report $(ECO2_CHECKS)/spares_rewired.txt \
	  $(ECO2_CHECKS)/spares_rewired.def > $(ECO2_CHECKS)/spares_rewired.log 2>&1 && \
	grep -E "^fault: $$cell is rewired but not listed as used" $(ECO2_CHECKS)/spares_rewired.txt
	$(PYTHON) tests/cases/spares_used_spoiled.py listed $(SPARES_DEF) $(ECO2_SPARES_USED) \
	  $(ECO2_CHECKS)/spares_listed.txt | tee $(ECO2_CHECKS)/spares_listed.spoil
	cell=$$(sed -n 's/^spoiled: \([^ ]*\) .*/\1/p' $(ECO2_CHECKS)/spares_listed.spoil) && test -n "$$cell" && \
	! $(SPARES_CHECK) --used $(ECO2_CHECKS)/spares_listed.txt --report $(ECO2_CHECKS)/spares_listed.report \
	  $(SPARES_DEF) > $(ECO2_CHECKS)/spares_listed.log 2>&1 && \
	grep -E "^fault: $$cell is listed as used but is not rewired" $(ECO2_CHECKS)/spares_listed.report
	rm -f $(ECO2_CHECKS)/spares_rewired.def
	@echo "eco2-spares-fails: both spoiled copies fail as they must"

# The worst setup path (slow corner) and hold path (fast corner) through
# each used spare, on the ECO layout with the sign-off's extraction
ECO2_SPARE_PATH_LIBERTY = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) \
  $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: eco2-spare-paths
eco2-spare-paths: $(ECO2_NEW_DEF)
	mkdir -p $(ECO2_CHECKS)
	for run in SS:max FF:min; do corner=$${run%%:*}; side=$${run##*:}; \
	  test -f $(ECO2_SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "eco2-spare-paths: no sign-off extraction $(ECO2_SIGNOFF_OUT)/parasitics/$$corner.spef"; exit 1; }; \
	  if [ $$corner = SS ]; then libs='$(call ECO2_SPARE_PATH_LIBERTY,SS)'; else libs='$(call ECO2_SPARE_PATH_LIBERTY,FF)'; fi; \
	  SP_LEFS='$(SCAN_LEFS)' SP_LIBERTY="$$libs" SP_DEF=$(ECO2_NEW_DEF) SP_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/$$corner.spef \
	  SP_SDC=constraints/mle_func.sdc SP_SPARES=eco/eco2/spares_used.txt SP_CORNER=$$corner SP_SIDE=$$side \
	  openroad -no_init -no_splash -exit -threads 4 eco/eco2/spare_paths.tcl > $(ECO2_CHECKS)/spare_paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO2_CHECKS)/spare_paths_$$corner.log; exit 1; }; \
	  sed -n '/^spare paths/,$$p' $(ECO2_CHECKS)/spare_paths_$$corner.log | grep -v '^\[WARNING'; done
