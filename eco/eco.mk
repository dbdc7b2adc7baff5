ECO_DIR ?= build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_SPARE_RADIUS ?= 20
ECO_PREFIX ?= eco

# The patches of a change are named on the command line, in the order they
# apply, for example make eco-layout ECO_PATCHES="eco/NAME_rtl.patch eco/NAME_bench.patch".
ECO_PATCHES ?=

.PHONY: eco-source eco-lef eco-four-state worst-paths cell-count eco-image eco-match-bad

# patched copy of the RTL, bench and design file
# The copy's design file names its own RTL and bench, and keeps the
# specification and everything else of the release.
eco-source: $(ECO_SOURCE)/design.json

$(ECO_STAMPS)/patches: FORCE
	@if [ -z "$(strip $(ECO_PATCHES))" ]; then \
	  echo 'FAIL eco-source: no patch given, name them as make $(or $(MAKECMDGOALS),eco-source) ECO_PATCHES="eco/NAME.patch ..."'; \
	  exit 1; \
	fi
	@$(STAMP) $@ $(ECO_PATCHES) -- "patches $(ECO_PATCHES)"

$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/patches design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r rtl tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -i -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' $@
	@echo "patched copy in $(ECO_SOURCE)"

# The ECO keeps the pins and the outline, so its abstract must equal the
# release's.
eco-lef:
	@if cmp -s $(BUILD_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef; then \
	  echo "PASS eco-lef: the ECO abstract equals the release abstract"; \
	else \
	  echo "FAIL eco-lef: the ECO abstract differs from the release abstract"; \
	  diff $(BUILD_DIR)/views/$(DESIGN).lef $(ECO_DIR)/views/$(DESIGN).lef | head -n 20; \
	  exit 1; \
	fi

# ten worst endpoints and the full worst path per path group, setup and hold,
# at SS and FF in both modes, for the run records
worst-paths:
	@mkdir -p $(BUILD_DIR)/logs
	@for corner in ss ff; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode openroad -no_init -no_splash -exit scripts/worst_paths.tcl \
	      > $(BUILD_DIR)/logs/9_worst_paths_$${mode}_$$corner.log 2>&1 && status=0 || status=$$?; \
	    grep -E '^(PASS|FAIL)' $(BUILD_DIR)/logs/9_worst_paths_$${mode}_$$corner.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PASS' $(BUILD_DIR)/logs/9_worst_paths_$${mode}_$$corner.log; then \
	      echo "FAIL worst_paths: $$mode at $$corner stopped with exit $$status, see $(BUILD_DIR)/logs/9_worst_paths_$${mode}_$$corner.log"; \
	      exit 1; \
	    fi; \
	  done; \
	done

# placed cells by kind on the final database
cell-count:
	@DB=$(BUILD_DIR)/6_final.odb openroad -no_init -no_splash -exit scripts/cell_count.tcl 2>&1 | grep '^placed'

# picture of the ECO layout with the added cells marked
eco-image: $(ECO_DIR)/6_final.odb flow/eco_dump.tcl flow/eco_image.py
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	DB=$(ECO_DIR)/6_final.odb RELEASE_DEF=$(BUILD_DIR)/6_final.def OUT=$(ECO_DIR)/reports/eco_instances.txt \
	  openroad -no_init -no_splash -exit flow/eco_dump.tcl > $(ECO_DIR)/logs/9_eco_dump.log 2>&1
	klayout -zz -rd instances=$(ECO_DIR)/reports/eco_instances.txt -rd png=$(ECO_DIR)/reports/eco_layout.png \
	  -rd width=900 -r flow/eco_image.py

# four-state simulation of the patched RTL, with every RTL file that the
# patches change
eco-four-state: $(ECO_SOURCE)/design.json
	@replace=""; \
	for file in $(wildcard rtl/*.sv); do \
	  cmp -s $$file $(ECO_SOURCE)/$$file || replace="$$replace --replace $$file=$(ECO_SOURCE)/$$file"; \
	done; \
	scripts/four_state_sim $(ECO_DIR)/checks/four_state $$replace

# The inverted gate must come out unmatched, the input of its register with
# it. The case prints both net names.
ECO_CASE := $(ECO_DIR)/checks/match_bad

eco-match-bad:
	@test -f $(BUILD_DIR)/1_synth.v || { echo "FAIL eco-match-bad: no release netlist $(BUILD_DIR)/1_synth.v"; exit 1; }
	@mkdir -p $(ECO_CASE)
	@python3 tests/cases/eco_inverted_gate.py $(BUILD_DIR)/1_synth.v $(ECO_CASE) > $(ECO_CASE)/case.log 2>&1 || \
	  { cat $(ECO_CASE)/case.log; echo "FAIL eco-match-bad: tests/cases/eco_inverted_gate.py did not apply"; exit 1; }
	@python3 flow/functional_patch.py --report $(ECO_CASE)/eco_match.txt $(ECO_LIBERTY) $(ECO_CASE)/changed_registers.txt \
	  $(BUILD_DIR)/1_synth.v $(ECO_CASE)/inverted.v - $(ECO_CASE)/eco_estimate.txt - > $(ECO_CASE)/match.log 2>&1 || \
	  { tail -n 5 $(ECO_CASE)/match.log; echo "FAIL eco-match-bad: the matcher stopped, see $(ECO_CASE)/match.log"; exit 1; }
	@status=0; \
	for net in $$(sed -n 's/^\(inverted\|input\) net //p' $(ECO_CASE)/case.log); do \
	  grep -E "^  unmatched $$net: no equal net" $(ECO_CASE)/eco_match.txt || \
	    { echo "FAIL eco-match-bad: net $$net is not reported unmatched, see $(ECO_CASE)/eco_match.txt"; status=1; }; \
	done; \
	[ $$(sed -n 's/^\(inverted\|input\) net //p' $(ECO_CASE)/case.log | wc -l) -eq 2 ] || \
	  { echo "FAIL eco-match-bad: the case named no nets, see $(ECO_CASE)/case.log"; status=1; }; \
	[ $$status -eq 0 ] && echo "PASS eco-match-bad: the inverted gate and its register input are unmatched"

# The chain after the detailed route runs the release's rules in a make of
# its own with BUILD_DIR set to the ECO folder, so the rules below are left
# out there.
ifneq ($(BUILD_DIR),$(ECO_DIR))

eco_run = mkdir -p $(ECO_DIR)/logs $(ECO_REPORTS); $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || \
  { tail -n 20 $(ECO_DIR)/logs/$(2).log; false; }
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(RTL))

.PHONY: eco-synth eco-match eco-estimate eco-layout

eco-synth: $(ECO_DIR)/1_synth.v
eco-match: $(ECO_REPORTS)/eco_match_netlist.txt
eco-estimate: $(ECO_DIR)/functional_patch.tcl
eco-layout: $(ECO_DIR)/5_route.odb
	$(MAKE) BUILD_DIR=$(ECO_DIR) -o $(ECO_DIR)/5_route.odb finish views

# resynthesis of the patched copy with the release script
$(ECO_STAMPS)/resynth: FORCE $(ECO_SOURCE)/design.json
	@$(STAMP) $@ flow/synth.tcl $(SETTINGS) $(ECO_RTL) $(CELLS) -- "lanes $(LANES_PER_PASS)" "vt $(VT)"

$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/resynth
	$(call eco_run,BUILD_DIR=$(ECO_DIR) SOURCES="$(ECO_RTL) $(CELLS)" yosys -c flow/synth.tcl,1_synth)
	@cat $(ECO_REPORTS)/synth_vt.txt

# registers whose next state the patches change, by proof on the two RTL versions
$(ECO_STAMPS)/changed: FORCE $(ECO_SOURCE)/design.json
	@$(STAMP) $@ flow/changed_registers.tcl $(SETTINGS) $(RTL) $(ECO_RTL) $(CELLS) -- "lanes $(LANES_PER_PASS)"

$(ECO_DIR)/changed_registers.txt: $(ECO_STAMPS)/changed
	$(call eco_run,BUILD_DIR=$(ECO_DIR) SOURCES_GOLD="$(RTL) $(CELLS)" SOURCES_GATE="$(ECO_RTL) $(CELLS)" \
	  yosys -c flow/changed_registers.tcl,1_changed_registers)
	@grep -c '^  Unproven' $@ | sed 's/^/registers changed /'

# match of the changed cones against the release netlist, before any layout
$(ECO_REPORTS)/eco_match_netlist.txt: $(ECO_DIR)/1_synth.v $(ECO_DIR)/changed_registers.txt $(BUILD_DIR)/1_synth.v \
  flow/functional_patch.py
	$(call eco_run,python3 flow/functional_patch.py --report $@ $(ECO_LIBERTY) $(ECO_DIR)/changed_registers.txt \
	  $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v - $(ECO_REPORTS)/eco_estimate_netlist.txt -,1_functional_match)
	@sed -n 2,11p $@

# estimate from the two netlists, and the patch against the release database
# with its spare gates
$(ECO_DIR)/functional_patch.tcl: $(ECO_DIR)/1_synth.v $(ECO_DIR)/changed_registers.txt $(BUILD_DIR)/6_final.odb \
  flow/functional_patch.py
	$(call eco_run,python3 flow/functional_patch.py --report $(ECO_REPORTS)/eco_match.txt \
	  --spare-radius $(ECO_SPARE_RADIUS) --prefix $(ECO_PREFIX) $(ECO_LIBERTY) $(ECO_DIR)/changed_registers.txt \
	  $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $(BUILD_DIR)/6_final.def $(ECO_REPORTS)/eco_estimate.txt $@,1_functional_patch)
	@head -n 3 $(ECO_REPORTS)/eco_estimate.txt
	@sed -n 2,11p $(ECO_REPORTS)/eco_match.txt

# patch, placement and global route on the release database
$(ECO_STAMPS)/patch: FORCE $(ECO_DIR)/functional_patch.tcl
	@$(STAMP) $@ flow/functional_eco.tcl $(SETTINGS) $(ECO_DIR)/functional_patch.tcl $(BUILD_DIR)/6_final.odb

$(ECO_DIR)/5_1_patch.odb: $(ECO_STAMPS)/patch
	$(call eco_run,RELEASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/functional_eco.tcl,5_1_patch)
	@cp $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	@cat $(ECO_REPORTS)/functional_eco_changes.txt

# detailed route of the patch's nets; the rest of the chain (extraction,
# repair in both modes, route of the repair, fill, GDS and views) is the
# release's, run on the ECO folder
$(ECO_STAMPS)/patch_route: FORCE $(ECO_DIR)/5_1_patch.odb
	@$(STAMP) $@ flow/functional_eco_route.tcl $(SETTINGS) $(ECO_DIR)/5_1_patch.odb

$(ECO_DIR)/5_route.odb: $(ECO_STAMPS)/patch_route
	$(call eco_run,BUILD_DIR=$(ECO_DIR) $(OPENROAD) flow/functional_eco_route.tcl,5_2_patch_route)
	@cat $(ECO_REPORTS)/functional_eco_route_summary.txt

endif
