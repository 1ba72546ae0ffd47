# Hand-off views for chip integration

HANDOFF_OUT ?= build/handoff/ipf
HANDOFF_WORK ?= build/handoff/work

.PHONY: handoff handoff-frozen handoff-eco handoff-sdc-fault handoff-views-fault

# Views of both signed-off forms: the frozen design and the late change
handoff: handoff-frozen handoff-eco

# The netlist and the parasitics are written with the final database
$(BUILD)/final/ipf.v $(BUILD)/final/ipf.spef: $(BUILD)/final/ipf.odb ;

# GDS, abstract, models, netlists, parasitics, constraints and reports of the final database
HANDOFF_VIEWS = python3 scripts/handoff.py --final $(BUILD)/final --out $(HANDOFF_OUT) --work $(HANDOFF_WORK)

handoff-frozen: $(BUILD)/final/ipf.odb $(BUILD)/final/ipf.gds $(BUILD)/final/ipf.v $(BUILD)/final/ipf.spef
	$(HANDOFF_VIEWS)

# A hand-off SDC that counts its budgets from the latest flop must time apart from the committed one
handoff-sdc-fault:
	@test -f $(BUILD)/final/ipf.odb -a -f $(BUILD)/final/ipf.spef || \
	  { echo "$@: no $(BUILD)/final/ipf.odb or ipf.spef"; exit 1; }
	$(call require_miss,python3 scripts/handoff.py --final $(BUILD)/final --work $(HANDOFF_WORK)/fault --sdc-fault,\
	  $(HANDOFF_WORK)/fault.log,FAIL func_SS: .* with the hand-off SDC and,1)

# The FF model replaced by the SS one, and the abstract without its ground pin
HANDOFF_FAULT = $(HANDOFF_WORK)/fault_views
handoff-views-fault:
	@test -d $(HANDOFF_OUT) || { echo "$@: no $(HANDOFF_OUT); run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_FAULT); mkdir -p $(HANDOFF_FAULT)/liberty
	cp $(HANDOFF_OUT)/ipf.v $(HANDOFF_OUT)/liberty/ipf_SS.lib $(HANDOFF_OUT)/liberty/ipf_TT.lib $(HANDOFF_FAULT)/liberty/
	mv $(HANDOFF_FAULT)/liberty/ipf.v $(HANDOFF_FAULT)/
	sed 's/ipf_SS/ipf_FF/' $(HANDOFF_OUT)/liberty/ipf_SS.lib >$(HANDOFF_FAULT)/liberty/ipf_FF.lib
	$(call require_miss,python3 scripts/handoff.py --check-views $(HANDOFF_FAULT),$(HANDOFF_FAULT).log,\
	  does not fall from SS to FF,1)
	cp $(HANDOFF_OUT)/liberty/ipf_FF.lib $(HANDOFF_FAULT)/liberty/
	sed '/^  PIN VSS/,/^  END VSS/d' $(HANDOFF_OUT)/ipf.lef >$(HANDOFF_FAULT)/ipf.lef
	$(call require_miss,python3 scripts/handoff.py --check-views $(HANDOFF_FAULT),$(HANDOFF_FAULT)_lef.log,\
	  the abstract has no pin VSS,1)

# The same views of the late change's database
HANDOFF_ECO_VIEWS = python3 scripts/handoff.py --final $(LATE)/final --out build/handoff/ipf_eco \
  --work build/handoff/work_eco --config signoff/ipf_eco.toml --signoff build/signoff/ipf_eco

handoff-eco: $(LATE)/final/ipf.odb $(LATE)/final/ipf.gds
	$(HANDOFF_ECO_VIEWS)
