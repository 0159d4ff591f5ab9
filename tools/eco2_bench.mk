# Bench of ECO 2 on release 2.0, included by the Makefile after tools/eco2.mk
# Every bench run, with the part of the new test=renumber_end that 2.1
# passes (the last move), on the patched copies in Verilator and in Poppy,
# and the X-propagation run on them. The whole test=renumber_end passes on
# 2.1 with the request gate added (eco/eco2/request_gate.patch), which the
# spares could not build within the clock period. Two copies must fail
# test=renumber_end, with the patched bench. The bench ends such a run
# normally, so its verdict is read from the log, as in bench-slots-fails.
#
# eco2-bench-rtl20-fails: in 2.0 a pass of 256 scans runs on after the last
# move, and each scan takes a header slot by the 1,024-cycle rule after
# STATUS bit 2 has fallen; the run must fail on such a slot after the last
# move.
# eco2-bench-nogate-fails: 2.1 itself, the patch without the request gate.
# An urgent scan issues in the cycle after the last entry's unlink lands at
# the edge at which its wait reaches 1,023; the run must fail on that slot,
# one edge after the fall.

ECO2_BENCH_RUNS = $(filter-out test=latency,$(BENCH_RUNS)) test=latency,then=renumber_end,part=move
ECO2_BENCH_DIR = $(ECO2)/tb_run/$(BENCH_PERIOD_NS)ns
ECO2_RTL20_DIR = $(ECO2)/tb_rtl20/$(BENCH_PERIOD_NS)ns
ECO2_NOGATE_DIR = $(ECO2)/tb_nogate/$(BENCH_PERIOD_NS)ns
ECO2_FULL_DIR = $(ECO2)/tb_full/$(BENCH_PERIOD_NS)ns
ECO2_FULL_RTL = $(addprefix $(ECO2_FULL_DIR)/,$(BENCH_RTL))

# Simulator of the two runs that must fail (verilator or poppy)
ECO2_FAILS_SIM ?= verilator

.PHONY: eco2-bench eco2-bench-poppy eco2-bench-xprop eco2-bench-rtl20-fails eco2-bench-nogate-fails eco2-bench-full

eco2-bench: $(ECO2)/rtl/mle.sv
	$(ECO2_BENCH) BENCH_DIR=$(ECO2_BENCH_DIR) BENCH_RUNS="$(ECO2_BENCH_RUNS)" bench

eco2-bench-poppy: $(ECO2)/rtl/mle.sv
	$(ECO2_BENCH) BENCH_DIR=$(ECO2_BENCH_DIR) BENCH_RUNS="$(ECO2_BENCH_RUNS)" bench-poppy

# The X-propagation bench of the patched copy
eco2-bench-xprop: $(ECO2)/rtl/mle.sv
	mkdir -p $(ECO2_BENCH_DIR)/poppy
	$(POPPY) sim $(ECO2_BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) $(ECO2)/tb/mle_xprop_tb.sv --top mle_xprop_tb --seed 1 \
		+period_ns=$(BENCH_PERIOD_NS) > $(ECO2_BENCH_DIR)/poppy/xprop.log 2>&1 || true
	@tail -n 1 $(ECO2_BENCH_DIR)/poppy/xprop.log | grep -qx 'XPROP PASS' && echo "PASS xprop" \
		|| (grep -E 'ERROR|XPROP' $(ECO2_BENCH_DIR)/poppy/xprop.log | head -n 20; echo "FAIL xprop"; exit 1)

# $(1) folder, $(2) RTL files, $(3) run: the patched bench on that RTL,
# which must end with BENCH FAIL
define eco2_must_fail
	$(MAKE) --no-print-directory bench-run SIM=$(ECO2_FAILS_SIM) BENCH_DIR=$(1)/tb BENCH_RTL="$(2)" BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
	  BENCH_FILES="$(addprefix $(ECO2)/,$(BENCH_FILES))" BENCH_INCLUDES="$(addprefix $(ECO2)/,$(BENCH_INCLUDES))" \
	  BENCH_INC=$(ECO2)/tb RUN=$(3) > $(1)/run.log 2>&1 || true
	grep -v '^- ' $(1)/run.log | tail -n 1 | grep -qx 'BENCH FAIL'
endef

eco2-bench-rtl20-fails: $(ECO2)/rtl/mle.sv
	rm -rf $(ECO2_RTL20_DIR)
	mkdir -p $(ECO2_RTL20_DIR)
	$(call eco2_must_fail,$(ECO2_RTL20_DIR),$(BENCH_RTL),test=renumber_end)
	grep "ERROR.*renumbering operation took a header slot at edge [0-9]*, [0-9]* after STATUS bit 2 fell at edge [0-9]* (last move)" \
	  $(ECO2_RTL20_DIR)/run.log
	@echo "eco2-bench-rtl20-fails: the RTL of 2.0 fails the end of renumbering as it must"

eco2-bench-nogate-fails: $(ECO2)/rtl/mle.sv
	rm -rf $(ECO2_NOGATE_DIR)
	mkdir -p $(ECO2_NOGATE_DIR)
	! grep -q "assign op_request = active" $(ECO2)/rtl/mle_renumber.sv
	$(call eco2_must_fail,$(ECO2_NOGATE_DIR),$(ECO2_BENCH_RTL),test=renumber_end)
	grep "ERROR.*renumbering operation took a header slot at edge [0-9]*, 1 after STATUS bit 2 fell at edge [0-9]* (unlink of the last entry)" \
	  $(ECO2_NOGATE_DIR)/run.log
	@echo "eco2-bench-nogate-fails: the engine without its request gate fails the end of renumbering as it must"

# The whole test=renumber_end on 2.1 with the request gate
eco2-bench-full: $(ECO2)/rtl/mle.sv
	rm -rf $(ECO2_FULL_DIR)
	mkdir -p $(ECO2_FULL_DIR)/rtl/macros
	for file in $(BENCH_RTL); do cp $(ECO2)/$$file $(ECO2_FULL_DIR)/$$file || exit 1; done
	cd $(ECO2_FULL_DIR) && patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/eco/eco2/request_gate.patch
	$(MAKE) --no-print-directory bench-run SIM=$(ECO2_FAILS_SIM) BENCH_DIR=$(ECO2_FULL_DIR)/tb BENCH_RTL="$(ECO2_FULL_RTL)" \
	  BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) BENCH_FILES="$(addprefix $(ECO2)/,$(BENCH_FILES))" BENCH_INCLUDES="$(addprefix $(ECO2)/,$(BENCH_INCLUDES))" \
	  BENCH_INC=$(ECO2)/tb RUN=test=renumber_end > $(ECO2_FULL_DIR)/run.log 2>&1 || true
	$(call bench_verdict,test=renumber_end with the request gate,$(ECO2_FULL_DIR)/run.log)

# Release 3.0's list on the copy of ECO 2 whole (make eco2-whole): the 2.1
# list with the whole end of renumbering, both the last move and the unlink
# of the last entry, chained after test=latency.
ECO2_WHOLE_BENCH_RUNS = $(filter-out test=latency,$(BENCH_RUNS)) test=latency,then=renumber_end
ECO2_WHOLE_BENCH_DIR = $(ECO2)/tb_whole/$(BENCH_PERIOD_NS)ns
ECO2_WHOLE_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(ECO2_WHOLE_BENCH_DIR) BENCH_RTL="$(ECO2_WHOLE_BENCH_RTL)" \
  BENCH_FILES="$(addprefix $(ECO2_WHOLE)/,$(BENCH_FILES))" BENCH_INCLUDES="$(addprefix $(ECO2_WHOLE)/,$(BENCH_INCLUDES))" \
  BENCH_INC=$(ECO2_WHOLE)/tb BENCH_RUNS="$(ECO2_WHOLE_BENCH_RUNS)"

.PHONY: eco2-whole-bench eco2-whole-bench-poppy eco2-whole-bench-xprop eco2-bench-all eco2-bench-periods

eco2-whole-bench: eco2-whole
	$(ECO2_WHOLE_BENCH) bench

eco2-whole-bench-poppy: eco2-whole
	$(ECO2_WHOLE_BENCH) bench-poppy

eco2-whole-bench-xprop: eco2-whole
	mkdir -p $(ECO2_WHOLE_BENCH_DIR)/poppy
	$(POPPY) sim $(ECO2_WHOLE_BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) $(ECO2_WHOLE)/tb/mle_xprop_tb.sv --top mle_xprop_tb \
		--seed 1 +period_ns=$(BENCH_PERIOD_NS) > $(ECO2_WHOLE_BENCH_DIR)/poppy/xprop.log 2>&1 || true
	@tail -n 1 $(ECO2_WHOLE_BENCH_DIR)/poppy/xprop.log | grep -qx 'XPROP PASS' && echo "PASS xprop" \
		|| (grep -E 'ERROR|XPROP' $(ECO2_WHOLE_BENCH_DIR)/poppy/xprop.log | head -n 20; echo "FAIL xprop"; exit 1)

# Every ECO 2 bench target at one period, timed, and at both periods
ECO2_ALL = eco2-whole-bench eco2-whole-bench-poppy eco2-whole-bench-xprop eco2-bench-full eco2-bench eco2-bench-poppy \
	eco2-bench-xprop eco2-bench-rtl20-fails eco2-bench-nogate-fails

eco2-bench-all: eco2-patch eco2-whole
	@mkdir -p $(ECO2_WHOLE_BENCH_DIR); status=0; for target in $(ECO2_ALL); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$target > $(ECO2_WHOLE_BENCH_DIR)/$$target.log 2>&1 \
			&& verdict=ok || { verdict=FAILED; status=1; }; \
		grep -E '^ *[0-9]+ ms  (PASS|FAIL)|^(PASS|FAIL) |as it must' $(ECO2_WHOLE_BENCH_DIR)/$$target.log; \
		echo "$$target at $(BENCH_PERIOD_NS) ns: $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

eco2-bench-periods:
	@status=0; for period in $(BENCH_PERIODS); do \
		$(MAKE) --no-print-directory eco2-bench-all BENCH_PERIOD_NS=$$period || status=1; \
	done; exit $$status
