SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := vesoul_ltssm
BUILD_DIR ?= build/$(DESIGN)
LANES_PER_PASS ?= 16
VT ?= LVT RVT SLVT
THREADS ?= 12

RTL ?= $(filter-out rtl/vesoul_clock_mux.sv rtl/vesoul_clock_gate.sv,$(wildcard rtl/*.sv))
CELLS := $(wildcard flow/cells/*.v)
SDC := constraints/func.sdc constraints/shift.sdc
SETTINGS := flow/settings.tcl

FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME BUILD_DIR LANES_PER_PASS VT THREADS
export SOURCES := $(RTL) $(CELLS)

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
STAMP := scripts/stamp.sh
# Each stage log ends with the run time and peak memory of its session.
OPENROAD := /usr/bin/time -f 'elapsed %e s, peak memory %M KB' openroad -no_init -no_splash -exit

# A stage's log is kept, and its tail printed when the stage fails.
run = mkdir -p $(LOGS); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; false; }

.PHONY: all synth floorplan place ci ci-flow model cts route correlation layer-rc recover eco clock-eco round2 finish views signoff \
  frozen-start \
  spares power-breakdown clean FORCE

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# Each stage waits on a stamp that is rewritten only when the hash of its
# inputs changes, so a stage is redone on a change of content, not of date.

# synthesis
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl $(SETTINGS) $(SOURCES) -- "lanes $(LANES_PER_PASS)" "vt $(VT)"

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call run,yosys -c flow/synth.tcl,1_synth)
	@cat $(BUILD_DIR)/reports/synth_vt.txt

# floorplan, scan flops, pins, macros and taps
$(STAMPS)/floorplan: FORCE $(BUILD_DIR)/1_synth.v
	@$(STAMP) $@ flow/floorplan.tcl flow/scan_replace.tcl $(SETTINGS) $(BUILD_DIR)/1_synth.v -- "vt $(VT)"

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/floorplan
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

# power grid
$(STAMPS)/pdn: FORCE $(BUILD_DIR)/2_1_floorplan.odb
	@$(STAMP) $@ flow/pdn.tcl $(SETTINGS) $(BUILD_DIR)/2_1_floorplan.odb

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/pdn
	$(call run,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

# global placement
$(STAMPS)/global_place: FORCE $(BUILD_DIR)/2_floorplan.odb
	@$(STAMP) $@ flow/global_place.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/2_floorplan.odb -- "vt $(VT)"

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_global_place)

# repair and detailed placement
$(STAMPS)/place: FORCE $(BUILD_DIR)/3_1_global_place.odb
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(SETTINGS) $(SDC) \
	  $(BUILD_DIR)/3_1_global_place.odb -- "vt $(VT)"

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place
	$(call run,$(OPENROAD) flow/place.tcl,3_place)
	@cat $(BUILD_DIR)/reports/place_timing.txt

# CI gate on the globally placed design, in both modes
# A constraint that matches nothing is only a warning in OpenSTA, so the log
# is searched for it.
ci-flow: $(BUILD_DIR)/3_1_global_place.odb
	@for mode in func shift; do \
	  MODE=$$mode $(OPENROAD) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1 || exit 1; \
	  grep -E '^FAIL|not found' $(LOGS)/check_$$mode.log && exit 1; \
	  grep -q '^check passed$$' $(LOGS)/check_$$mode.log || { tail -n 20 $(LOGS)/check_$$mode.log; exit 1; }; \
	  echo "$$mode: check passed"; \
	done

# CI: sign-off's function checks, the flow through placement with its gate,
# early sign-off on the placed database, the floorplan and scan check with its
# bad input, the reset assertion races and the calendar arbiter
SIGNOFF_CI := build/signoff

ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/function
	$(MAKE) ci-flow place
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.odb --out $(SIGNOFF_CI)/early
	$(MAKE) check-floorplan check-floorplan-bad check-spares-bad
	$(MAKE) check-reset-race check-calendar

model:
	$(MAKE) -C model BUILD=$(abspath build/model)

cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
recover: $(BUILD_DIR)/5_2_recover.odb
eco: $(BUILD_DIR)/5_closure.odb
clock-eco: $(BUILD_DIR)/5_clock.odb
finish: $(BUILD_DIR)/6_final.gds $(REPORTS)/layout.png
views: $(STAMPS)/views_done

# clock trees, then hold repair in each mode
$(STAMPS)/cts: FORCE $(BUILD_DIR)/3_place.odb
	@$(STAMP) $@ flow/cts.tcl flow/scan_restitch.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/3_place.odb \
	  -- "vt $(VT)"

$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/cts
	$(call run,$(OPENROAD) flow/cts.tcl,4_1_cts)
	@cat $(REPORTS)/cts_tree.txt $(REPORTS)/cts_summary.txt

$(STAMPS)/cts_shift: FORCE $(BUILD_DIR)/4_1_cts.odb
	@$(STAMP) $@ flow/shift_hold.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/4_1_cts.odb -- "vt $(VT)"

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts_shift
	$(call run,STAGE=cts $(OPENROAD) flow/shift_hold.tcl,4_2_cts_shift)
	@cat $(REPORTS)/cts_shift_summary.txt

# global route with repair on its parasitics, in each mode
$(STAMPS)/grt: FORCE $(BUILD_DIR)/4_cts.odb
	@$(STAMP) $@ flow/global_route.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/4_cts.odb -- "vt $(VT)"

$(BUILD_DIR)/5_1_1_grt.odb: $(STAMPS)/grt
	$(call run,$(OPENROAD) flow/global_route.tcl,5_1_1_grt)
	@awk '/Final congestion report/ {show = 1} show {print} /^Total/ {show = 0}' \
	  $(LOGS)/5_1_1_grt.log > $(REPORTS)/grt_overflow.txt
	@cat $(REPORTS)/grt_overflow.txt $(REPORTS)/grt_summary.txt

$(STAMPS)/grt_shift: FORCE $(BUILD_DIR)/5_1_1_grt.odb
	@$(STAMP) $@ flow/shift_hold.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/5_1_1_grt.odb -- "vt $(VT)"

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/grt_shift
	$(call run,STAGE=grt $(OPENROAD) flow/shift_hold.tcl,5_1_2_grt_shift)
	@cat $(REPORTS)/grt_shift_summary.txt

# detailed route
# In the second recovery round the routed layout is the clock pin ECO's,
# linked into the round's folder, and is not routed again.
ifeq ($(ROUND),2)
$(BUILD_DIR)/5_route.odb: ;
else
$(STAMPS)/route: FORCE $(BUILD_DIR)/5_1_grt.odb
	@$(STAMP) $@ flow/detail_route.tcl $(SETTINGS) $(BUILD_DIR)/5_1_grt.odb

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route
	$(call run,$(OPENROAD) flow/detail_route.tcl,5_2_route)
	@cat $(REPORTS)/route_summary.txt
endif

# extraction of the routed layout, in a session of its own
$(BUILD_DIR)/5_route.spef: $(BUILD_DIR)/5_route.odb flow/extract.tcl
	$(call run,EXTRACT=5_route $(OPENROAD) flow/extract.tcl,5_3_extract)

# setup slack of the worst endpoints, global-route estimate against extraction
correlation: $(REPORTS)/correlation.txt

$(REPORTS)/correlation.txt: $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/5_1_grt.odb flow/correlation.tcl
	$(call run,PARASITICS=extracted $(OPENROAD) flow/correlation.tcl,5_6_correlation_extracted)
	$(call run,PARASITICS=estimated $(OPENROAD) flow/correlation.tcl,5_6_correlation_estimated)

# layer RC fitted to the extraction, the source of the values in flow/settings.tcl
layer-rc: $(BUILD_DIR)/5_route.spef flow/layer_lengths.tcl flow/layer_rc_fit.py
	$(call run,$(OPENROAD) flow/layer_lengths.tcl,5_7_layer_lengths)
	python3 flow/layer_rc_fit.py $(BUILD_DIR)/5_route.spef $(REPORTS)/layer_lengths.txt | tee $(REPORTS)/layer_rc.txt

# recovery on the routed layout: downsizing and hold buffers that no corner
# and mode needs, with the shift mode surveyed first and checked last
RECOVER_INPUTS := flow/recover.tcl flow/touched_nets.tcl $(SETTINGS) $(SDC)

$(STAMPS)/recover_survey: FORCE $(BUILD_DIR)/5_route.spef
	@$(STAMP) $@ $(RECOVER_INPUTS) $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef -- "vt $(VT)"

$(BUILD_DIR)/recover_survey.txt: $(STAMPS)/recover_survey
	$(call run,RECOVER=survey $(OPENROAD) flow/recover.tcl,5_3_recover_survey)

$(BUILD_DIR)/5_2_1_recover_func.odb: $(BUILD_DIR)/recover_survey.txt
	$(call run,RECOVER=func $(OPENROAD) flow/recover.tcl,5_3_recover_func)

$(BUILD_DIR)/5_2_recover.odb: $(BUILD_DIR)/5_2_1_recover_func.odb
	$(call run,RECOVER=shift $(OPENROAD) flow/recover.tcl,5_3_recover_shift)
	@cat $(REPORTS)/recover_summary.txt

# ECO on the routed layout: repair on its own extraction, in each mode, then
# route the changed nets. ECO_START=5_route leaves the recovery out.
ECO_START ?= 5_2_recover
export ECO_START
ECO_INPUTS := flow/eco.tcl flow/touched_nets.tcl flow/reports.tcl $(SETTINGS) $(SDC)

$(STAMPS)/eco_func: FORCE $(BUILD_DIR)/5_route.spef $(BUILD_DIR)/$(ECO_START).odb
	@$(STAMP) $@ $(ECO_INPUTS) $(BUILD_DIR)/$(ECO_START).odb $(BUILD_DIR)/5_route.spef -- "vt $(VT)"

$(BUILD_DIR)/5_3_eco_func.odb: $(STAMPS)/eco_func
	$(call run,ECO_PASS=eco MODE=func $(OPENROAD) flow/eco.tcl,5_4_eco_func)
	@cat $(REPORTS)/eco_func_changes.txt $(REPORTS)/eco_func_summary.txt

$(STAMPS)/eco_shift: FORCE $(BUILD_DIR)/5_3_eco_func.odb
	@$(STAMP) $@ $(ECO_INPUTS) $(BUILD_DIR)/5_3_eco_func.odb -- "vt $(VT)"

$(BUILD_DIR)/5_4_eco_shift.odb: $(STAMPS)/eco_shift
	$(call run,ECO_PASS=eco MODE=shift $(OPENROAD) flow/eco.tcl,5_4_eco_shift)
	@cat $(REPORTS)/eco_shift_changes.txt $(REPORTS)/eco_shift_summary.txt

# detailed route of the nets that both modes changed, and of every net in a
# session of its own when the incremental route stops. Up to three
# incremental attempts, each taking up the pins that DRT-1231 named in the
# one before, after the nets that flow/pin_contacts.tcl finds.
define eco_route
	@rm -f $(BUILD_DIR)/$(1)_blocked_pins.txt; touch $(BUILD_DIR)/$(1)_blocked_pins.txt; routed=0; \
	for attempt in 1 2 3; do \
	  if ( $(call run,ECO_PASS=$(1) ECO_ROUTE=incremental ECO_BLOCKED_PINS=$(BUILD_DIR)/$(1)_blocked_pins.txt $(OPENROAD) flow/eco_route.tcl,$(2)_$$attempt) ); then \
	    routed=1; break; \
	  fi; \
	  before=$$(sort -u $(BUILD_DIR)/$(1)_blocked_pins.txt | wc -l); \
	  sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(LOGS)/$(2)_$$attempt.log >> $(BUILD_DIR)/$(1)_blocked_pins.txt; \
	  after=$$(sort -u $(BUILD_DIR)/$(1)_blocked_pins.txt | wc -l); \
	  echo "$(1) route attempt $$attempt stopped, blocked pins $$before before and $$after now"; \
	  [ $$after -gt $$before ] || break; \
	done; \
	if [ $$routed = 0 ]; then \
	  $(call run,ECO_PASS=$(1) ECO_ROUTE=full $(OPENROAD) flow/eco_route.tcl,$(2)_full); \
	fi
	@cat $(REPORTS)/$(1)_route_summary.txt
endef

$(STAMPS)/eco_route: FORCE $(BUILD_DIR)/5_4_eco_shift.odb
	@$(STAMP) $@ flow/eco_route.tcl flow/pin_contacts.tcl $(SETTINGS) $(BUILD_DIR)/5_4_eco_shift.odb

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco_route
	$(call eco_route,eco,5_5_eco_route)

# closure on the extraction of the ECO's layout
# The repair estimates the nets that it changes, and the router then makes
# them longer or shorter. A second pass repairs hold on the new extraction,
# and routes only if it changed anything.
$(BUILD_DIR)/5_eco.spef: $(BUILD_DIR)/5_eco.odb flow/extract.tcl
	$(call run,EXTRACT=5_eco $(OPENROAD) flow/extract.tcl,5_6_extract)

$(STAMPS)/closure_func: FORCE $(BUILD_DIR)/5_eco.spef
	@$(STAMP) $@ $(ECO_INPUTS) $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef -- "vt $(VT)"

$(BUILD_DIR)/5_6_closure_func.odb: $(STAMPS)/closure_func
	$(call run,ECO_PASS=closure MODE=func $(OPENROAD) flow/eco.tcl,5_7_closure_func)
	@cat $(REPORTS)/closure_func_changes.txt $(REPORTS)/closure_func_summary.txt

$(STAMPS)/closure_shift: FORCE $(BUILD_DIR)/5_6_closure_func.odb
	@$(STAMP) $@ $(ECO_INPUTS) $(BUILD_DIR)/5_6_closure_func.odb -- "vt $(VT)"

$(BUILD_DIR)/5_7_closure_shift.odb: $(STAMPS)/closure_shift
	$(call run,ECO_PASS=closure MODE=shift $(OPENROAD) flow/eco.tcl,5_7_closure_shift)
	@cat $(REPORTS)/closure_shift_changes.txt $(REPORTS)/closure_shift_summary.txt

$(STAMPS)/closure_route: FORCE $(BUILD_DIR)/5_7_closure_shift.odb
	@$(STAMP) $@ flow/eco_route.tcl flow/pin_contacts.tcl $(SETTINGS) $(BUILD_DIR)/5_7_closure_shift.odb

$(BUILD_DIR)/5_closure.odb: $(STAMPS)/closure_route
	$(call eco_route,closure,5_8_closure_route)

# clock pins of registers that the tree builder hung on trunk nets, moved to
# the nearest leaf of their tree on the routed layout, and macro clock pins
# that arrive late, hung on a nearer clock net, and the changed nets routed
# in the same session
$(STAMPS)/clock_eco: FORCE $(BUILD_DIR)/5_closure.odb $(BUILD_DIR)/5_eco.spef
	@$(STAMP) $@ flow/clock_eco.tcl flow/touched_nets.tcl flow/pin_contacts.tcl flow/reports.tcl $(SETTINGS) $(SDC) \
	  $(BUILD_DIR)/5_closure.odb $(BUILD_DIR)/5_eco.spef

$(BUILD_DIR)/5_clock.odb: $(STAMPS)/clock_eco
	$(call run,$(OPENROAD) flow/clock_eco.tcl,5_9_clock_eco)
	@cat $(REPORTS)/clock_eco_macros.txt $(REPORTS)/clock_eco_changes.txt $(REPORTS)/clock_eco_summary.txt \
	  $(REPORTS)/clock_eco_route_summary.txt

# second recovery round
# A macro clock pin that the clock pin ECO hangs earlier leaves hold buffers
# at the macro's inputs that no path needs. The recovery, the repair and the
# closure pass run again on the clock pin ECO's layout, with the same
# scripts, stamps and rules, in a folder of their own under the build.
ROUND2_DIR := $(BUILD_DIR)/round2

ifneq ($(ROUND),2)
round2: $(ROUND2_DIR)/5_closure.odb

$(ROUND2_DIR)/5_route.odb: $(BUILD_DIR)/5_clock.odb
	@mkdir -p $(ROUND2_DIR)
	ln -sfn ../5_clock.odb $@

$(ROUND2_DIR)/5_closure.odb: FORCE $(ROUND2_DIR)/5_route.odb
	$(MAKE) ROUND=2 BUILD_DIR=$(ROUND2_DIR) $@
endif

# fill, final database and GDS
# The fakeram and fakeregfile macros have no GDS and stay empty cells.
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The final database comes from the closure pass of the second recovery
# round. FINISH_FROM=5_clock streams the clock pin ECO's layout, and
# FINISH_FROM=5_route the routed layout without the ECOs.
FINISH_FROM ?= round2/5_closure
export FINISH_FROM

$(STAMPS)/finish: FORCE $(BUILD_DIR)/$(FINISH_FROM).odb
	@$(STAMP) $@ flow/finish.tcl $(SETTINGS) $(BUILD_DIR)/$(FINISH_FROM).odb

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish
	$(call run,$(OPENROAD) flow/finish.tcl,6_1_finish)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(BUILD_DIR)/klayout.lyt -rm $(FLOW_HOME)/util/def2stream.py,6_2_gds)

$(REPORTS)/layout.png: $(BUILD_DIR)/6_final.gds flow/layout_image.py
	$(call run,klayout -zz -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$@ -rd width=800 -r flow/layout_image.py,6_3_image)

# hand-off views, then the final timing one corner and mode a session
# The hand-off constraints of each mode and corner are written with every
# value resolved, and each is held to the port slacks of the committed
# constraints on the block.
CORNERS := ss tt ff
MODES := func shift

$(STAMPS)/views: FORCE $(BUILD_DIR)/6_final.odb
	@$(STAMP) $@ flow/views.tcl flow/timing_model.tcl flow/handoff_sdc.tcl flow/handoff_check.tcl \
	  flow/final_report.tcl flow/reports.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/6_final.odb

$(STAMPS)/views_done: $(STAMPS)/views
	$(call run,$(OPENROAD) flow/views.tcl,7_views)
	@for corner in $(CORNERS); do \
	  for mode in $(MODES); do \
	    $(call run,CORNER=$$corner MODE=$$mode $(OPENROAD) flow/timing_model.tcl,7_liberty_$${mode}_$$corner); \
	    $(call run,CORNER=$$corner MODE=$$mode $(OPENROAD) flow/handoff_sdc.tcl,7_sdc_$${mode}_$$corner); \
	    $(call run,CORNER=$$corner MODE=$$mode $(OPENROAD) flow/handoff_check.tcl,7_sdc_check_$${mode}_$$corner); \
	    grep '^PASS' $(LOGS)/7_sdc_check_$${mode}_$$corner.log; \
	  done; \
	done
	@for corner in $(CORNERS); do \
	  for mode in $(MODES); do \
	    $(call run,CORNER=$$corner MODE=$$mode $(OPENROAD) flow/final_report.tcl,8_report_$${mode}_$$corner); \
	    cat $(REPORTS)/final_$${mode}_$${corner}_summary.txt $(REPORTS)/final_$${mode}_$${corner}_clocks.txt; \
	  done; \
	done
	@touch $@

# picture of the final layout with the spare clusters marked, and the spares'
# leakage at TT, after make views
spares: $(STAMPS)/views_done flow/layout_image.py scripts/spare_report.tcl
	$(call run,klayout -zz -rd gds=$(BUILD_DIR)/6_final.gds -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(REPORTS)/layout_spares.png -rd width=800 -rd spares=$(BUILD_DIR)/views/$(DESIGN)_spares.txt \
	  -r flow/layout_image.py,9_spares_image)
	$(call run,DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/spare_report.tcl,9_spares_report)
	@grep -i 'spare' $(LOGS)/9_spares_report.log | grep -v '^\[' | tail -n 5

# standard-cell power by class from sign-off's power report of the final database
POWER_REPORT ?= build/signoff/$(DESIGN)/power/instances.tsv

power-breakdown: $(BUILD_DIR)/6_final.odb
	$(call run,DB=$(BUILD_DIR)/6_final.odb OUT=$(REPORTS)/power_classes.tsv $(OPENROAD) scripts/power_classes.tcl,9_power_classes)
	python3 scripts/power_breakdown.py $(POWER_REPORT) $(REPORTS)/power_classes.tsv | tee $(REPORTS)/power_breakdown.txt

# the views read by a small top, one corner and mode a session, after make views
TRIAL_RUNS := $(foreach corner,$(CORNERS),$(foreach mode,$(MODES),integration-trial-$(corner)-$(mode)))
.PHONY: integration-trial $(TRIAL_RUNS)

integration-trial: $(TRIAL_RUNS)
	@echo "PASS integration-trial: abstract, Liberty and hand-off constraints at $(CORNERS) in $(MODES)"

$(TRIAL_RUNS): integration-trial-%:
	@mkdir -p $(LOGS)
	@CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) $(OPENROAD) scripts/integration_trial.tcl \
	  > $(LOGS)/9_trial_$*.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(abstract|slack|ports|accepted|FAIL|PASS)' $(LOGS)/9_trial_$*.log; \
	  if sed -n '/^reading /,/^read /p' $(LOGS)/9_trial_$*.log | grep -qE '^\[(WARNING|ERROR)|^Error'; then \
	    echo "FAIL integration_trial: the constraints gave warnings or errors, see $(LOGS)/9_trial_$*.log"; exit 1; \
	  fi; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(LOGS)/9_trial_$*.log

# release run: the full sign-off command and the project's own checks
-include scripts/checks.mk
include scripts/gate_reset.mk
include eco/eco.mk

# floorplan database of release 1.0, the start of sign-off's [frozen] table
# It is built from that commit in a worktree of its own, because ports, pins,
# pin order and outline must stay those of releases 1.0 and 1.1.
RELEASE_1_0 := 8b366fa
FROZEN_START := build/release_1_0/source/build/$(DESIGN)/2_floorplan.odb

frozen-start: $(FROZEN_START)

$(FROZEN_START):
	@rm -rf build/release_1_0
	@git worktree prune
	git worktree add --detach build/release_1_0/source $(RELEASE_1_0)
	$(MAKE) -C build/release_1_0/source BUILD_DIR=build/$(DESIGN) floorplan

# The sign-off run records its figures in runs/signoff.csv, and the own
# checks run beside it, two at a time. Each part runs whatever the other
# gives, and either failing fails the target.
signoff: finish views spares $(FROZEN_START)
	@status=0; mkdir -p $(LOGS); \
	$(MAKE) -k -j 2 BUILD=$(BUILD_DIR) check-floorplan check-scan check-scan-bad check-four-state check-clocks \
	  check-hold check-slvt check-gate-reset check-gate-reset-bad check-reset-race check-calendar integration-trial > $(LOGS)/9_own_checks.log 2>&1 & \
	  checks=$$!; \
	signoff run signoff/$(DESIGN).toml --record -j 6 || status=1; \
	wait $$checks || status=1; \
	cat $(LOGS)/9_own_checks.log; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# picture of the placement by unit, from the global-route database
$(REPORTS)/placement.png: $(BUILD_DIR)/5_1_grt.odb flow/placement_dump.tcl flow/placement_image.py
	$(call run,DB=$< OUT=$(REPORTS)/instances.txt $(OPENROAD) flow/placement_dump.tcl,5_3_dump)
	$(call run,klayout -zz -rd instances=$(REPORTS)/instances.txt -rd png=$@ -rd width=900 -r flow/placement_image.py,5_4_image)
