SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := vesoul_ltssm
BUILD_DIR ?= build/$(DESIGN)
LANES_PER_PASS ?= 8
VT ?= LVT RVT SLVT
THREADS ?= 8

RTL ?= $(filter-out rtl/vesoul_clock_mux.sv rtl/vesoul_clock_gate.sv,$(wildcard rtl/*.sv))
CELLS := $(wildcard flow/cells/*.v)
SDC := constraints/func.sdc constraints/shift.sdc
SETTINGS := flow/settings.tcl

FLOW_HOME ?= /opt/orfs/flow

export FLOW_HOME BUILD_DIR LANES_PER_PASS VT THREADS
export SOURCES := $(RTL) $(CELLS)

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
STAMP := scripts/stamp.sh
OPENROAD := openroad -no_init -no_splash -exit

# A stage's log is kept, and its tail printed when the stage fails.
run = mkdir -p $(LOGS); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 20 $(LOGS)/$(2).log; false; }

.PHONY: all synth floorplan place ci-flow model cts route finish views signoff clean FORCE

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
	@$(STAMP) $@ flow/place.tcl $(SETTINGS) $(SDC) $(BUILD_DIR)/3_1_global_place.odb -- "vt $(VT)"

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

model:
	$(MAKE) -C model BUILD=$(abspath build/model)

cts route finish views signoff:
	@echo "$@: this stage is not written yet" >&2
	@false

clean:
	rm -rf $(BUILD_DIR)

FORCE:
