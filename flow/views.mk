VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_THREADS ?= 2
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift capture

# inputs, the routed block by default
# with VIEWS_DEVELOP=1 the GDS may be missing, and an empty VIEWS_SPEF or VIEWS_NETLIST is allowed
VIEWS_ODB ?= $(FLOW_DIR)/6_final.odb
VIEWS_SPEF ?= $(FLOW_DIR)/6_final.spef
VIEWS_NETLIST ?= $(FLOW_DIR)/6_final.v
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
VIEWS_DEVELOP ?= 0
# the run that the manifest names beside the commit, for example VIEWS_RUN=signoff-12
VIEWS_RUN ?=

VIEWS_ENV = $(FLOW_ENV) FLOW_THREADS=$(VIEWS_THREADS) OPENBLAS_NUM_THREADS=$(VIEWS_THREADS) \
    OMP_NUM_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_ODB=$(VIEWS_ODB) \
    VIEWS_SPEF="$(VIEWS_SPEF)" VIEWS_NETLIST="$(VIEWS_NETLIST)"
VIEWS_OPENROAD = $(FLOW_OPENROAD) -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_SETTINGS = ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) NETLIST=$(VIEWS_NETLIST) DEVELOP=$(VIEWS_DEVELOP)
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),views-model-$(corner))
VIEWS_FLAT := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),views-flat-$(mode)-$(corner)))

.PHONY: views views-inputs views-sdc views-abstract views-check views-check-negative views-copies $(VIEWS_MODELS) \
    $(VIEWS_FLAT)

views: views-abstract $(VIEWS_MODELS) $(VIEWS_FLAT) views-check views-copies
	$(FLOW_PYTHON) scripts/views_manifest.py --dir $(VIEWS_DIR) --top $(FLOW_TOP) --corners $(VIEWS_CORNERS) \
	    --files $(FLOW_TOP).gds $(FLOW_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(corner).lib) \
	        $(FLOW_TOP).v $(FLOW_TOP).spef $(foreach mode,$(VIEWS_MODES),$(FLOW_TOP)_$(mode).sdc) \
	        $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(FLOW_TOP)_$(mode)_$(corner).sdc)) \
	    $(if $(filter 1,$(VIEWS_DEVELOP)),--may-skip $(FLOW_TOP).gds) \
	    --source "commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(if $(VIEWS_RUN), run $(VIEWS_RUN))" \
	        "database $(VIEWS_ODB)" \
	        "parasitics $(or $(VIEWS_SPEF),estimated from placement)" \
	        "netlist $(or $(VIEWS_NETLIST),written from the database)" \
	        "gds $(VIEWS_GDS)" \
	    --out $(VIEWS_DIR)/views.txt
	@cat $(VIEWS_DIR)/views.txt

# the old manifest is dropped first, so that it never stands for a run that stopped early
views-inputs:
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_DIR)/views.txt
	@if [ "$(VIEWS_DEVELOP)" != 1 ] && [ -z "$(VIEWS_SPEF)" -o -z "$(VIEWS_NETLIST)" ]; then \
	    echo "views: VIEWS_SPEF and VIEWS_NETLIST may only be empty with VIEWS_DEVELOP=1"; exit 1; fi
	@for input in $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_NETLIST); do \
	    if [ ! -s $$input ]; then echo "views: $$input is missing or empty"; exit 1; fi; done

views-sdc: views-inputs
	$(FLOW_PYTHON) scripts/views_sdc.py constraints/func.sdc $(VIEWS_WORK)/model_func.sdc --no-driving-cell

views-abstract: views-inputs
	@$(FLOW_STAMP) --stage views-abstract --stamp $(VIEWS_WORK)/abstract.stamp --log $(VIEWS_WORK)/abstract.log \
	    --inputs $(VIEWS_ODB) flow/backend_setup.tcl flow/views_abstract.tcl scripts/views_lef_outline.py \
	    --settings $(VIEWS_SETTINGS) \
	    --outputs $(VIEWS_DIR)/$(FLOW_TOP).lef $(if $(VIEWS_NETLIST),,$(VIEWS_WORK)/netlist.v) \
	    -- sh -c '$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views_abstract.tcl && \
	        $(FLOW_PYTHON) scripts/views_lef_outline.py --square $(VIEWS_WORK)/abstract_square.lef \
	        --exact $(VIEWS_WORK)/abstract_exact.lef --notch $(VIEWS_WORK)/notch.txt --out $(VIEWS_DIR)/$(FLOW_TOP).lef'

$(VIEWS_MODELS): views-model-%: views-sdc
	@$(FLOW_STAMP) --stage views-$* --stamp $(VIEWS_WORK)/model_$*.stamp --log $(VIEWS_WORK)/model_$*.log \
	    --inputs $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/model_func.sdc $(BACKEND_SETUP) flow/views.tcl \
	        scripts/views_liberty_supply.py \
	    --settings $(VIEWS_SETTINGS) CORNER=$* \
	    --outputs $(VIEWS_DIR)/$(FLOW_TOP)_$*.lib $(if $(VIEWS_SPEF),,$(VIEWS_WORK)/estimate_$*.spef) \
	    -- sh -c '$(VIEWS_ENV) VIEWS_CORNER=$* $(VIEWS_OPENROAD) flow/views.tcl && \
	        $(FLOW_PYTHON) scripts/views_liberty_supply.py $(VIEWS_WORK)/model_$*.lib $(VIEWS_DIR)/$(FLOW_TOP)_$*.lib'

# constraints as written out by the timer, with the budgets that follow the tree as figures
$(VIEWS_FLAT): views-flat-%: views-inputs
	@$(FLOW_STAMP) --stage views-flat-$* --stamp $(VIEWS_WORK)/flat_$*.stamp --log $(VIEWS_WORK)/flat_$*.log \
	    --inputs $(VIEWS_ODB) $(VIEWS_SPEF) constraints/$(word 1,$(subst -, ,$*)).sdc $(BACKEND_SETUP) \
	        flow/views_flat_sdc.tcl \
	    --settings $(VIEWS_SETTINGS) MODE_CORNER=$* \
	    --outputs $(VIEWS_DIR)/$(FLOW_TOP)_$(subst -,_,$*).sdc \
	    -- $(VIEWS_ENV) VIEWS_MODE=$(word 1,$(subst -, ,$*)) VIEWS_CORNER=$(word 2,$(subst -, ,$*)) \
	        $(VIEWS_OPENROAD) flow/views_flat_sdc.tcl

views-check: views-abstract $(VIEWS_MODELS)
	@$(FLOW_STAMP) --stage views-check --stamp $(VIEWS_WORK)/check.stamp --log $(VIEWS_WORK)/check.log \
	    --inputs $(VIEWS_DIR)/$(FLOW_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP)_$(corner).lib) \
	        flow/backend_setup.tcl flow/views_check.tcl \
	    -- $(VIEWS_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_OPENROAD) flow/views_check.tcl
	@grep -h "abstract:\|model:" $(VIEWS_WORK)/check.log

# a GDS missing in development is skipped here and marked as such in the manifest
views-copies: views-abstract $(VIEWS_MODELS)
	@if [ -s $(VIEWS_GDS) ]; then cp $(VIEWS_GDS) $(VIEWS_DIR)/$(FLOW_TOP).gds; \
	elif [ "$(VIEWS_DEVELOP)" = 1 ]; then rm -f $(VIEWS_DIR)/$(FLOW_TOP).gds; \
	    echo "views: SKIPPED the GDS, $(VIEWS_GDS) is missing (VIEWS_DEVELOP=1)"; \
	else echo "views: $(VIEWS_GDS) is missing or empty"; exit 1; fi
	cp $(or $(VIEWS_NETLIST),$(VIEWS_WORK)/netlist.v) $(VIEWS_DIR)/$(FLOW_TOP).v
	cp $(or $(VIEWS_SPEF),$(VIEWS_WORK)/estimate_ss.spef) $(VIEWS_DIR)/$(FLOW_TOP).spef
	$(foreach mode,$(VIEWS_MODES),$(FLOW_PYTHON) scripts/views_sdc.py constraints/$(mode).sdc \
	    $(VIEWS_DIR)/$(FLOW_TOP)_$(mode).sdc &&) true

# the small views in tests/cases, which the check and the scripts must pass, and copies with one fault each, which
# they must reject with the named message
VIEWS_CHECK_DIR := build/views_check

define views_check_case
	@rm -rf $(VIEWS_CHECK_DIR)/$(1) && mkdir -p $(VIEWS_CHECK_DIR)/$(1)
	@cp $(2) $(VIEWS_CHECK_DIR)/$(1)/$(FLOW_TOP).lef
	@cp $(3) $(VIEWS_CHECK_DIR)/$(1)/$(FLOW_TOP)_ss.lib
	@status=0; $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_CHECK_DIR)/$(1) VIEWS_CORNERS=ss $(VIEWS_OPENROAD) flow/views_check.tcl \
	    > $(VIEWS_CHECK_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ -z "$(4)" ]; then \
	    [ $$status -eq 0 ] || { cat $(VIEWS_CHECK_DIR)/$(1).log; echo "views_check_$(1): the check failed good views"; exit 1; }; \
	    echo "views_check_$(1): passed as expected"; \
	else \
	    grep '^Error' $(VIEWS_CHECK_DIR)/$(1).log; \
	    [ $$status -ne 0 ] || { echo "views_check_$(1): the check passed bad views"; exit 1; }; \
	    grep '^Error' $(VIEWS_CHECK_DIR)/$(1).log | grep -qF '$(4)' \
	        || { echo "views_check_$(1): the check failed, but not with '$(4)'"; exit 1; }; \
	    echo "views_check_$(1): rejected as expected"; \
	fi
endef

views-check-negative:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(FLOW_PYTHON) scripts/views_lef_outline.py --square tests/cases/views_abstract_square.lef \
	    --exact tests/cases/views_abstract.lef --notch tests/cases/views_notch.txt --out $(VIEWS_CHECK_DIR)/outline.lef
	@cmp $(VIEWS_CHECK_DIR)/outline.lef tests/cases/views_abstract.lef \
	    || { echo "views_lef_outline: the L differs from tests/cases/views_abstract.lef"; exit 1; }
	@if $(FLOW_PYTHON) scripts/views_lef_outline.py --square tests/cases/views_abstract_square.lef \
	    --exact tests/cases/views_abstract_notch_pin.lef --notch tests/cases/views_notch.txt \
	    --out $(VIEWS_CHECK_DIR)/notch_pin.lef; then echo "views_lef_outline: took a pin in the notch"; exit 1; \
	else echo "views_lef_outline: refused a pin in the notch, as expected"; fi
	$(FLOW_PYTHON) scripts/views_liberty_supply.py tests/cases/views_model_plain_supply.lib \
	    $(VIEWS_CHECK_DIR)/supplied.lib
	@if $(FLOW_PYTHON) scripts/views_liberty_supply.py tests/cases/views_model.lib $(VIEWS_CHECK_DIR)/twice.lib; then \
	    echo "views_liberty_supply: took a model that has its pg_pins already"; exit 1; \
	else echo "views_liberty_supply: refused a model that has its pg_pins already, as expected"; fi
	$(call views_check_case,good,tests/cases/views_abstract.lef,tests/cases/views_model.lib,)
	$(call views_check_case,supplied,tests/cases/views_abstract.lef,$(VIEWS_CHECK_DIR)/supplied.lib,)
	$(call views_check_case,plain_supply,tests/cases/views_abstract.lef,tests/cases/views_model_plain_supply.lib,VDD input instead of power)
	$(call views_check_case,missing_port,tests/cases/views_abstract.lef,tests/cases/views_model_missing_port.lib,no port for wb_valid)
	$(call views_check_case,square,tests/cases/views_abstract_square.lef,tests/cases/views_model.lib,over the notch)
	$(call views_check_case,notch_pin,tests/cases/views_abstract_notch_pin.lef,tests/cases/views_model.lib,pin wb_ready in the notch)
	$(call views_check_case,overlap,tests/cases/views_abstract_overlap.lef,tests/cases/views_model.lib,undefined layer (OVERLAP))
