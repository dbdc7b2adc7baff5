BUILD ?= build/vesoul_ltssm
CHECKS := build/checks
CHECK_OPENROAD := openroad -exit -no_init -no_splash
CHECK_TIMEOUT ?= 1800
CHECK_THREADS ?= 4
CHECK_CORNERS := ss tt ff
CHECK_MODES := func shift
CHECK_LINES := ^(ok|FAIL|PASS|note|slack|class|macros|crossings|scan|ports|other|total|utilization|Error|\[ERROR)

FLOORPLAN_DB ?= $(BUILD)/3_place.odb
FLOORPLAN_STAGE ?= place
SCAN_DB ?= $(BUILD)/6_final.odb
CLOCK_DB ?= $(BUILD)/6_final.odb
HOLD_DB ?= $(BUILD)/6_final.odb
HOLD_SPEF ?= $(BUILD)/views/vesoul_ltssm.spef
CHAIN_REPORT := $(BUILD)/reports/scan_chains.txt

CLOCK_RUNS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),check-clocks-$(corner)-$(mode)))
HOLD_RUNS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),check-hold-$(corner)-$(mode)))

.PHONY: check-floorplan check-floorplan-bad check-floorplan-bad-pin check-floorplan-bad-layer check-floorplan-bad-unchained check-spares-bad \
  check-scan check-scan-bad check-four-state check-four-state-bad check-clocks check-clocks-bad \
  check-hold check-hold-bad check-slvt check-slvt-bad check-trial-bad check-reset-race check-calendar $(CLOCK_RUNS) $(HOLD_RUNS)

# $(call openroad_check,SCRIPT,LOG,VARIABLES)
# An OpenROAD run that stops without its own PASS line fails, whatever its exit code.
define openroad_check
	@mkdir -p $(dir $(2))
	@$(3) BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) $(1) > $(2) 2>&1 && status=0 || status=$$?; \
	  grep -E '$(CHECK_LINES)' $(2); \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $(2); then \
	    grep -q '^FAIL' $(2) || echo "FAIL $(basename $(notdir $(1))): stopped with exit $$status, see $(2)"; \
	    exit 1; \
	  fi
endef

# $(call expect_failure,TARGET,LOG,PATTERN,COMMAND)
define expect_failure
	@mkdir -p $(dir $(2))
	@$(4) > $(2) 2>&1 && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE '$(3)' $(2); then \
	    echo "PASS $(1): the check failed as expected"; \
	    grep -m 1 -E '$(3)' $(2); \
	  else \
	    echo "FAIL $(1): the check did not fail with '$(3)', see $(2)"; \
	    exit 1; \
	  fi
endef

# $(call apply_case,TARGET,CASE,DATABASE,OUTPUT)
define apply_case
	@mkdir -p $(dir $(4))
	@IN=$(3) OUT=$(4) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) $(2) > $(4:.odb=_patch.log) 2>&1 || \
	  { echo "FAIL $(1): $(2) did not apply to $(3), see $(4:.odb=_patch.log)"; exit 1; }
endef

# floorplan and scan targets on the placed design
check-floorplan:
	$(call openroad_check,scripts/check_floorplan.tcl,$(CHECKS)/floorplan/$(FLOORPLAN_STAGE).log,\
	  STAGE=$(FLOORPLAN_STAGE) DB=$(FLOORPLAN_DB) CHAINS=$(CHAIN_REPORT))

check-floorplan-bad: check-floorplan-bad-unchained
	$(call apply_case,$@,tests/cases/floorplan_macro_south.tcl,$(BUILD)/3_place.odb,$(CHECKS)/floorplan_bad/macro_south.odb)
	$(call expect_failure,$@,$(CHECKS)/floorplan_bad/macro_south.log,^FAIL orientation +not N or FN: .* S,\
	  STAGE=place DB=$(CHECKS)/floorplan_bad/macro_south.odb CHAINS=$(CHAIN_REPORT) BUILD_DIR=$(BUILD) \
	  THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-floorplan-bad-unchained:
	$(call apply_case,$@,tests/cases/floorplan_unchained_flop.tcl,$(BUILD)/3_place.odb,$(CHECKS)/floorplan_bad/unchained_flop.odb)
	$(call expect_failure,$@,$(CHECKS)/floorplan_bad/unchained_flop.log,^FAIL chains .* 2 flops off the chains .*spare_c00_dff_0,\
	  STAGE=place DB=$(CHECKS)/floorplan_bad/unchained_flop.odb CHAINS=$(CHAIN_REPORT) BUILD_DIR=$(BUILD) \
	  THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# A grid of 6 x 4 clusters leaves a corner of the core over 20 um from the
# nearest one, and the placement stage stops on it.
check-spares-bad:
	@mkdir -p $(CHECKS)/spares_bad; ln -sf $(abspath $(BUILD))/3_1_global_place.odb $(CHECKS)/spares_bad/
	$(call expect_failure,$@,$(CHECKS)/spares_bad/place.log,spare cells: a free point lies .* more than 20 um,\
	  SPARE_GRID_CASE=tests/cases/spare_grid_coarse.tcl BUILD_DIR=$(CHECKS)/spares_bad timeout $(CHECK_TIMEOUT) \
	  $(CHECK_OPENROAD) flow/place.tcl)

check-floorplan-bad-pin:
	$(call apply_case,$@,tests/cases/floorplan_pin_north.tcl,$(BUILD)/3_place.odb,$(CHECKS)/floorplan_bad/pin_north.odb)
	$(call expect_failure,$@,$(CHECKS)/floorplan_bad/pin_north.log,^FAIL pins .*clk_pcs,\
	  STAGE=place DB=$(CHECKS)/floorplan_bad/pin_north.odb CHAINS=$(CHAIN_REPORT) BUILD_DIR=$(BUILD) \
	  THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

check-floorplan-bad-layer:
	$(call apply_case,$@,tests/cases/floorplan_wire_m8.tcl,$(BUILD)/3_place.odb,$(CHECKS)/floorplan_bad/wire_m8.odb)
	$(call expect_failure,$@,$(CHECKS)/floorplan_bad/wire_m8.log,^FAIL layers +1 nets above M7,\
	  STAGE=route DB=$(CHECKS)/floorplan_bad/wire_m8.odb CHAINS=$(CHAIN_REPORT) BUILD_DIR=$(BUILD) \
	  THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# scan shift through every chain
check-scan:
	scripts/scan_shift_sim $(SCAN_DB) $(CHAIN_REPORT) $(CHECKS)/scan

check-scan-bad:
	$(call apply_case,$@,tests/cases/scan_skipped_flop.tcl,$(SCAN_DB),$(CHECKS)/scan_bad/skipped_flop.odb)
	$(call expect_failure,$@,$(CHECKS)/scan_bad/skipped_flop.log,^FAIL scan_shift_sim: broken chain 3 ,\
	  scripts/scan_shift_sim $(CHECKS)/scan_bad/skipped_flop.odb $(CHAIN_REPORT) $(CHECKS)/scan_bad/sim)

# four-state simulation of the RTL
check-four-state:
	scripts/four_state_sim $(CHECKS)/four_state

check-four-state-bad:
	$(call expect_failure,$@,$(CHECKS)/four_state_bad/run.log,^unknown port_status,\
	  scripts/four_state_sim $(CHECKS)/four_state_bad --replace rtl/vesoul_status.sv=tests/cases/four_state_status_no_reset.sv)

# lone reset assertions near a clock edge, with a late arrival at part of the
# logic forced in the bench
RACE_DIR = $(CHECKS)/reset_race
RACE_SOURCES := rtl/vesoul_pkg.sv $(filter-out rtl/vesoul_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard rtl/models/*.sv)

check-reset-race:
	@mkdir -p $(RACE_DIR)
	@command -v verilator > /dev/null || { echo "FAIL check-reset-race: verilator not found"; exit 1; }
	@timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module vesoul_reset_race_tb -Itests/bench -Mdir $(RACE_DIR)/obj $(RACE_SOURCES) tests/race/vesoul_reset_race_tb.sv \
	  > $(RACE_DIR)/build.log 2>&1 || { echo "FAIL check-reset-race: the bench did not build, see $(RACE_DIR)/build.log"; exit 1; }
	@timeout 300 $(RACE_DIR)/obj/Vvesoul_reset_race_tb > $(RACE_DIR)/run.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL|error|note|reset_race:)' $(RACE_DIR)/run.log || true; \
	  if [ $$status -ne 0 ] || ! grep -qE '^reset_race: ([1-9][0-9]*) cases, \1 passed, 0 failed$$' $(RACE_DIR)/run.log; then \
	    echo "FAIL check-reset-race: stopped with exit $$status or a case failed, see $(RACE_DIR)/run.log"; \
	    exit 1; \
	  fi; \
	  echo "PASS check-reset-race: every case passed"

# calendar arbiter against an ideal wheel, one run per seed and fine tick, then
# the directed arm streams on the fine wheel
CALENDAR_DIR = $(CHECKS)/calendar
CALENDAR_RTL ?= rtl/vesoul_calendar.sv
CALENDAR_SOURCES = rtl/vesoul_pkg.sv $(CALENDAR_RTL) rtl/vesoul_ram_calendar.sv rtl/vesoul_sweep.sv rtl/models/fakeram7_256x32.sv
CALENDAR_RUNS := seed=1:fine_tick=16 seed=2:fine_tick=17 seed=3:fine_tick=16:reset_at=60000 seed=4:fine_tick=19 seed=5:fine_tick=64 \
  directed=one_timer:fine_tick=16 directed=lone_arm:fine_tick=16 directed=shared:fine_tick=16 directed=adversary:fine_tick=16

check-calendar:
	@mkdir -p $(CALENDAR_DIR)
	@command -v verilator > /dev/null || { echo "FAIL check-calendar: verilator not found"; exit 1; }
	@timeout $(CHECK_TIMEOUT) verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module vesoul_calendar_tb -Mdir $(CALENDAR_DIR)/obj $(CALENDAR_SOURCES) tests/unit/vesoul_calendar_tb.sv \
	  > $(CALENDAR_DIR)/build.log 2>&1 || { echo "FAIL check-calendar: the bench did not build, see $(CALENDAR_DIR)/build.log"; exit 1; }
	@failed=0; \
	for run in $(CALENDAR_RUNS); do \
	  log=$(CALENDAR_DIR)/$$(echo $$run | tr ':=' '__').log; \
	  timeout 120 $(CALENDAR_DIR)/obj/Vvesoul_calendar_tb $$(echo +$$run | sed 's/:/ +/g') > $$log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL|error|calendar:)' $$log || true; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS calendar' $$log; then \
	    echo "FAIL check-calendar: $$run stopped with exit $$status or failed, see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	echo "PASS check-calendar: every run passed"

# skew and insertion delay, one corner and mode per OpenROAD run
check-clocks: $(CLOCK_RUNS)
	@echo "PASS check-clocks: skew and insertion delay within the targets in both modes at $(CHECK_CORNERS)"

$(CLOCK_RUNS): check-clocks-%:
	$(call openroad_check,scripts/clock_report.tcl,$(CHECKS)/clocks/$*.log,\
	  DB=$(CLOCK_DB) SPEF=$(HOLD_SPEF) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)))

check-clocks-bad:
	$(call apply_case,$@,tests/cases/clock_late_flop.tcl,$(CLOCK_DB),$(CHECKS)/clocks_bad/late_flop.odb)
	$(call expect_failure,$@,$(CHECKS)/clocks_bad/late_flop.log,^FAIL clk_pcs ,\
	  DB=$(CHECKS)/clocks_bad/late_flop.odb CORNER=ss MODE=func BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) \
	  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/clock_report.tcl)

# hold accounting on the routed database and its extraction, one corner and
# mode per OpenROAD run, then the table of every run
check-hold: $(HOLD_RUNS)
	@tclsh scripts/hold_table.tcl $(CHECKS)/hold/data $(CHECKS)/hold/hold_accounting.rst

$(HOLD_RUNS): check-hold-%:
	$(call openroad_check,scripts/hold_accounting.tcl,$(CHECKS)/hold/$*.log,\
	  DB=$(HOLD_DB) SPEF=$(HOLD_SPEF) OUT=$(CHECKS)/hold/data CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)))

check-hold-bad:
	$(call apply_case,$@,tests/cases/hold_cfg_clock_cut.tcl,$(HOLD_DB),$(CHECKS)/hold_bad/cfg_clock_cut.odb)
	@rm -rf $(CHECKS)/hold_bad/data
	$(call expect_failure,$@,$(CHECKS)/hold_bad/cfg_clock_cut.log,^FAIL hold_accounting: func at ss: no hold path in clk_cfg,\
	  DB=$(CHECKS)/hold_bad/cfg_clock_cut.odb SPEF=$(HOLD_SPEF) OUT=$(CHECKS)/hold_bad/data CORNER=ss MODE=func \
	  BUILD_DIR=$(BUILD) THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/hold_accounting.tcl)
	$(call expect_failure,$@,$(CHECKS)/hold_bad/table.log,^FAIL hold_table: no accounting of func at ss,\
	  tclsh scripts/hold_table.tcl $(CHECKS)/hold_bad/data $(CHECKS)/hold_bad/hold_accounting.rst)

check-slvt:
	$(call openroad_check,scripts/slvt_share.tcl,$(CHECKS)/slvt/slvt.log,DB=$(HOLD_DB))

check-slvt-bad:
	$(call apply_case,$@,tests/cases/slvt_everywhere.tcl,$(HOLD_DB),$(CHECKS)/slvt_bad/everywhere.odb)
	$(call expect_failure,$@,$(CHECKS)/slvt_bad/everywhere.log,^FAIL slvt_share: ,\
	  DB=$(CHECKS)/slvt_bad/everywhere.odb timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# hand-off views read by a small top, with one output delay taken out
check-trial-bad:
	@mkdir -p $(CHECKS)/trial_bad
	@IN=$(BUILD)/views/vesoul_ltssm_func_ss.sdc OUT=$(CHECKS)/trial_bad/no_status_delay.sdc \
	  tclsh tests/cases/trial_status_no_output_delay.tcl > $(CHECKS)/trial_bad/no_status_delay_patch.log 2>&1 || \
	  { echo "FAIL $@: tests/cases/trial_status_no_output_delay.tcl did not apply, see $(CHECKS)/trial_bad/no_status_delay_patch.log"; exit 1; }
	$(call expect_failure,$@,$(CHECKS)/trial_bad/no_status_delay.log,^FAIL unconstrained endpoint port_status\[7\]$$,\
	  SDC=$(CHECKS)/trial_bad/no_status_delay.sdc OUT=$(CHECKS)/trial_bad CORNER=ss MODE=func BUILD_DIR=$(BUILD) \
	  THREADS=$(CHECK_THREADS) timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) scripts/integration_trial.tcl)
