# HAND-OFF VIEWS
# The views of one routed database go to VIEWS_OUT, each text view naming
# the database's sha256 in its first line, and the manifest lists them all.
# Other databases (the ECO's) are named by the variables below.
VIEWS_DATABASE ?= $(BUILD)/6_final.odb
VIEWS_GDS ?= $(BUILD)/6_final.gds
VIEWS_OUT ?= $(BUILD)/views
VIEWS_KIT ?= $(KIT_DIR)
VIEWS_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_THREADS ?= 2
VIEWS_DESIGN := vlt

VIEWS_OPENROAD = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_OUT=$(VIEWS_OUT) KIT_DIR=$(VIEWS_KIT) VIEWS_RULES=$(VIEWS_RULES) \
  openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/write_views.tcl
VIEWS_STEM := $(VIEWS_OUT)/$(VIEWS_DESIGN)
VIEWS_ABSTRACT := $(addprefix $(VIEWS_STEM),.lef .v .cells)
VIEWS_SDC := $(addprefix $(VIEWS_STEM),_func.sdc _shift.sdc _model.sdc)
VIEWS_SPEF := $(VIEWS_STEM)_SS.spef $(VIEWS_STEM)_FF.spef
VIEWS_TIMING := $(VIEWS_STEM)_SS.lib $(VIEWS_STEM)_FF.lib $(VIEWS_SPEF)
VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_ABSTRACT) $(VIEWS_SDC) $(VIEWS_TIMING)
VIEWS_SESSIONS := func_SS func_FF shift_SS shift_FF

.PHONY: views views-eco check-views test-check-views

VIEWS_INPUTS = $(VIEWS_DATABASE) $(VIEWS_GDS) scripts/write_views.tcl scripts/port_slacks.tcl flow/lib/flow.tcl \
  flow/lib/extract.tcl $(wildcard constraints/$(VIEWS_DESIGN)_*.sdc) $(VIEWS_KIT)/lib/SS.list $(VIEWS_KIT)/lib/FF.list $(VIEWS_RULES)

$(VIEWS_OUT)/inputs.stamp: FORCE | $(VIEWS_DATABASE) $(VIEWS_GDS)
	$(call stamp,$(VIEWS_INPUTS),)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -f $@

$(VIEWS_STEM).gds: $(VIEWS_OUT)/inputs.stamp
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

define views_step
	@mkdir -p $(VIEWS_OUT)/logs
	VIEWS_STEP=$(1) $(VIEWS_OPENROAD) > $(VIEWS_OUT)/logs/$(1).log 2>&1 || { tail -20 $(VIEWS_OUT)/logs/$(1).log; exit 1; }
endef

$(VIEWS_ABSTRACT) &: $(VIEWS_OUT)/inputs.stamp
	$(call views_step,abstract)

$(VIEWS_SPEF) &: $(VIEWS_OUT)/inputs.stamp
	$(call views_step,parasitics)

# Each mode and corner is timed in a session of its own, as in the flow,
# which records the port slacks, the SDC as written and the clock arrivals
# at the registers. The SDC views are put together from both corners.
$(VIEWS_OUT)/timing/%.ports $(VIEWS_OUT)/timing/%.sdc $(VIEWS_OUT)/timing/%.arrivals: $(VIEWS_OUT)/inputs.stamp $(VIEWS_SPEF)
	$(call views_step,$*)

$(VIEWS_STEM)_func.sdc $(VIEWS_STEM)_model.sdc &: $(foreach corner,SS FF,$(addprefix $(VIEWS_OUT)/timing/func_$(corner),.sdc .arrivals))
	$(call views_step,func)

$(VIEWS_STEM)_shift.sdc: $(foreach corner,SS FF,$(addprefix $(VIEWS_OUT)/timing/shift_$(corner),.sdc .arrivals))
	$(call views_step,shift)

$(VIEWS_STEM)_%.lib: $(VIEWS_OUT)/inputs.stamp $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_model.sdc
	$(call views_step,$*)

$(VIEWS_OUT)/manifest.txt: $(VIEWS_FILES)
	@{ echo "design $(VIEWS_DESIGN)"; \
	  echo "database $(VIEWS_DATABASE)"; \
	  echo "database_sha256 $$(sha256sum < $(VIEWS_DATABASE) | cut -c1-64)"; \
	  echo "gds_source $(VIEWS_GDS)"; \
	  cd $(VIEWS_OUT) && sha256sum $(notdir $(VIEWS_FILES)) | sed 's/^/view /'; } > $@.partial
	@mv $@.partial $@
	@echo "views: wrote $@"

# The SDC views are read by a plain timer with the netlist, SPEF and Liberty
# of each corner, and its port slacks are held to the flow's.
VIEWS_PORTS := $(foreach session,$(VIEWS_SESSIONS),$(VIEWS_OUT)/timing/$(session).ports)
VIEWS_STA = KIT_DIR=$(VIEWS_KIT) sta -no_init -exit scripts/check_sdc_views.tcl

.PRECIOUS: $(VIEWS_PORTS)

define check_views
	$(PYTHON) scripts/check_views.py $(VIEWS_OUT)
	@mkdir -p $(VIEWS_OUT)/logs
	@for session in $(VIEWS_SESSIONS); do \
	  log=$(VIEWS_OUT)/logs/check_$$session.log; \
	  if ! VIEWS_FOLDER=$(VIEWS_OUT) VIEWS_SESSION=$$session $(VIEWS_STA) > $$log 2>&1; then \
	    grep "^FAIL" $$log | head -20; tail -3 $$log; exit 1; \
	  fi; \
	  grep "^check_sdc_views: PASS" $$log || exit 1; \
	done
endef

views: $(VIEWS_OUT)/manifest.txt $(VIEWS_PORTS)
	$(check_views)

# The views of the ECO database, timed with the updated kit copy and its
# extraction rules.
views-eco:
	$(MAKE) views VIEWS_DATABASE=$(ECO_BUILD)/6_final.odb VIEWS_GDS=$(ECO_BUILD)/6_final.gds VIEWS_OUT=$(ECO_BUILD)/views \
	  VIEWS_KIT=$(KIT_ECO_DIR) VIEWS_RULES=$(KIT_ECO_DIR)/asap7/rcx_patterns.rules

check-views:
	$(check_views)

# The check must fail on a folder whose abstract has one pin turned round,
# on one whose abstract lacks a pin, on one whose manifest names another
# database, on one whose functional SDC is the flow's own, which sources
# the sign-off helper, and on one whose descriptor inputs arrive 2 ps late.
# Each copy links the unchanged views and the flow's port slacks, and writes
# its own manifest.
VIEWS_TESTS := $(VIEWS_OUT)-tests

define views_copy
	@rm -rf $(VIEWS_TESTS)/$(1) && mkdir -p $(VIEWS_TESTS)/$(1)/timing
	@for file in $(filter-out $(2),$(notdir $(VIEWS_FILES))); do ln -s $(abspath $(VIEWS_OUT))/$$file $(VIEWS_TESTS)/$(1)/$$file; done
	@for file in $(notdir $(VIEWS_PORTS)); do ln -s $(abspath $(VIEWS_OUT))/timing/$$file $(VIEWS_TESTS)/$(1)/timing/$$file; done
	@grep -v ' $(2)$$' $(VIEWS_OUT)/manifest.txt > $(VIEWS_TESTS)/$(1)/manifest.txt
endef

test-check-views: $(VIEWS_OUT)/manifest.txt $(VIEWS_PORTS)
	$(call views_copy,flipped,$(VIEWS_DESIGN).lef)
	@sed '/^  PIN in_valid$$/,/^  END in_valid$$/s/DIRECTION INPUT/DIRECTION OUTPUT/' $(VIEWS_STEM).lef \
	  > $(VIEWS_TESTS)/flipped/$(VIEWS_DESIGN).lef
	@cd $(VIEWS_TESTS)/flipped && sha256sum $(VIEWS_DESIGN).lef | sed 's/^/view /' >> manifest.txt
	@if $(PYTHON) scripts/check_views.py $(VIEWS_TESTS)/flipped > $(VIEWS_TESTS)/flipped.log 2>&1; then \
	  echo "test-check-views: the check passed an abstract with in_valid as an output"; exit 1; \
	fi
	@grep "^FAIL pin in_valid: $(VIEWS_DESIGN).lef output, $(VIEWS_DESIGN).v input," $(VIEWS_TESTS)/flipped.log
	@grep -q "^check_views: 1 failures" $(VIEWS_TESTS)/flipped.log \
	  || { echo "test-check-views: the flipped pin gave other failures too"; cat $(VIEWS_TESTS)/flipped.log; exit 1; }
	$(call views_copy,removed,$(VIEWS_DESIGN).lef)
	@sed '/^  PIN axi_wdata\[7\]$$/,/^  END axi_wdata\[7\]$$/d' $(VIEWS_STEM).lef > $(VIEWS_TESTS)/removed/$(VIEWS_DESIGN).lef
	@cd $(VIEWS_TESTS)/removed && sha256sum $(VIEWS_DESIGN).lef | sed 's/^/view /' >> manifest.txt
	@if $(PYTHON) scripts/check_views.py $(VIEWS_TESTS)/removed > $(VIEWS_TESTS)/removed.log 2>&1; then \
	  echo "test-check-views: the check passed an abstract without axi_wdata[7]"; exit 1; \
	fi
	@grep "^FAIL pin axi_wdata\[7\]: $(VIEWS_DESIGN).lef missing, $(VIEWS_DESIGN).v input," $(VIEWS_TESTS)/removed.log
	@grep -q "^check_views: 1 failures" $(VIEWS_TESTS)/removed.log \
	  || { echo "test-check-views: the removed pin gave other failures too"; cat $(VIEWS_TESTS)/removed.log; exit 1; }
	$(call views_copy,other,none)
	@{ cat $(VIEWS_DATABASE); echo; } > $(VIEWS_TESTS)/other.odb
	@sed -i -e 's|^database .*|database $(VIEWS_TESTS)/other.odb|' \
	  -e "s|^database_sha256 .*|database_sha256 $$(sha256sum < $(VIEWS_TESTS)/other.odb | cut -c1-64)|" \
	  $(VIEWS_TESTS)/other/manifest.txt
	@if $(PYTHON) scripts/check_views.py $(VIEWS_TESTS)/other > $(VIEWS_TESTS)/other.log 2>&1; then \
	  echo "test-check-views: the check passed a manifest that names another database"; exit 1; \
	fi
	@grep "^FAIL $(VIEWS_DESIGN)_SS.lib: written from a database with sha256" $(VIEWS_TESTS)/other.log
	@test "$$(grep -c '^FAIL .*: written from a database with sha256' $(VIEWS_TESTS)/other.log)" = 10 \
	  || { echo "test-check-views: not every text view was found to come from another database"; exit 1; }
	@rm $(VIEWS_TESTS)/other.odb
	$(call views_copy,sourced,$(VIEWS_DESIGN)_func.sdc)
	@{ head -1 $(VIEWS_STEM)_func.sdc; cat constraints/$(VIEWS_DESIGN)_func.sdc; } > $(VIEWS_TESTS)/sourced/$(VIEWS_DESIGN)_func.sdc
	@cd $(VIEWS_TESTS)/sourced && sha256sum $(VIEWS_DESIGN)_func.sdc | sed 's/^/view /' >> manifest.txt
	@if $(PYTHON) scripts/check_views.py $(VIEWS_TESTS)/sourced > $(VIEWS_TESTS)/sourced.log 2>&1; then \
	  echo "test-check-views: the check passed a functional SDC view that sources the sign-off helper"; exit 1; \
	fi
	@grep "^FAIL $(VIEWS_DESIGN)_func.sdc:2: sources " $(VIEWS_TESTS)/sourced.log
	@grep -m1 "^FAIL $(VIEWS_DESIGN)_func.sdc:[0-9]*: calls at_mean_arrival" $(VIEWS_TESTS)/sourced.log
	@if grep "^FAIL" $(VIEWS_TESTS)/sourced.log | grep -v "^FAIL $(VIEWS_DESIGN)_func.sdc:[0-9]*: "; then \
	  echo "test-check-views: the sourcing SDC view gave other failures too"; exit 1; \
	fi
	$(call views_copy,late,$(VIEWS_DESIGN)_func.sdc)
	@sed 's/^set_input_delay 380\.000 /set_input_delay 382.000 /' $(VIEWS_STEM)_func.sdc > $(VIEWS_TESTS)/late/$(VIEWS_DESIGN)_func.sdc
	@grep -q "^set_input_delay 382.000 .*in_valid" $(VIEWS_TESTS)/late/$(VIEWS_DESIGN)_func.sdc \
	  || { echo "test-check-views: the functional SDC view has no 380 ps input delay on in_valid to move"; exit 1; }
	@cd $(VIEWS_TESTS)/late && sha256sum $(VIEWS_DESIGN)_func.sdc | sed 's/^/view /' >> manifest.txt
	@if VIEWS_FOLDER=$(VIEWS_TESTS)/late VIEWS_SESSION=func_SS $(VIEWS_STA) > $(VIEWS_TESTS)/late.log 2>&1; then \
	  echo "test-check-views: the timing check passed descriptor inputs that arrive 2 ps late"; exit 1; \
	fi
	@grep "^FAIL func_SS in_valid setup: flow " $(VIEWS_TESTS)/late.log
	@if grep "^FAIL" $(VIEWS_TESTS)/late.log | grep -v "^FAIL func_SS in_[a-z_]*\(\[[0-9]*\]\)\? setup: "; then \
	  echo "test-check-views: the late inputs gave other failures too"; exit 1; \
	fi
	@echo "test-check-views: the check failed on the flipped pin, the removed pin, the other database, the sourcing SDC view and the late inputs, as it must"
