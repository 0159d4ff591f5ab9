# Protocol models, checked with rumur

BUILD ?= $(if $(wildcard ../build/.),../build/model,/tmp/mle-build/model)
RUMUR ?= rumur
THREADS ?= 4
MODEL_CFLAGS = -std=c11 -O2 -mcx16

BROKEN = messages-fault1 messages-fault2 messages-fault3 \
         pipeline-fault1 pipeline-fault3 pipeline-fault4 pipeline-fault5 \
         pipeline-fault6 pipeline-fault7 pipeline-fault8 \
         sequence-fault1 sequence-fault2 sequence-fault3 sequence-guard
AS_WRITTEN = messages-serial messages-refusal sequence-stuck

.PHONY: all messages pipeline sequence broken as-written clean
.SECONDARY:

all: messages pipeline sequence

$(BUILD):
	mkdir -p $@

# Models and their variants
$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/messages-fault%.m: messages.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/pipeline-fault%.m: pipeline.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/sequence-fault%.m: sequence.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/messages-serial.m: messages.m | $(BUILD)
	sed 's/^  SERIAL_AS_WRITTEN : 0;/  SERIAL_AS_WRITTEN : 1;/' $< > $@
	grep -q '^  SERIAL_AS_WRITTEN : 1;' $@

$(BUILD)/messages-refusal.m: messages.m | $(BUILD)
	sed 's/^  REFUSAL_TAKES_SEQUENCE : 0;/  REFUSAL_TAKES_SEQUENCE : 1;/' $< > $@
	grep -q '^  REFUSAL_TAKES_SEQUENCE : 1;' $@

$(BUILD)/sequence-guard.m: sequence.m | $(BUILD)
	sed 's/^  GUARD_LAST_VALUE : 1;/  GUARD_LAST_VALUE : 0;/' $< > $@
	grep -q '^  GUARD_LAST_VALUE : 0;' $@

$(BUILD)/sequence-stuck.m: sequence.m | $(BUILD)
	sed 's/^  STUCK_AS_WRITTEN : 0;/  STUCK_AS_WRITTEN : 1;/' $< > $@
	grep -q '^  STUCK_AS_WRITTEN : 1;' $@

# The message model runs without end, so its progress is a liveness property.
# The pipeline model restarts after a finished run, so a stuck state is a deadlock.
# The sequence model checks order only.
$(BUILD)/messages%: DEADLOCK = off
$(BUILD)/sequence%: DEADLOCK = off
$(BUILD)/pipeline%: DEADLOCK = stuttering

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $(DEADLOCK) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Checks
messages pipeline sequence: %: $(BUILD)/%
	@echo "$(BUILD)/$* > $(BUILD)/$*.log"
	@$(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	grep -v -e 'states explored' -e 'further liveness' $(BUILD)/$*.log; \
	exit $$status

# Every variant must give a counterexample, so the expected outcome is failure
broken: VARIANTS = $(BROKEN)
broken: $(addprefix $(BUILD)/,$(BROKEN))
as-written: VARIANTS = $(AS_WRITTEN)
as-written: $(addprefix $(BUILD)/,$(AS_WRITTEN))

broken as-written:
	@found=0; \
	for variant in $(VARIANTS); do \
	  if $(BUILD)/$$variant > $(BUILD)/$$variant.log 2>&1; then \
	    echo "$$variant: no counterexample"; \
	  else \
	    found=$$((found + 1)); \
	    echo "$$variant: counterexample in $(BUILD)/$$variant.log"; \
	    awk 'trace == 1 && NF { print; trace = 2 } /error trace for/ { trace = 1 } /violated:|not hit/' \
	      $(BUILD)/$$variant.log; \
	  fi; \
	done; \
	echo "$$found of $(words $(VARIANTS)) variants give a counterexample"; \
	test $$found -ne $(words $(VARIANTS))

clean:
	rm -rf $(BUILD)
