# Synthesis of the 1 GHz trial, included by the Makefile after the copy with
# the request gate is defined. gatesyn takes 2.0's script and threads with the
# constraints of the 1 GHz grade.

TRIAL = build/trial1g
TRIAL_SYNTH = $(TRIAL)/synth/mle.v

$(STAMPS)/trial1g_synth.sha: $(GATE)/rtl/mle.sv FORCE
	@$(STAMP) $@ $(GATE_RTL_FILES) tools/synth.tcl constraints/mle_1ghz_func.sdc -- $(THREADS)

$(TRIAL_SYNTH): $(STAMPS)/trial1g_synth.sha
	rm -rf $(TRIAL)/synth
	mkdir -p $(TRIAL)/synth
	FLOW_HOME=$(FLOW_HOME) $(GATESYN) tools/synth.tcl $(TRIAL)/synth constraints/mle_1ghz_func.sdc $(THREADS) $(GATE_RTL_FILES) \
	  > $(TRIAL)/synth/synth.log 2>&1 || (tail -20 $(TRIAL)/synth/synth.log; exit 1)
	grep -E "FLOW-040|worst slack|^cells|^registers" $(TRIAL)/synth/synth.log
