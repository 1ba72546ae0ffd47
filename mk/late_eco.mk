# Late change to the frozen design

ECO_PATCH = eco/late_change.patch
ECO_SOURCE = build/late/src
ECO_TREES = rtl tb model doc tests
ECO_SIGNOFF_OUT = build/late/signoff
ECO_JOBS ?= 4

.PHONY: eco-source eco-function eco-xcheck eco-xcheck-fault eco-model test-eco-source

# Apply the patch with no offset and no fuzz to a fresh copy of the frozen files
# A stale copy is removed first, so nothing outside the patch can leak into it.
define eco_apply
	@test -f $(ECO_PATCH) || { echo "eco-source: $(ECO_PATCH) not found"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(ECO_TREES) $(1)/
	@$(2)
	@status=0; patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) \
	  -i $(CURDIR)/$(ECO_PATCH) >$(1).log 2>&1 || status=$$?; \
	  cat $(1).log; \
	  if [ $$status -ne 0 ]; then echo "eco-source: patch failed with status $$status"; exit 1; fi; \
	  if grep -Eiq "offset|fuzz|hunk.*(failed|ignored)|reversed|malformed" $(1).log; then \
	    echo "eco-source: patch did not apply cleanly"; exit 1; fi
	@echo "eco-source: $(ECO_PATCH) applied to $(1)"
endef

eco-source:
	$(call eco_apply,$(ECO_SOURCE),true)

# Show that a copy with one frozen line changed is refused
test-eco-source:
	@status=0; $(MAKE) --no-print-directory eco-source-bad >build/late/eco_source_bad.log 2>&1 || status=$$?; \
	  cat build/late/eco_source_bad.log; \
	  if [ $$status -eq 0 ]; then echo "test-eco-source: a changed frozen file was patched without error"; exit 1; fi; \
	  grep -q "^eco-source: patch" build/late/eco_source_bad.log; \
	  echo "test-eco-source: the changed copy was refused, as it must be"

.PHONY: eco-source-bad
eco-source-bad:
	@mkdir -p build/late
	$(call eco_apply,build/late/bad_src,sed -i 's/(spare_valid_q | row_push)/(row_push | spare_valid_q)/' build/late/bad_src/rtl/record_release.sv)

# Function checks of the patched design
eco-function: eco-source
	signoff run signoff/ipf_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT) -j $(ECO_JOBS)

# Four-state reset and idle check of the patched RTL
eco-xcheck: eco-source
	$(MAKE) --no-print-directory xcheck XCHECK_BUILD=build/late/checks XCHECK_RTL="$(addprefix $(ECO_SOURCE)/,$(XCHECK_RTL))" \
	  XCHECK_BENCH=$(ECO_SOURCE)/tests/xcheck/ipf_xcheck_tb.sv

# Hold the drop pulse once set and require the idle check after the drops to fail
ECO_FAULT = build/late/checks/drop_fault

eco-xcheck-fault: eco-source
	@rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT) && cp -r $(ECO_SOURCE)/rtl $(ECO_FAULT)/rtl
	@patch -p1 -s --fuzz=0 -d $(ECO_FAULT) <eco/xcheck_drop_pulse_held.patch || \
	  { echo "eco-xcheck-fault: patch did not apply"; exit 1; }
	@echo "eco-xcheck-fault: drop pulse held in a copy in $(ECO_FAULT)"
	@if $(MAKE) --no-print-directory xcheck XCHECK_BUILD=$(ECO_FAULT) XCHECK_RTL="$(addprefix $(ECO_FAULT)/,$(XCHECK_RTL))" \
	  XCHECK_BENCH=$(ECO_SOURCE)/tests/xcheck/ipf_xcheck_tb.sv; then \
	  echo "eco-xcheck-fault: the check passed with the pulse held"; exit 1; \
	fi
	@grep -q "^xcheck: IDLE registers.unit_gate open" $(ECO_FAULT)/xcheck/run.log || \
	  { echo "eco-xcheck-fault: the check failed without the register gate open while idle"; exit 1; }
	@echo "eco-xcheck-fault: the check failed with the pulse held, as it must"

# Protocol models of the patched copy, each rejected rule of the context filter flipped as well
ECO_MODEL_MUTANTS = $(MODEL_MUTANTS) \
  pipeline:ROW_WAITS_FOR_EMPTY_SPARE:false \
  pipeline:DROP_EMPTIES_HEAD_ROW:false

eco-model: eco-source
	$(MAKE) --no-print-directory model MODEL_BUILD=build/late/model MODEL_SOURCE=$(ECO_SOURCE)/model \
	  MODEL_MUTANTS="$(ECO_MODEL_MUTANTS)"

# Physical ECO on the signed-off database
# The patched RTL is synthesized alone as the reference for equivalence, and
# the change itself is eco/context_filter.v, mapped by the same cells and
# inserted by flow/ipf/late_eco.tcl. The fill, netlist, chains and parasitics
# of the changed database come from the final stage's own script.

LATE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
LATE_SETTINGS = $(ECO_SETTINGS) LIB_FILES DFF_LIB_FILE TIE_HIGH TIE_LOW ABC_SCRIPT CLOCK_PERIOD_PS

.PHONY: late-synth late-eco late-final

late-synth: $(LATE)/synth/ipf.v
late-eco: $(LATE)/final/ipf.gds
late-final: $(LATE)/final/ipf.odb

$(LATE)/synth/inputs.sha: eco-source FORCE
	$(call stamp,$(LATE_RTL_FILES) flow/ipf/synth.tcl,$(call settings,$(SYNTH_SETTINGS)))

$(LATE)/synth/ipf.v: $(LATE)/synth/inputs.sha
	RTL_FILES="$(LATE_RTL_FILES)" SYNTH_NETLIST=$@.tmp $(TIMED) -o $(@D)/runtime.txt \
	  yosys -q -l $(@D)/synth.log -c flow/ipf/synth.tcl >/dev/null
	mv $@.tmp $@
	@sed -n '/=== $(DESIGN_NAME) ===/,/Chip area/p' $(@D)/stat.txt | grep -E "cells$$|DFF|ICG|Chip area"
	@echo "late synth: $$(cat $(@D)/runtime.txt)"

# Map the change and list its cells, the flops named as in the patched netlist
$(LATE)/delta/inputs.sha: $(LATE)/synth/ipf.v FORCE
	$(call stamp,$< eco/context_filter.v flow/ipf/late_delta.tcl scripts/delta_cells.py,$(call settings,$(LATE_SETTINGS)))

$(LATE)/delta/cells.tcl: $(LATE)/delta/inputs.sha
	DELTA_SOURCE=eco/context_filter.v DELTA_NETLIST=$(@D)/context_filter.json \
	  yosys -q -l $(@D)/yosys.log -c flow/ipf/late_delta.tcl >/dev/null
	@grep -E "cells$$|DFF|Chip area" $(@D)/context_filter.stat.txt
	python3 scripts/delta_cells.py $(@D)/context_filter.json --registers $(LATE)/synth/ipf.v --output $@

# Insert, place, stitch, repair and route the change
$(LATE)/eco/inputs.sha: $(BUILD)/final/ipf.odb $(LATE)/delta/cells.tcl FORCE
	$(call stamp,$(BUILD)/final/ipf.odb $(BUILD)/final/ipf.spef $(BUILD)/final/chains.txt $(LATE)/delta/cells.tcl \
	  $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/late_eco.tcl flow/ipf/eco_extract.tcl flow/ipf/eco.tcl \
	  $(ECO_FILES),$(call settings,$(LATE_SETTINGS)))

# The change's nets are routed as the frozen design's ECO routes its own, and
# hold is repaired again on their extracted wires by the ECO stage's hold pass,
# whose changes are routed the same way. With one repair before the route,
# hold at FF read +2.6 ps on the late change of release 1.1's second build.
$(LATE)/eco/ipf.odb: $(LATE)/eco/inputs.sha
	STAGE_INPUT=$(BUILD)/final/ipf.odb START_SPEF=$(BUILD)/final/ipf.spef START_CHAINS=$(BUILD)/final/chains.txt \
	  DELTA_CELLS=$(LATE)/delta/cells.tcl STAGE_OUTPUT=$(@D)/placed.odb $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/late_eco.tcl 2>&1 | tee $(@D)/eco.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/eco.log || true
	@echo "late eco: $$(cat $(@D)/runtime.txt)"
	$(TIMED) -o $(@D)/runtime_route.txt $(ECO_ROUTE) --input $(@D)/placed.odb --nets $(@D)/placed_nets.txt \
	  --output $(@D)/routed.odb
	@echo "late eco route: $$(cat $(@D)/runtime_route.txt)"
	STAGE_INPUT=$(@D)/routed.odb STAGE_OUTPUT=$(@D)/routed.spef $(TIMED) -o $(@D)/runtime_extract.txt \
	  $(OPENROAD) flow/ipf/eco_extract.tcl 2>&1 | tee $(@D)/extract.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/extract.log || true
	STAGE_INPUT=$(@D)/routed.odb STAGE_OUTPUT=$(@D)/hold.odb ECO_SPEF=$(@D)/routed.spef ECO_PASS=hold \
	  $(TIMED) -o $(@D)/runtime_hold.txt $(OPENROAD) flow/ipf/eco.tcl 2>&1 | tee $(@D)/eco_hold.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/eco_hold.log || true
	@echo "late eco hold: $$(cat $(@D)/runtime_hold.txt)"
	$(TIMED) -o $(@D)/runtime_hold_route.txt $(ECO_ROUTE) --input $(@D)/hold.odb --nets $(@D)/hold_nets.txt --output $@
	@echo "late eco hold route: $$(cat $(@D)/runtime_hold_route.txt)"

# Fill, netlist, chains, parasitics and timing as for the frozen design
$(LATE)/final/inputs.sha: $(LATE)/eco/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/final.tcl flow/ipf/final_timing.tcl,$(call settings,$(FINAL_SETTINGS)))

$(LATE)/final/ipf.odb: $(LATE)/final/inputs.sha
	STAGE_INPUT=$(LATE)/eco/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/final.tcl 2>&1 | tee $(@D)/final.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/final.log || true
	@echo "late final: $$(cat $(@D)/runtime.txt)"
	$(call final_timing,$(@D))

$(LATE)/final/ipf.gds: $(LATE)/final/ipf.odb
	$(call stream_gds,$(LATE))
