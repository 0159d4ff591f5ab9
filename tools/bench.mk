# Testbench runs in Verilator, as sign-off builds the bench, and in Poppy with four states

BENCH_TOP := mle_tb
BENCH_FILES := tb/mle_ref_pkg.sv tb/mle_tb.sv
BENCH_INCLUDES := tb/mle_tb_tests.svh
BENCH_INC := tb
BENCH_RTL := $(wildcard rtl/*.sv) $(wildcard rtl/macros/*.sv)
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
BENCH_PERIOD_NS := 1.067
BENCH_DIR := build/tb/$(BENCH_PERIOD_NS)ns

# One entry a run; commas separate the plusargs of a run. The sign-off's
# list of level mle: its twelve runs chain the arrival order after a SEQUENCE
# write after test=order, and the last move of renumbering after
# test=latency.
BENCH_RUNS := test=virus test=latency,then=renumber_end,part=move test=random,seed=1 test=random,seed=2 \
	test=order,then=sequence_order test=overflow test=completions test=reset_core test=reset_ring test=registers \
	test=backpressure test=exhaustion

VERILATOR ?= verilator
POPPY ?= poppy
BENCH_THREADS ?= 4

bench_plusargs = +$(subst $(comma), +,$(1)) +period_ns=$(BENCH_PERIOD_NS)
comma := ,

.PHONY: bench bench-poppy bench-xprop bench-run bench-clean FORCE

$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_RTL)
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing --assert -Wno-fatal --top-module $(BENCH_TOP) -j $(BENCH_THREADS) \
		-I$(BENCH_INC) $(BENCH_FILES) $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) \
		--Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) > $(BENCH_DIR)/verilator/build.log 2>&1 \
		|| (tail -n 40 $(BENCH_DIR)/verilator/build.log; exit 1)

# Rewritten every time, so that added or removed design files are seen
$(BENCH_DIR)/poppy/files.f: FORCE
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' +incdir+$(BENCH_INC) $(BENCH_FILES) $(BENCH_RTL) $(foreach cell,$(BENCH_CELLS),"-v $(cell)") > $@

FORCE:

# A run passes when its last line of its own is BENCH PASS and nothing failed
bench_verdict = grep -v '^- ' $(2) | tail -n 1 | grep -qx 'BENCH PASS' \
	&& ! grep -qE 'BENCH FAIL|%Error|ERROR' $(2) \
	&& echo "PASS $(1)" || (echo "FAIL $(1) (see $(2))"; exit 1)

bench: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/verilator/$$run.log; \
		start=$$(date +%s%N); \
		./$(BENCH_DIR)/verilator/$(BENCH_TOP) $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
			> $$log 2>&1; \
		printf '%6d ms  ' $$(( ($$(date +%s%N) - start) / 1000000 )); \
		{ $(call bench_verdict,$$run,$$log); } || status=1; \
	done; exit $$status

bench-poppy: $(BENCH_DIR)/poppy/files.f
	@status=0; for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/poppy/$$run.log; \
		start=$$(date +%s%N); \
		$(POPPY) sim -f $< --top $(BENCH_TOP) --seed 1 $$(echo "+$$run" | sed 's/,/ +/g') \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || true; \
		printf '%6d ms  ' $$(( ($$(date +%s%N) - start) / 1000000 )); \
		{ $(call bench_verdict,$$run,$$log); } || status=1; \
	done; exit $$status

bench-xprop:
	mkdir -p $(BENCH_DIR)/poppy
	$(POPPY) sim $(BENCH_RTL) $(addprefix -v ,$(BENCH_CELLS)) tb/mle_xprop_tb.sv --top mle_xprop_tb --seed 1 \
		+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/xprop.log 2>&1 || true
	@tail -n 1 $(BENCH_DIR)/poppy/xprop.log | grep -qx 'XPROP PASS' && echo "PASS xprop" \
		|| (grep -E 'ERROR|XPROP' $(BENCH_DIR)/poppy/xprop.log | head -n 20; echo "FAIL xprop"; exit 1)

RUN ?= test=random,seed=1
SIM ?= verilator
bench-run: $(if $(filter poppy,$(SIM)),$(BENCH_DIR)/poppy/files.f,$(BENCH_DIR)/verilator/$(BENCH_TOP))
ifeq ($(SIM),poppy)
	$(POPPY) sim -f $< --top $(BENCH_TOP) --seed 1 $(call bench_plusargs,$(RUN))
else
	./$< $(call bench_plusargs,$(RUN))
endif

bench-clean:
	rm -rf $(BENCH_DIR)

# Broken copies of the RENUMBER_SLOTS counter that the bench must fail. Each
# copy is the RTL with one file edited by a sed script; the bench ends such a
# run normally, so its verdict is read from the log.
#
# bench-slots-fails: the counter also takes the renumbering operations that
# fill a free slot (tests/cases/renumber_slots_free.sed), and test=registers
# must fail on the exact count after a pause in the header stream.
# bench-clear-lost-fails: the clear of RENUMBER_SLOTS drops the increment
# that lands at its own edge (tests/cases/renumber_slots_clear_lost.sed), and
# test=registers must fail on the clear placed at C of a forced operation.
.PHONY: bench-slots-fails bench-clear-lost-fails

SLOTS_DIR = $(BENCH_DIR)/slots_free
CLEAR_LOST_DIR = $(BENCH_DIR)/slots_clear_lost

# $(1) folder, $(2) RTL file, $(3) sed script, $(4) run (test=registers if
# empty)
define broken_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl/macros
	for file in $(BENCH_RTL); do cp $$file $(1)/$$file || exit 1; done
	sed -f $(3) $(2) > $(1)/$(2)
	! cmp -s $(2) $(1)/$(2)
	$(MAKE) --no-print-directory bench-run SIM=verilator BENCH_DIR=$(1)/tb BENCH_RTL="$(addprefix $(1)/,$(BENCH_RTL))" \
	  BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) RUN=$(or $(4),test=registers) > $(1)/run.log 2>&1 || true
	grep -v '^- ' $(1)/run.log | tail -n 1 | grep -qx 'BENCH FAIL'
endef

bench-slots-fails:
	$(call broken_copy,$(SLOTS_DIR),rtl/mle_pipeline.sv,tests/cases/renumber_slots_free.sed)
	grep "ERROR.*after a pause: RENUMBER_SLOTS reads" $(SLOTS_DIR)/run.log
	@echo "bench-slots-fails: the broken counter fails the exact count as it must"

bench-clear-lost-fails:
	$(call broken_copy,$(CLEAR_LOST_DIR),rtl/mle_regs.sv,tests/cases/renumber_slots_clear_lost.sed)
	grep "ERROR.*RENUMBER_SLOTS cleared at C (edge [0-9]*) of a forced operation, header refused at edge [0-9]*: reads 0, expected 1" \
	  $(CLEAR_LOST_DIR)/run.log
	@echo "bench-clear-lost-fails: the counter that drops the increment of its clear's edge fails as it must"

# Broken copies of stage 0 and of the renumbering engine, and rtl/ itself on
# the whole end of renumbering. The bench ends each run normally, so its
# verdict is read from the log.
#
# bench-order-fails: stage 0 orders the heads by the post's sequence against
# the header's snapshot (tests/cases/stage0_by_sequence.sed), and
# test=sequence_order must fail on the headers that a post overtakes after a
# SEQUENCE write.
# bench-pass-end-fails: a pass runs on after its quarter has emptied
# (tests/cases/renumber_pass_runs_on.sed), as 2.0's engine did, and
# test=renumber_end must fail on a slot taken after the last move.
# bench-nogate-fails: rtl/ has no request gate, so an urgent scan issues in
# the cycle after the last entry's unlink lands at the edge at which its wait
# reaches 1,023, and test=renumber_end must fail on that slot, one edge after
# STATUS bit 2 falls. The copy with the gate passes it (make bench-gate).
.PHONY: bench-order-fails bench-pass-end-fails bench-nogate-fails

ORDER_DIR = $(BENCH_DIR)/stage0_by_sequence
PASS_END_DIR = $(BENCH_DIR)/pass_runs_on
NOGATE_DIR = $(BENCH_DIR)/nogate

bench-order-fails:
	$(call broken_copy,$(ORDER_DIR),rtl/mle_pipeline.sv,tests/cases/stage0_by_sequence.sed,test=sequence_order)
	grep "ERROR.*sequence order, no entry live: header 10, taken at edge [0-9]* with the post at edge [0-9]*, gets status 0.*expected status 2" \
	  $(ORDER_DIR)/run.log
	grep "ERROR.*sequence order, entries live: header 10, taken at edge [0-9]* with the post at edge [0-9]*, gets status 3.*expected status 0" \
	  $(ORDER_DIR)/run.log
	@echo "bench-order-fails: stage 0 ordered by sequence values fails as it must"

bench-pass-end-fails:
	$(call broken_copy,$(PASS_END_DIR),rtl/mle_renumber.sv,tests/cases/renumber_pass_runs_on.sed,test=renumber_end)
	grep "ERROR.*renumbering operation took a header slot at edge [0-9]*, [0-9]* after STATUS bit 2 fell at edge [0-9]* (last move)" \
	  $(PASS_END_DIR)/run.log
	@echo "bench-pass-end-fails: the pass that runs on after its quarter empties fails as it must"

bench-nogate-fails:
	rm -rf $(NOGATE_DIR)
	mkdir -p $(NOGATE_DIR)
	! grep -q "assign op_request = active" rtl/mle_renumber.sv
	$(MAKE) --no-print-directory bench-run SIM=verilator BENCH_DIR=$(NOGATE_DIR)/tb BENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
	  RUN=test=renumber_end > $(NOGATE_DIR)/run.log 2>&1 || true
	grep -v '^- ' $(NOGATE_DIR)/run.log | tail -n 1 | grep -qx 'BENCH FAIL'
	grep "ERROR.*renumbering operation took a header slot at edge [0-9]*, 1 after STATUS bit 2 fell at edge [0-9]* (unlink of the last entry)" \
	  $(NOGATE_DIR)/run.log
	@echo "bench-nogate-fails: the engine without its request gate fails the end of renumbering as it must"

# The 1 GHz grade's list on the copy with the request gate (make gate-copy):
# the list of level mle with the whole end of renumbering, both the last move
# and the unlink of the last entry, chained after test=latency.
GATE_BENCH_RUNS = $(patsubst test=latency%,test=latency$(comma)then=renumber_end,$(BENCH_RUNS))
GATE_BENCH_DIR = build/tb_gate/$(BENCH_PERIOD_NS)ns
GATE_BENCH = $(MAKE) --no-print-directory BENCH_DIR=$(GATE_BENCH_DIR) BENCH_RTL="$(GATE_BENCH_RTL)" \
  BENCH_RUNS="$(GATE_BENCH_RUNS)"

.PHONY: bench-gate bench-gate-poppy bench-gate-xprop

bench-gate: gate-copy
	$(GATE_BENCH) bench

bench-gate-poppy: gate-copy
	$(GATE_BENCH) bench-poppy

bench-gate-xprop: gate-copy
	$(GATE_BENCH) bench-xprop

# A ring clock of exactly 10 ns against a core clock of 1.000 ns keeps every
# ring edge 50 ps after a core edge. The bench must end such a run at its
# 32nd ring edge, on its check of the ring phase, rather than at the watchdog.
.PHONY: bench-ring-phase-fails
RING_PHASE_LOG = $(BENCH_DIR)/ring_phase.log

bench-ring-phase-fails: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	./$< +test=registers +ring_period_ns=10 +period_ns=1.0 > $(RING_PHASE_LOG) 2>&1 || true
	grep -v '^- ' $(RING_PHASE_LOG) | tail -n 1 | grep -qx 'BENCH FAIL'
	! grep -q watchdog $(RING_PHASE_LOG)
	grep "ERROR.*ring phase: the first 32 ring edges cover 0 ps of the 1000 ps core cycle (50 to 50 ps after a clk rise)" \
	  $(RING_PHASE_LOG)
	grep -x "ring phase: 32 ring edges of 10.000 ns, 50 to 50 ps after a clk rise" $(RING_PHASE_LOG)
	@echo "bench-ring-phase-fails: the ring that keeps one phase fails at its 32nd edge as it must"

# Every bench target of rtl/ and tb/ at one period, timed, and at both
# periods of the levels (1.067 ns for 937.5 MHz, 1.000 ns for 1 GHz). Each
# period builds in a folder of its own.
BENCH_PERIODS = 1.067 1.000
BENCH_ALL = bench bench-poppy bench-xprop bench-slots-fails bench-clear-lost-fails bench-v3-fails \
	bench-ring-phase-fails bench-order-fails bench-pass-end-fails bench-nogate-fails bench-gate bench-gate-poppy \
	bench-gate-xprop
.PHONY: bench-all bench-periods

bench-all:
	@mkdir -p $(BENCH_DIR); status=0; for target in $(BENCH_ALL); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$target V3_DIR=$(BENCH_DIR)/unlink_missed > $(BENCH_DIR)/$$target.log 2>&1 \
			&& verdict=ok || { verdict=FAILED; status=1; }; \
		grep -E '^ *[0-9]+ ms  (PASS|FAIL)|^(PASS|FAIL) xprop|as it must' $(BENCH_DIR)/$$target.log; \
		echo "$$target at $(BENCH_PERIOD_NS) ns: $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

bench-periods:
	@status=0; for period in $(BENCH_PERIODS); do \
		$(MAKE) --no-print-directory bench-all BENCH_PERIOD_NS=$$period || status=1; \
	done; exit $$status
