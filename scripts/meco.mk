# METAL-ONLY ECO
# Release 1.3's reserved VID rule, taken in metal alone on release 1.2's
# kit-update ECO. The base is built from release 1.2's commit in a folder
# of its own, by that commit's Makefile, so that its databases are release
# 1.2's whatever this checkout's flow holds.
MECO_BASE_COMMIT ?= ad64e8008a296ff398f0ab0263e560063c86b48d
MECO_BASE ?= build/base
MECO_BUILD ?= build/vlt_meco
MECO_START ?= $(MECO_BASE)/build/vlt_eco/6_final.odb
MECO_START_DIR = $(patsubst %/,%,$(dir $(MECO_START)))
MECO_BASE_SYNTH ?= $(MECO_BASE)/build/vlt/1_synth.v
# The updated kit, written by this checkout (scripts/kit_update.mk). The
# base's copy cannot serve: its Liberty lists name files relative to the
# base's folder, and the patch stopped on them (FLW-0002).
MECO_KIT ?= $(KIT_ECO_DIR)
MECO_STAMPS := $(MECO_BUILD)/stamps
MECO_ENV := BUILD=$(MECO_BUILD) KIT_ECO_DIR=$(MECO_KIT)
MECO_OPENROAD := $(MECO_ENV) NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit
MECO_SETUP := flow/meco/setup.tcl flow/eco/setup.tcl $(LIBRARY) $(ROUTE_LIBRARY)
comma := ,
SPARE_CELLS := INVx2 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 XOR2x1 AO22x1 BUFx8

.PHONY: meco meco-base meco-reports meco-sim check-meco signoff-meco views-meco

# BASE
$(MECO_BASE)/Makefile:
	@test -n "$(MECO_BASE_COMMIT)" || { echo "meco: MECO_BASE_COMMIT names no commit"; exit 1; }
	rm -rf $(MECO_BASE)
	mkdir -p $(MECO_BASE)
	git archive $(MECO_BASE_COMMIT) | tar -x -C $(MECO_BASE)

meco-base: $(MECO_BASE)/Makefile
	$(MAKE) -C $(MECO_BASE) eco NUM_THREADS=$(NUM_THREADS) ROUTE_THREADS=$(ROUTE_THREADS)

# The rebuilt base must equal release 1.2 as signed off: every instance
# with its cell, place, orientation and status, fill included, against the
# digest of release 1.2's run in eco/base_cells.sha256.
$(MECO_BUILD)/base_cells.txt: $(MECO_START) scripts/base_cells.tcl eco/base_cells.sha256
	@mkdir -p $(MECO_BUILD)/logs
	BASE_DATABASE=$(MECO_START) BASE_CELLS=$@ $(OPENROAD) scripts/base_cells.tcl > $(MECO_BUILD)/logs/base_cells.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/base_cells.log; exit 1; }
	cd $(MECO_BUILD) && sha256sum -c $(CURDIR)/eco/base_cells.sha256 \
	  || { echo "meco: the rebuilt base differs from release 1.2's cells"; rm -f base_cells.txt; exit 1; }

# SYNTHESIS OF THE NEW RTL
$(MECO_STAMPS)/synth: FORCE | $(STAMPS)/kit.unpacked
	$(call stamp,flow/synth.tcl design.json $(RTL) $(KIT_DIR)/lib/SS.list,$(ETYPE_ENTRIES))

$(MECO_BUILD)/1_synth.v: $(MECO_STAMPS)/synth
	@mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports
	SYNTH_NETLIST=$@ REPORTS_DIR=$(MECO_BUILD)/reports yosys -c flow/synth.tcl > $(MECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/1_synth.log; exit 1; }

# PATCH
# The registers whose input cones differ between release 1.2's synthesis
# and the new one must be the stage 5 drop bit alone. The patch function
# (eco/reserved_vid.v, written by hand from the RTL change) is then mapped
# onto the spare cell types by Yosys.
$(MECO_BUILD)/reports/cones.rpt: $(MECO_BUILD)/1_synth.v scripts/meco_cones.py
	$(PYTHON) scripts/meco_cones.py $(MECO_BASE_SYNTH) $< --expect 's5_result[17]_reg' > $@.partial \
	  || { cat $@.partial; exit 1; }
	mv $@.partial $@
	@cat $@

$(MECO_BUILD)/patch.v: eco/reserved_vid.v scripts/spare_liberty.py $(MECO_BUILD)/reports/cones.rpt | $(STAMPS)/kit-eco.written
	$(PYTHON) scripts/spare_liberty.py $(MECO_BUILD)/spares.lib $(subst $(eval) ,$(comma),$(SPARE_CELLS:%=%_ASAP7_75t_L)) \
	  $(MECO_KIT)/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib
	yosys -q -p "read_verilog eco/reserved_vid.v; synth -top vlt_reserved_vid -flatten; abc -liberty $(MECO_BUILD)/spares.lib; opt_clean; \
	  stat -liberty $(MECO_BUILD)/spares.lib; write_verilog -noattr $@" > $(MECO_BUILD)/logs/patch_map.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/patch_map.log; exit 1; }

# REWIRING AND ROUTE
# The patch takes the nearest free spares, and its nets are routed with
# every other net held. The held rounds of scripts/repair.mk follow, and
# they route again only the patch's nets: a marker against another net is
# cleared by an obstruction over it while the patch's net is routed again.
$(MECO_STAMPS)/patch: FORCE | $(MECO_BUILD)/patch.v $(MECO_BUILD)/base_cells.txt $(STAMPS)/kit-eco.written
	$(call stamp,$(MECO_START) $(MECO_BUILD)/patch.v flow/meco/patch.tcl $(MECO_SETUP) $(REPAIR_LIBRARY) $(ECO_HELD),rounds $(HELD_ROUNDS))

$(MECO_BUILD)/8_1_patch.odb: $(MECO_STAMPS)/patch
	MECO_START=$(MECO_START) MECO_PATCH=$(MECO_BUILD)/patch.v MECO_OUTPUT=$@ MECO_REPORT=$(MECO_BUILD)/reports/patch.rpt \
	  $(MECO_OPENROAD) flow/meco/patch.tcl > $(MECO_BUILD)/logs/8_1_patch.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/8_1_patch.log; exit 1; }
	$(call held_fix,$@,$(basename $@).routed,$(MECO_BUILD)/reports/8_1_patch_drc.rpt,flow/meco/setup.tcl,$(MECO_OPENROAD),$(MECO_BUILD)/reports/8_1_patch.rpt,$(basename $@).routed)

# FINISH
# The fill stays as placed, so the finish writes the database, DEF, netlist
# and GDS alone.
$(MECO_STAMPS)/finish: FORCE | $(MECO_BUILD)/8_1_patch.odb
	$(call stamp,$(MECO_BUILD)/8_1_patch.odb flow/meco/finish.tcl flow/lib/stream.tcl $(LIBRARY),)

$(MECO_BUILD)/6_final.odb: $(MECO_STAMPS)/finish
	$(MECO_ENV) FINISH_INPUT=$(MECO_BUILD)/8_1_patch.odb $(OPENROAD) flow/meco/finish.tcl > $(MECO_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/6_final.log; exit 1; }

$(MECO_BUILD)/6_final.v $(MECO_BUILD)/6_final.gds: $(MECO_BUILD)/6_final.odb
	@test -f $@

# REPORTS
# Timing of the final database in both modes, extracted with the updated
# rules, the spares as placed, and the shapes changed on each layer.
MECO_TIMING := $(MECO_BUILD)/reports/6_final_func.rpt $(MECO_BUILD)/reports/6_final_shift.rpt

$(MECO_BUILD)/6_final.spef: $(MECO_BUILD)/6_final.odb flow/eco/extract.tcl
	$(MECO_ENV) EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/eco/extract.tcl > $(MECO_BUILD)/logs/extract_6_final.log 2>&1 \
	  || { tail -20 $(MECO_BUILD)/logs/extract_6_final.log; exit 1; }

$(MECO_BUILD)/reports/6_final_%.rpt: $(MECO_BUILD)/6_final.spef flow/eco/timing.tcl
	$(MECO_ENV) TIMING_DATABASE=$(MECO_BUILD)/6_final.odb TIMING_MODE=$* TIMING_SPEF=$< \
	  $(OPENROAD) flow/eco/timing.tcl > $(MECO_BUILD)/logs/timing_$*.log 2>&1 || { tail -20 $(MECO_BUILD)/logs/timing_$*.log; exit 1; }

meco-reports: $(MECO_BUILD)/6_final.odb $(MECO_TIMING)
	$(PYTHON) scripts/meco_layers.py $(MECO_START_DIR)/6_final.gds $(MECO_BUILD)/6_final.gds $(MECO_BUILD)/reports/layers.rpt \
	  > $(MECO_BUILD)/logs/meco_layers.log 2>&1 || { tail -20 $(MECO_BUILD)/logs/meco_layers.log; exit 1; }
	$(PYTHON) flow/lib/layout_image.py $(MECO_BUILD)/6_final.def $(MECO_BUILD)/reports/patch.png \
	  @$(MECO_BUILD)/reports/patch.rpt @$(MECO_BUILD)/reports/patch_nets.rpt
	@cat $(MECO_BUILD)/reports/patch.rpt $(MECO_BUILD)/reports/patch_nets.rpt $(MECO_BUILD)/reports/layers.rpt
	@grep -h -A3 "^mode " $(MECO_TIMING)

meco-sim: $(MECO_BUILD)/6_final.v
	$(MAKE) scan-sim reset-sim NETLIST=$(MECO_BUILD)/6_final.v GATE=$(MECO_BUILD)/gate SCAN_CHAINS=$(MECO_START_DIR)/../vlt/scan_chains_cts.txt

# The spares as release 1.2 placed them; those the patch took keep their
# place but not their ties.
check-meco: $(MECO_BUILD)/6_final.odb
	CHECK_DATABASE=$< SPARE_LIST=$(MECO_START_DIR)/../vlt/spares.txt SPARE_USED=$(MECO_BUILD)/reports/patch.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl

# SIGN-OFF
SIGNOFF_MECO_OUT ?= build/signoff/vlt_meco

signoff-meco: meco-reports check-meco meco-sim
	signoff run signoff/vlt_meco.toml -D build=$(MECO_BUILD) -D start=$(MECO_START_DIR) -D kit=$(MECO_KIT) \
	  --out $(SIGNOFF_MECO_OUT) -j $(SIGNOFF_JOBS)

# The hand-off views of the patched database, timed with the updated kit
# as the kit-update ECO's are (scripts/views.mk).
views-meco:
	$(MAKE) views VIEWS_DATABASE=$(MECO_BUILD)/6_final.odb VIEWS_GDS=$(MECO_BUILD)/6_final.gds VIEWS_OUT=$(MECO_BUILD)/views \
	  VIEWS_KIT=$(MECO_KIT) VIEWS_RULES=$(MECO_KIT)/asap7/rcx_patterns.rules

meco: meco-base
	$(MAKE) signoff-meco
