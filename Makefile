# Voltri-IPF build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/ipf/config.mk

BUILD ?= build/ipf
LATE ?= build/late/ipf
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_LIB = $(wildcard flow/lib/*.tcl)
SDC_FILES = constraints/func.sdc
OPENROAD = openroad -no_init -no_splash -exit -threads $(NUM_CORES)
OPENROAD_ROUTE = openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
OPENROAD_PYTHON = $(OPENROAD) -python
TIMED = /usr/bin/time -f "%e s, %M kB peak"

.PHONY: ci synth floorplan place scan cts grt route eco final gds power-sources check-floorplan \
  test-floorplan-check FORCE

synth: $(BUILD)/synth/ipf.v
floorplan: $(BUILD)/floorplan/ipf.odb
place: $(BUILD)/place/ipf.odb
scan: $(BUILD)/place/ipf.odb
cts: $(BUILD)/cts/ipf.odb
grt: $(BUILD)/grt/ipf.odb
route: $(BUILD)/route/ipf.odb
eco: $(BUILD)/eco/ipf.odb
final: $(BUILD)/final/ipf.odb
gds: $(BUILD)/final/ipf.gds

# Settings that each stage reads
SYNTH_SETTINGS = DESIGN_NAME VT_LIST DONT_USE_CELLS CLOCK_PERIOD_PS CLOCK_GATE_CELL \
  CLOCK_GATE_MIN_FLOPS TIE_HIGH TIE_LOW ABC_SCRIPT ADDER_EXTRA_MAP MACRO_NAMES
FLOORPLAN_SETTINGS = VT_LIST DONT_USE_CELLS MACRO_NAMES CORE_WIDTH CORE_HEIGHT CORE_MARGIN \
  PLACE_SITE TAP_CELL TAP_DISTANCE MIN_ROW_WIDTH MACRO_HALO CHANNEL_WIDTH LOG_BANK_GAP \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PLACE_SETTINGS = VT_LIST DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY PLACE_PADDING TIE_HIGH TIE_LOW SCAN_CHAINS SCAN_PORT_BUFFER
CTS_SETTINGS = VT_LIST DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER CTS_WIRE_CAP_PER_UM \
  CTS_PIN_BUFFER CTS_ROOT_BUFFER CTS_UNIT_GATE CTS_LEAF_GATE_PORTS CTS_GATE_REACH CTS_LEAF_LOAD CTS_LEAF_SPAN CTS_DIRECT_LOAD CTS_LEAF_FANOUT CTS_LEAF_SIZES \
  CTS_GATE_SIZES CTS_BRANCH_FANOUT CTS_BRANCH_LOAD CTS_BRANCH_SPAN CTS_SLEW_TARGET CTS_BALANCE_PERCENTILE \
  CTS_BALANCE_TOLERANCE CTS_DELAY_BUFFER CTS_DELAY_STEP CTS_SRAM_LEAD CTS_SRAM_LEAD_MIN CTS_SRAM_PAIR_DISTANCE \
  CTS_SRAM_PIN_FEED CTS_SRAM_FEED_STEP CTS_SRAM_LEAF_BUFFER CTS_SRAM_HEAD_BUFFER CTS_SRAM_GATE \
  CTS_SRAM_DELAY_BUFFER CTS_SRAM_DELAY_STEP
SCAN_ORDER_SETTINGS = VT_LIST DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER SCAN_CHAINS \
  SCAN_HOP_REACH SCAN_SKEW_WEIGHT SCAN_LEAF_CHANGE SCAN_END_SKEW SCAN_CRITICAL_SLACK HOLD_MARGIN
CTS_REPAIR_SETTINGS = VT_LIST DONT_USE_CELLS CTS_WIRE_LAYER HOLD_MARGIN HOLD_DELAY_CELLS SETUP_MARGIN
GRT_SETTINGS = VT_LIST DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT HOLD_MARGIN HOLD_DELAY_CELLS \
  ROUTE_MIN_SLACK
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_THREADS ROUTE_END_ITERATION
ECO_SETTINGS = VT_LIST DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT ROUTE_END_ITERATION \
  HOLD_DELAY_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_LEAF_SLEW ECO_ROUTE_THREADS ECO_ROUTE_ATTEMPTS
FINAL_SETTINGS = TAP_CELL FILL_CELLS SCAN_CHAINS FINAL_CORNERS LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MACRO_LIB_FILES
settings = $(foreach name,$(1),$(name)=$($(name)))

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# a stage reruns on new content and never on new dates alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) flow/ipf/synth.tcl,$(RTL_FILES) $(call settings,$(SYNTH_SETTINGS)))

$(BUILD)/synth/ipf.v: $(BUILD)/synth/inputs.sha
	SYNTH_NETLIST=$@.tmp $(TIMED) -o $(@D)/runtime.txt \
	  yosys -q -l $(@D)/synth.log -c flow/ipf/synth.tcl >/dev/null
	mv $@.tmp $@
	@sed -n '/=== $(DESIGN_NAME) ===/,/Chip area/p' $(@D)/stat.txt | grep -E "cells$$|DFF|ICG|Chip area"
	@echo "synth: $$(cat $(@D)/runtime.txt)"

# Floorplan, pins, power grid and scan flops
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/ipf.v FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/floorplan.tcl \
	  flow/ipf/macros.tcl flow/ipf/pins.tcl flow/ipf/power.tcl flow/ipf/scan.tcl,$(call settings,$(FLOORPLAN_SETTINGS)))

$(BUILD)/floorplan/ipf.odb: $(BUILD)/floorplan/inputs.sha
	STAGE_INPUT=$(BUILD)/synth/ipf.v STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/floorplan.log || true
	@echo "floorplan: $$(cat $(@D)/runtime.txt)"

# Feed points for the IR drop check
power-sources: $(BUILD)/floorplan/power_sources.toml

$(BUILD)/floorplan/power_sources.toml: $(BUILD)/floorplan/ipf.odb flow/ipf/power_sources.tcl
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(OPENROAD) flow/ipf/power_sources.tcl

# Global and detailed placement
# Scan chains are stitched by placement between the two.
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/place.tcl flow/ipf/stitch.tcl,$(call settings,$(PLACE_SETTINGS)))

$(BUILD)/place/ipf.odb: $(BUILD)/place/inputs.sha
	STAGE_INPUT=$(BUILD)/floorplan/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/place.tcl 2>&1 | tee $(@D)/place.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/place.log || true
	@echo "place: $$(cat $(@D)/runtime.txt)"

# Clock tree, the scan chains ordered again on it, and setup and hold repaired
# The repair reads the constraints in a session of its own, so that port
# budgets count from the built tree.
$(BUILD)/cts/inputs.sha: $(BUILD)/place/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/cts.tcl,$(call settings,$(CTS_SETTINGS)))

$(BUILD)/cts/tree.odb: $(BUILD)/cts/inputs.sha
	STAGE_INPUT=$(BUILD)/place/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime_tree.txt \
	  $(OPENROAD) flow/ipf/cts.tcl 2>&1 | tee $(@D)/cts.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/cts.log || true
	@echo "cts: $$(cat $(@D)/runtime_tree.txt)"

$(BUILD)/cts/order.sha: $(BUILD)/cts/tree.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/scan_order.tcl,$(call settings,$(SCAN_ORDER_SETTINGS)))

$(BUILD)/cts/ordered.odb: $(BUILD)/cts/order.sha
	STAGE_INPUT=$(@D)/tree.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime_order.txt \
	  $(OPENROAD) flow/ipf/scan_order.tcl 2>&1 | tee $(@D)/scan_order.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/scan_order.log || true
	@echo "scan order: $$(cat $(@D)/runtime_order.txt)"

$(BUILD)/cts/repair.sha: $(BUILD)/cts/ordered.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/cts_repair.tcl,$(call settings,$(CTS_REPAIR_SETTINGS)))

$(BUILD)/cts/ipf.odb: $(BUILD)/cts/repair.sha
	STAGE_INPUT=$(@D)/ordered.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/cts_repair.tcl 2>&1 | tee $(@D)/cts_repair.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/cts_repair.log || true
	@echo "cts repair: $$(cat $(@D)/runtime.txt)"

# Global route, with repair on its parasitics
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/grt.tcl,$(call settings,$(GRT_SETTINGS)))

$(BUILD)/grt/ipf.odb: $(BUILD)/grt/inputs.sha
	STAGE_INPUT=$(BUILD)/cts/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/grt.tcl 2>&1 | tee $(@D)/grt.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/grt.log || true
	@echo "grt: $$(cat $(@D)/runtime.txt)"

# Detailed route
$(BUILD)/route/inputs.sha: $(BUILD)/grt/ipf.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/route.tcl,$(call settings,$(ROUTE_SETTINGS)))

$(BUILD)/route/ipf.odb: $(BUILD)/route/inputs.sha
	STAGE_INPUT=$(BUILD)/grt/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD_ROUTE) flow/ipf/route.tcl 2>&1 | tee $(@D)/route.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/route.log || true
	@echo "route: $$(cat $(@D)/runtime.txt)"

# ECO on the routed database: extraction, repair and routing of the changes
# Each pass saves its repair with the changed nets' wires taken up, and
# scripts/eco_route.py routes them, each attempt in a session of its own,
# since the router can stop on a pin without access (DRT-1231). Hold is then
# repaired again on the new wires, and what that changes is routed the same way.
ECO_FILES = flow/ipf/eco_nets.tcl flow/ipf/eco_route.tcl scripts/eco_route.py
ECO_ROUTE = python3 scripts/eco_route.py --threads $(ECO_ROUTE_THREADS) --rounds $(ECO_ROUTE_ATTEMPTS)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/eco_extract.tcl flow/ipf/eco.tcl $(ECO_FILES),$(call settings,$(ECO_SETTINGS)))

$(BUILD)/eco/routed.spef: $(BUILD)/eco/inputs.sha
	STAGE_INPUT=$(BUILD)/route/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime_extract.txt \
	  $(OPENROAD) flow/ipf/eco_extract.tcl 2>&1 | tee $(@D)/extract.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/extract.log || true

$(BUILD)/eco/ipf.odb: $(BUILD)/eco/routed.spef
	STAGE_INPUT=$(BUILD)/route/ipf.odb STAGE_OUTPUT=$(@D)/repaired.odb ECO_SPEF=$< $(TIMED) -o $(@D)/runtime_repair.txt \
	  $(OPENROAD) flow/ipf/eco.tcl 2>&1 | tee $(@D)/eco.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/eco.log || true
	@echo "eco repair: $$(cat $(@D)/runtime_repair.txt)"
	$(TIMED) -o $(@D)/runtime_route.txt $(ECO_ROUTE) --input $(@D)/repaired.odb --nets $(@D)/repaired_nets.txt \
	  --output $(@D)/rerouted.odb
	@echo "eco route: $$(cat $(@D)/runtime_route.txt)"
	STAGE_INPUT=$(@D)/rerouted.odb STAGE_OUTPUT=$(@D)/rerouted.spef $(TIMED) -o $(@D)/runtime_extract_rerouted.txt \
	  $(OPENROAD) flow/ipf/eco_extract.tcl 2>&1 | tee $(@D)/extract_rerouted.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/extract_rerouted.log || true
	STAGE_INPUT=$(@D)/rerouted.odb STAGE_OUTPUT=$(@D)/hold.odb ECO_SPEF=$(@D)/rerouted.spef ECO_PASS=hold \
	  $(TIMED) -o $(@D)/runtime_hold.txt $(OPENROAD) flow/ipf/eco.tcl 2>&1 | tee $(@D)/eco_hold.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/eco_hold.log || true
	@echo "eco hold: $$(cat $(@D)/runtime_hold.txt)"
	$(TIMED) -o $(@D)/runtime_hold_route.txt $(ECO_ROUTE) --input $(@D)/hold.odb --nets $(@D)/hold_nets.txt --output $@
	@echo "eco hold route: $$(cat $(@D)/runtime_hold_route.txt)"

# Time the final database in folder $(1), one session a corner
define final_timing
	@rm -f $(1)/slack*.txt $(1)/setup_*.txt $(1)/hold_*.txt $(1)/worst_paths*.txt
	@for corner in $(FINAL_CORNERS); do \
	  status=0; \
	  STAGE_INPUT=$(1)/ipf.odb TIMING_CORNER=$$corner $(TIMED) -o $(1)/runtime_$$corner.txt \
	    $(OPENROAD) flow/ipf/final_timing.tcl >$(1)/timing_$$corner.log 2>&1 || status=$$?; \
	  grep -E "^\[(FLOW|ERROR)" $(1)/timing_$$corner.log || true; \
	  if [ $$status -ne 0 ]; then echo "final timing at $$corner: failed with status $$status"; exit 1; fi; \
	  echo "final timing at $$corner: $$(cat $(1)/runtime_$$corner.txt)"; \
	done
	@awk 'FNR > 1 || NR == 1' $(foreach corner,$(FINAL_CORNERS),$(1)/slack_$(corner).txt) >$(1)/slack.txt
	@cat $(1)/slack.txt
endef

# Fill, the final database, its DEF, netlist and SPEF, and timing at each corner
$(BUILD)/final/inputs.sha: $(BUILD)/eco/ipf.odb FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_LIB) flow/ipf/setup.tcl flow/ipf/final.tcl flow/ipf/final_timing.tcl,$(call settings,$(FINAL_SETTINGS)))

$(BUILD)/final/ipf.odb: $(BUILD)/final/inputs.sha
	STAGE_INPUT=$(BUILD)/eco/ipf.odb STAGE_OUTPUT=$@ $(TIMED) -o $(@D)/runtime.txt \
	  $(OPENROAD) flow/ipf/final.tcl 2>&1 | tee $(@D)/final.log >/dev/null
	@grep -E "^\[(FLOW|ERROR)" $(@D)/final.log || true
	@echo "final: $$(cat $(@D)/runtime.txt)"
	$(call final_timing,$(@D))

# GDS from the final DEF and the cells' layouts
# The SRAM models have no layout and stay empty cells. The LEF paths in the
# technology file count from the DEF's folder, so a run-time copy names them.
GDS_FILES = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)

# Stream the GDS of the design in folder $(1)
define stream_gds
	@mkdir -p $(1)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/gds/ipf.lyt --lef-files $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) \
	  --reference-dir $(1)/final
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(TIMED) -o $(1)/gds/runtime.txt \
	  klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/final/ipf.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file= -rd out_file=$(1)/gds/ipf.gds -rd tech_file=$(1)/gds/ipf.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds/gds.log >/dev/null
	mv $(1)/gds/ipf.gds $(1)/final/ipf.gds
	@grep -E "ERROR|WARNING" $(1)/gds/gds.log || true
	@echo "gds: $$(cat $(1)/gds/runtime.txt)"
endef

$(BUILD)/final/ipf.gds: $(BUILD)/final/ipf.odb
	$(call stream_gds,$(BUILD))

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/place/ipf.odb
	$(OPENROAD_PYTHON) scripts/floorplan_check.py --odb $< --config flow/ipf/config.mk

# Show that the check fails on a floorplan with two misplaced log banks
test-floorplan-check:
	@mkdir -p $(BUILD); status=0; \
	  $(OPENROAD_PYTHON) scripts/floorplan_check.py \
	  --def tests/cases/floorplan_bad_bank.def --config flow/ipf/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) >$(BUILD)/floorplan_check_bad.log 2>&1 || status=$$?; \
	  grep -v "^\[INFO" $(BUILD)/floorplan_check_bad.log; \
	  if [ $$status -ne 1 ]; then echo "floorplan_check gave status $$status on the bad floorplan"; exit 1; fi; \
	  grep -q "FAIL log banks flush with the east edge" $(BUILD)/floorplan_check_bad.log; \
	  grep -q "FAIL west log column pair face to face" $(BUILD)/floorplan_check_bad.log; \
	  grep -q "FAIL stacked log banks" $(BUILD)/floorplan_check_bad.log; \
	  echo "floorplan_check failed on the bad floorplan, as it must"

# Protocol models, the reset check, own checks, hand-off views, the late change and the clock tree picture
include mk/model.mk
include mk/xcheck.mk
include mk/ownchecks.mk
include mk/handoff.mk
include mk/late_eco.mk
include mk/pictures.mk
include mk/bench.mk

# Whole sign-off
# Rebuilds the frozen design to its GDS and the late change on top of it, and
# runs signoff, the own checks and the hand-off views on both, with a summary
# in build/signoff/summary.txt. The own checks run beside the two signoff
# runs, which go one after the other, since both write runs/signoff.csv under
# SIGNOFF_ARGS=--record. Each design's views follow its signoff run, whose IR
# drop report they copy. They come straight from their script, because two
# makes would stamp the same stages at once. signoff refuses --release with
# --record, so release runs are separate.
.PHONY: signoff
SIGNOFF_ARGS ?=
SIGNOFF_SUMMARY = build/signoff/summary.txt
LATE_CHECKS = CHECK_NETLIST=$(LATE)/final/ipf.v CHECK_ODB=$(LATE)/final/ipf.odb PORT_SKEW_ODB=$(LATE)/final/ipf.odb \
  CHECK_DESIGN=eco/design.json CHECKS_OUT=$(LATE)/checks

# The own checks on the late change's final netlist and database
.PHONY: eco-own-checks
eco-own-checks: late-eco
	$(MAKE) own-checks $(LATE_CHECKS)

signoff: gds late-eco
	@mkdir -p build/signoff; rm -f $(CHECKS_OUT)/*.txt $(LATE)/checks/*.txt build/signoff/*.status; status=0; \
	  echo "signoff: own checks of both designs, logs in build/signoff/own_checks.txt and own_checks_eco.txt"; \
	  { $(MAKE) -k xcheck own-checks >build/signoff/own_checks.txt 2>&1 && echo 0 >build/signoff/own_checks.status || echo $$? >build/signoff/own_checks.status; } & \
	  { $(MAKE) -k eco-xcheck own-checks $(LATE_CHECKS) >build/signoff/own_checks_eco.txt 2>&1 \
	    && echo 0 >build/signoff/own_checks_eco.status || echo $$? >build/signoff/own_checks_eco.status; } & \
	  echo "signoff: the frozen design, log in build/signoff/run.txt"; \
	  signoff run signoff/ipf.toml -j 8 $(SIGNOFF_ARGS) >build/signoff/run.txt 2>&1 && echo 0 >build/signoff/run.status || echo $$? >build/signoff/run.status; \
	  tail -n 1 build/signoff/run.txt; \
	  echo "signoff: hand-off views of the frozen design, log in build/signoff/handoff.txt"; \
	  { $(HANDOFF_VIEWS) >build/signoff/handoff.txt 2>&1 && echo 0 >build/signoff/handoff.status || echo $$? >build/signoff/handoff.status; } & \
	  echo "signoff: the late change, log in build/signoff/run_eco.txt"; \
	  signoff run signoff/ipf_eco.toml -j 8 $(SIGNOFF_ARGS) >build/signoff/run_eco.txt 2>&1 && echo 0 >build/signoff/run_eco.status || echo $$? >build/signoff/run_eco.status; \
	  tail -n 1 build/signoff/run_eco.txt; \
	  echo "signoff: hand-off views of the late change, log in build/signoff/handoff_eco.txt"; \
	  $(HANDOFF_ECO_VIEWS) >build/signoff/handoff_eco.txt 2>&1 && echo 0 >build/signoff/handoff_eco.status || echo $$? >build/signoff/handoff_eco.status; \
	  wait; \
	  for part in run run_eco own_checks own_checks_eco handoff handoff_eco; do \
	    [ "$$(cat build/signoff/$$part.status 2>/dev/null)" = 0 ] || { echo "signoff: $$part failed"; status=1; }; \
	  done; \
	  { echo "make signoff at commit $$(git rev-parse --short HEAD) on $$(date -u +%F)"; \
	    echo "frozen design:"; tail -n 1 build/signoff/run.txt; \
	    cat $(CHECKS_OUT)/*.txt || echo "own checks: no result"; \
	    grep -E "^XCHECK (PASS|FAIL)|^xcheck: FAILED" build/signoff/own_checks.txt || echo "xcheck: no result line"; \
	    grep -E "^handoff: " build/signoff/handoff.txt | tail -n 1 || echo "handoff: no result line"; \
	    echo "late change:"; tail -n 1 build/signoff/run_eco.txt; \
	    cat $(LATE)/checks/*.txt || echo "own checks: no result"; \
	    grep -E "^XCHECK (PASS|FAIL)|^xcheck: FAILED" build/signoff/own_checks_eco.txt || echo "xcheck: no result line"; \
	    grep -E "^handoff: " build/signoff/handoff_eco.txt | tail -n 1 || echo "handoff: no result line"; \
	    echo "exit status $$status"; } | tee $(SIGNOFF_SUMMARY); \
	  exit $$status

# Continuous integration
# Function checks on the RTL, the flow through placement, the early sign-off
# of the placed database, and the project's own floorplan and reset checks.
CI_OUT = build/ci

ci:
	python3 model/ipf_model.py --selftest
	python3 model/make_vectors.py --check tests/cases/predecode_vectors.hex
	$(MAKE) bench-depth28
	signoff run signoff/ipf.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/function
	$(MAKE) place
	signoff run signoff/ipf.toml --early $(BUILD)/place/ipf.odb -j 8 --out $(CI_OUT)/early
	$(MAKE) check-floorplan test-floorplan-check xcheck xcheck-fault
