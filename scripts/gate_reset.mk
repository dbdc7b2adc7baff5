GATE_RESET_CASE := tests/cases/clock_gate_enable_alone.tcl

.PHONY: check-gate-reset check-gate-reset-bad

# bench of the gated reset on the synthesized netlist
check-gate-reset:
	scripts/gate_reset_sim $(BUILD)/1_synth.v $(CHECKS)/gate_reset

# the same bench on a netlist whose clock gates take the enable alone
check-gate-reset-bad:
	@mkdir -p $(CHECKS)/gate_reset_bad
	@BUILD_DIR=$(CHECKS)/gate_reset_bad GATE_CONVERSION_CASE=$(GATE_RESET_CASE) THREADS=$(CHECK_THREADS) \
	  timeout $(CHECK_TIMEOUT) yosys -c flow/synth.tcl > $(CHECKS)/gate_reset_bad/synth.log 2>&1 || \
	  { echo "FAIL $@: $(GATE_RESET_CASE) did not synthesize, see $(CHECKS)/gate_reset_bad/synth.log"; exit 1; }
	$(call expect_failure,$@,$(CHECKS)/gate_reset_bad/sim.log,^FAIL gate_reset_sim: .*MALFORMED_COUNT reads 0*[1-9a-f][0-9a-f]* in the first,\
	  scripts/gate_reset_sim $(CHECKS)/gate_reset_bad/1_synth.v $(CHECKS)/gate_reset_bad/sim)
