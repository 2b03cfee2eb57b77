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
VIEWS_ABSTRACT := $(addprefix $(VIEWS_STEM),.lef .v .cells _func.sdc _shift.sdc _model.sdc)
VIEWS_TIMING := $(foreach corner,SS FF,$(VIEWS_STEM)_$(corner).lib $(VIEWS_STEM)_$(corner).spef)
VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_ABSTRACT) $(VIEWS_TIMING)

.PHONY: views views-eco check-views test-check-views

VIEWS_INPUTS = $(VIEWS_DATABASE) $(VIEWS_GDS) scripts/write_views.tcl $(wildcard constraints/$(VIEWS_DESIGN)_*.sdc) \
  $(VIEWS_KIT)/lib/SS.list $(VIEWS_KIT)/lib/FF.list $(VIEWS_RULES)

$(VIEWS_OUT)/inputs.stamp: FORCE | $(VIEWS_DATABASE) $(VIEWS_GDS)
	$(call stamp,$(VIEWS_INPUTS),)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@test -f $@

$(VIEWS_STEM).gds: $(VIEWS_OUT)/inputs.stamp
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

$(VIEWS_ABSTRACT) &: $(VIEWS_OUT)/inputs.stamp
	@mkdir -p $(VIEWS_OUT)/logs
	VIEWS_STEP=abstract $(VIEWS_OPENROAD) > $(VIEWS_OUT)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/abstract.log; exit 1; }

# Each corner is written in a session of its own.
$(VIEWS_STEM)_%.lib $(VIEWS_STEM)_%.spef: $(VIEWS_OUT)/inputs.stamp $(VIEWS_STEM)_model.sdc
	VIEWS_STEP=$* $(VIEWS_OPENROAD) > $(VIEWS_OUT)/logs/$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/logs/$*.log; exit 1; }

$(VIEWS_OUT)/manifest.txt: $(VIEWS_FILES)
	@{ echo "design $(VIEWS_DESIGN)"; \
	  echo "database $(VIEWS_DATABASE)"; \
	  echo "database_sha256 $$(sha256sum < $(VIEWS_DATABASE) | cut -c1-64)"; \
	  echo "gds_source $(VIEWS_GDS)"; \
	  cd $(VIEWS_OUT) && sha256sum $(notdir $(VIEWS_FILES)) | sed 's/^/view /'; } > $@.partial
	@mv $@.partial $@
	@echo "views: wrote $@"

views: $(VIEWS_OUT)/manifest.txt
	$(PYTHON) scripts/check_views.py $(VIEWS_OUT)

# The views of the ECO database, timed with the updated kit copy and its
# extraction rules.
views-eco:
	$(MAKE) views VIEWS_DATABASE=$(ECO_BUILD)/6_final.odb VIEWS_GDS=$(ECO_BUILD)/6_final.gds VIEWS_OUT=$(ECO_BUILD)/views \
	  VIEWS_KIT=$(KIT_ECO_DIR) VIEWS_RULES=$(KIT_ECO_DIR)/asap7/rcx_patterns.rules

check-views:
	$(PYTHON) scripts/check_views.py $(VIEWS_OUT)

# The check must fail on a folder whose abstract has one pin turned round,
# on one whose abstract lacks a pin, and on one whose manifest names another
# database. Each copy links the unchanged views and writes its own manifest.
VIEWS_TESTS := $(VIEWS_OUT)-tests

define views_copy
	@rm -rf $(VIEWS_TESTS)/$(1) && mkdir -p $(VIEWS_TESTS)/$(1)
	@for file in $(filter-out $(2),$(notdir $(VIEWS_FILES))); do ln -s $(abspath $(VIEWS_OUT))/$$file $(VIEWS_TESTS)/$(1)/$$file; done
	@grep -v ' $(2)$$' $(VIEWS_OUT)/manifest.txt > $(VIEWS_TESTS)/$(1)/manifest.txt
endef

test-check-views: $(VIEWS_OUT)/manifest.txt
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
	@echo "test-check-views: the check failed on the flipped pin, the removed pin and the other database, as it must"
