BLOCK ?= vlt
BUILD := build/$(BLOCK)
STAMPS := $(BUILD)/stamps
KIT_DIR ?= build/kit
# The stages run on 8 threads and the detailed router and the repair rounds
# on 12 (ROUTE_THREADS), the counts of run full-p1 and of the release run.
# A run repeats exactly only at the same counts.
NUM_THREADS ?= 8
ETYPE_ENTRIES ?=
# The die outline in um, fixed at RTL freeze so that the bump sites of the
# power sources stay where the grid analysis and sign-off expect them.
OUTLINE ?= 221.238 138.240
PYTHON ?= $(or $(PYTHON_EXE),python3)

export FLOW_HOME ?= /opt/orfs/flow
export BUILD KIT_DIR ETYPE_ENTRIES OUTLINE

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

RTL := $(shell sed -n '/"files"/,/\]/p' design.json | grep -o 'rtl/[^"]*')
LIBRARY := flow/lib/flow.tcl
SETUP := flow/vlt/setup.tcl $(LIBRARY) $(KIT_DIR)/lib/SS.list
SDC := constraints/vlt_func.sdc

.PHONY: all kit synth floorplan ir ir-shifted ir-placed grid-image gpl place cts grt route finish reports reports-grt signoff check-floorplan test-check-floorplan check-spares test-check-spares test-check-supplies test-ir-loads ci clean
.DELETE_ON_ERROR:

all: place

# STAMPS
# The checkout is laid out afresh in each session, so file dates say
# nothing. Each stage depends on a stamp that holds the hash of its inputs and
# its settings, and the stamp is rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:

# KIT
# The unpacking keeps the dates of files whose content is unchanged, so a
# marker of its own records the run.
$(STAMPS)/kit: FORCE
	$(call stamp,flow/kit/unpack.sh,$(KIT_DIR))

$(STAMPS)/kit.unpacked: $(STAMPS)/kit $(if $(wildcard $(KIT_DIR)/lib/SS.list),,FORCE)
	sh flow/kit/unpack.sh
	touch $@

kit: $(STAMPS)/kit.unpacked

# SYNTHESIS
$(STAMPS)/synth: FORCE | $(STAMPS)/kit.unpacked
	$(call stamp,flow/synth.tcl design.json $(RTL) $(KIT_DIR)/lib/SS.list,$(ETYPE_ENTRIES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SYNTH_NETLIST=$@ REPORTS_DIR=$(BUILD)/reports yosys -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }

synth: $(BUILD)/1_synth.v

# FLOORPLAN
# The floorplan swaps in the scan flops and builds the power grid. The grid
# analysis at its end fails when a rail drops more than the specification
# allows.
$(STAMPS)/floorplan: FORCE | $(BUILD)/1_synth.v
	$(call stamp,$(BUILD)/1_synth.v $(SETUP) flow/vlt/floorplan.tcl flow/vlt/pdn.tcl flow/scan/replace.tcl,$(OUTLINE))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/1_synth.v $(OPENROAD) flow/vlt/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }

$(STAMPS)/ir: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb flow/vlt/ir.tcl $(LIBRARY) signoff/vlt.limits.toml,)

$(BUILD)/reports/ir.rpt: $(STAMPS)/ir
	$(OPENROAD) flow/vlt/ir.tcl > $(BUILD)/logs/2_ir.log 2>&1 || { tail -20 $(BUILD)/logs/2_ir.log; exit 1; }
	@cat $@

floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/reports/ir.rpt
ir: $(BUILD)/reports/ir.rpt

# A copy of the block set beside another sees the bump array at another
# phase: 221.238 um further east is 21.238 um off a 50 um pitch. The same
# analysis runs with the bumps moved so, and the placed block is analysed
# again with the cells' current where the cells are.
IR_SHIFT ?= 21.238

$(BUILD)/reports/ir_shifted.rpt: $(STAMPS)/ir
	IR_BUMP_SHIFT=$(IR_SHIFT) IR_REPORT=ir_shifted.rpt $(OPENROAD) flow/vlt/ir.tcl > $(BUILD)/logs/2_ir_shifted.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/2_ir_shifted.log; exit 1; }
	@cat $@

$(STAMPS)/ir_placed: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb flow/vlt/ir.tcl $(LIBRARY) signoff/vlt.limits.toml,)

$(BUILD)/reports/ir_placed.rpt: $(STAMPS)/ir_placed
	IR_DATABASE=$(BUILD)/3_place.odb IR_REPORT=ir_placed.rpt $(OPENROAD) flow/vlt/ir.tcl > $(BUILD)/logs/3_ir.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/3_ir.log; exit 1; }
	@cat $@

ir-shifted: $(BUILD)/reports/ir_shifted.rpt
ir-placed: $(BUILD)/reports/ir_placed.rpt

# The grid's picture: supply straps and columns over the macros' outlines.
grid-image: $(BUILD)/2_floorplan.odb
	GRID_DATABASE=$< GRID_SHAPES=$(BUILD)/reports/grid_shapes.txt $(OPENROAD) scripts/grid_shapes.tcl > $(BUILD)/logs/grid_image.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/grid_image.log; exit 1; }
	$(PYTHON) scripts/grid_image.py $(BUILD)/reports/grid_shapes.txt $(BUILD)/reports/grid.png

# PLACEMENT
$(STAMPS)/gpl: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(SETUP) $(SDC) flow/vlt/place.tcl,)

$(BUILD)/3_1_gpl.odb: $(STAMPS)/gpl
	PLACE_STEP=global SDC=$(SDC) $(OPENROAD) flow/vlt/place.tcl > $(BUILD)/logs/3_1_gpl.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/3_1_gpl.log; exit 1; }

$(STAMPS)/place: FORCE | $(BUILD)/3_1_gpl.odb
	$(call stamp,$(BUILD)/3_1_gpl.odb $(SETUP) $(SDC) flow/vlt/place.tcl flow/vlt/spares.tcl flow/scan/stitch.tcl flow/lib/layout_image.py,)

$(BUILD)/3_place.odb: $(STAMPS)/place
	PLACE_STEP=detail SDC=$(SDC) $(OPENROAD) flow/vlt/place.tcl > $(BUILD)/logs/3_place.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }
	$(PYTHON) flow/lib/layout_image.py $(BUILD)/3_place.def $(BUILD)/reports/3_place.png spare_g

gpl: $(BUILD)/3_1_gpl.odb
place: $(BUILD)/3_place.odb

# CLOCK TREE, ROUTING AND FINISH
ROUTE_LIBRARY := flow/lib/route.tcl

# CLOCK_SCRIPT=flow/vlt/clock_skew.tcl builds the skew-balanced tree of run
# release-1.1-r1, which missed sign-off's clock slew (see its run record).
CLOCK_SCRIPT ?= flow/vlt/clock.tcl
# CTS_SINK_DISTANCE (um) moves far registers to a nearer leaf in the
# skew-balanced tree (tree attempt t7); empty leaves it off.
CTS_SINK_DISTANCE ?=
export CTS_SINK_DISTANCE
# CLOCK_GRT_BALANCE=1 balances the skew-balanced tree's branches again at
# global route (tree attempt t8).
CLOCK_GRT_BALANCE ?=
export CLOCK_GRT_BALANCE
# SCAN_BY_LEAF=1 gives each clock leaf's flops to one scan chain where the
# lengths allow, before the chains are stitched by leaf (attempt t12).
SCAN_BY_LEAF ?=
export SCAN_BY_LEAF
# SCAN_BY_LATENCY=1 stitches each chain's leaves latest first (attempt t11,
# run release-1.2-c1); off by default.
SCAN_BY_LATENCY ?=
export SCAN_BY_LATENCY

$(STAMPS)/cts: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb $(SETUP) $(SDC) $(ROUTE_LIBRARY) $(CLOCK_SCRIPT) flow/scan/restitch.tcl flow/lib/changed_route.tcl flow/lib/clock_balance.tcl,$(CLOCK_SCRIPT) $(CTS_SINK_DISTANCE) $(SCAN_BY_LEAF) $(SCAN_BY_LATENCY))

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	SCAN_CHAINS=$(BUILD)/scan_chains_cts.txt FUNC_SDC=$(SDC) $(OPENROAD) $(CLOCK_SCRIPT) > $(BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }

$(STAMPS)/grt: FORCE | $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb $(SETUP) $(SDC) $(ROUTE_LIBRARY) flow/vlt/global_route.tcl flow/vlt/route_layers.tcl flow/lib/clock_balance.tcl,$(CLOCK_GRT_BALANCE))

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	FUNC_SDC=$(SDC) $(OPENROAD) flow/vlt/global_route.tcl > $(BUILD)/logs/5_1_grt.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_1_grt.log; exit 1; }

# The detailed router runs on ROUTE_THREADS (see NUM_THREADS).
ROUTE_THREADS ?= 12

$(STAMPS)/route: FORCE | $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb $(SETUP) $(SDC) $(ROUTE_LIBRARY) flow/vlt/route.tcl,)

$(BUILD)/5_route.odb: $(STAMPS)/route
	NUM_THREADS=$(ROUTE_THREADS) FUNC_SDC=$(SDC) \
	  openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit flow/vlt/route.tcl > $(BUILD)/logs/5_route.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_route.log; exit 1; }
	$(PYTHON) flow/lib/layout_image.py $(BUILD)/5_route.def $(BUILD)/reports/5_route.png

# FINISH_FROM names the stage that the finish reads. The repair stage's
# incremental route costs as much as a full route at this size, so a run can
# finish the detailed route as it is with FINISH_FROM=5_route.
FINISH_FROM ?= 5_2_repair

$(STAMPS)/finish: FORCE | $(BUILD)/$(FINISH_FROM).odb
	$(call stamp,$(BUILD)/$(FINISH_FROM).odb $(SETUP) $(ROUTE_LIBRARY) flow/vlt/finish.tcl flow/lib/stream.tcl,$(FINISH_FROM))

$(BUILD)/6_final.odb: $(STAMPS)/finish
	FINISH_INPUT=$(BUILD)/$(FINISH_FROM).odb $(OPENROAD) flow/vlt/finish.tcl > $(BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }

cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.odb

# REPORTS
# Clock latencies and skew, hold buffers and the paths that they serve,
# utilization and the share of each threshold flavour, read from the final
# database.
reports: $(BUILD)/6_final.odb
	REPORT_DATABASE=$< $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/clock_report.log; exit 1; }
	REPORT_DATABASE=$< $(OPENROAD) scripts/area_report.tcl > $(BUILD)/logs/area_report.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/area_report.log; exit 1; }
	CENSUS_DATABASE=$< $(OPENROAD) scripts/hold_census.tcl > $(BUILD)/logs/hold_census.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/hold_census.log; exit 1; }
	CHECK_DATABASE=$< $(SPARE_CHECK) > $(BUILD)/reports/spares.rpt 2>&1 || { cat $(BUILD)/reports/spares.rpt; exit 1; }
	@cat $(BUILD)/reports/clock_report.rpt $(BUILD)/reports/area_report.rpt $(BUILD)/reports/hold_census.rpt $(BUILD)/reports/spares.rpt

# The clock report of a tree at global route: the globally routed database,
# routed again in each corner's session with the flow's layers. Its reports
# take the prefix 5_1_grt_.
reports-grt: $(BUILD)/5_1_grt.odb
	REPORT_GLOBAL_ROUTE=1 REPORT_PREFIX=5_1_grt_ REPORT_DATABASE=$< $(OPENROAD) scripts/clock_report.tcl \
	  > $(BUILD)/logs/clock_report_grt.log 2>&1 || { tail -20 $(BUILD)/logs/clock_report_grt.log; exit 1; }
	@cat $(BUILD)/reports/5_1_grt_clock_report.rpt

# SIGN-OFF
# Every stage to GDS, the own reports and gate-level simulations, then the
# whole sign-off run. vlt's sign-off runs beside the ECO, which starts from
# vlt's final database and does not read what that run writes; its output
# goes to build/logs/signoff_vlt.log and is shown when both have ended.
# The verdicts are the last lines of each.
SIGNOFF_OUT ?= build/signoff/vlt
SIGNOFF_JOBS ?= 8

signoff: reports
	$(MAKE) scan-sim reset-sim formal
	signoff run signoff/vlt.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) > $(BUILD)/logs/signoff_vlt.log 2>&1 & vlt=$$!; \
	  status=0; $(MAKE) signoff-eco || status=1; wait $$vlt || status=1; \
	  cat $(BUILD)/logs/signoff_vlt.log; exit $$status

# SPARE CELLS
# The spare groups of any database against the list written at placement:
# each spare where it was placed, tied and dont_touch, of no banned type,
# their share of the standard-cell area and their reach from every register.
SPARE_DATABASE ?= $(BUILD)/3_place.odb
SPARE_LIST ?= $(BUILD)/spares.txt
SPARE_CHECK = SPARE_LIST=$(SPARE_LIST) openroad -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl

$(BUILD)/spares.txt: $(BUILD)/3_place.odb
	@test -f $@

check-spares: $(SPARE_DATABASE) $(SPARE_LIST)
	CHECK_DATABASE=$< $(SPARE_CHECK)

# The check must fail on a spare moved by one site, on a register left
# with no group within 30 um, on one left 20 to 21 um from the nearest group
# (the group whose removal leaves the furthest register nearest to 20 um),
# and on a spare flop whose clock is on a data net (in_valid's).
SPARE_CASES := spare_moved:placement spare_far:distance spare_edge:distance spare_clock_data:ties

test-check-spares: $(SPARE_DATABASE) $(SPARE_LIST)
	@mkdir -p $(BUILD)/tests
	@for entry in $(SPARE_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; \
	  SOURCE=$< TARGET=$(BUILD)/tests/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(BUILD)/tests/$$case.log 2>&1 \
	    || { tail -20 $(BUILD)/tests/$$case.log; exit 1; }; \
	  if CHECK_DATABASE=$(BUILD)/tests/$$case.odb $(SPARE_CHECK) > $(BUILD)/tests/check_$$case.log 2>&1; then \
	    echo "test-check-spares: the check passed the case $$case"; exit 1; \
	  fi; \
	  grep "^FAIL $$item " $(BUILD)/tests/check_$$case.log || { echo "test-check-spares: $$case failed, but not on $$item"; exit 1; }; \
	  rm -f $(BUILD)/tests/$$case.odb; \
	  echo "test-check-spares: the check failed on $$case, as it must"; \
	done

# FLOORPLAN CHECK
# CI runs it on the globally placed database. CHECK_DATABASE names another.
CHECK_DATABASE ?= $(BUILD)/3_1_gpl.odb

check-floorplan: $(CHECK_DATABASE)
	CHECK_DATABASE=$< NETLIST=$(BUILD)/1_synth.v $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on each bad case: a translation macro turned to R0,
# whose pin edge then faces the gap to its neighbouring pair, a macro clock
# pin behind a clock gate, and a grid with one rail column left out.
FLOORPLAN_CASES := flip_macro:pair.X2.X3 gated_macro:macro.clocks missing_column:rail.feed

test-check-floorplan: $(CHECK_DATABASE)
	@mkdir -p $(BUILD)/tests
	@for entry in $(FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; item=$$(echo $${entry#*:} | tr . ' '); \
	  SOURCE=$< TARGET=$(BUILD)/tests/$$case.odb $(OPENROAD) tests/cases/$$case.tcl > $(BUILD)/tests/$$case.log 2>&1 \
	    || { tail -20 $(BUILD)/tests/$$case.log; exit 1; }; \
	  if CHECK_DATABASE=$(BUILD)/tests/$$case.odb NETLIST=$(BUILD)/1_synth.v $(OPENROAD) scripts/check_floorplan.tcl \
	      > $(BUILD)/tests/check_$$case.log 2>&1; then \
	    echo "test-check-floorplan: the check passed the case $$case"; exit 1; \
	  fi; \
	  grep "^FAIL $$item " $(BUILD)/tests/check_$$case.log || { echo "test-check-floorplan: $$case failed, but not on $$item"; exit 1; }; \
	  echo "test-check-floorplan: the check failed on $$case, as it must"; \
	done

# The grid analysis must stop on a placed database in which one cell's VDD
# pin is off its net, since that cell would draw no current.
test-ir-loads: $(CHECK_DATABASE)
	@mkdir -p $(BUILD)/tests
	SOURCE=$< TARGET=$(BUILD)/tests/loose_load.odb $(OPENROAD) tests/cases/loose_load.tcl > $(BUILD)/tests/loose_load.log 2>&1 \
	  || { tail -20 $(BUILD)/tests/loose_load.log; exit 1; }
	@if IR_DATABASE=$(BUILD)/tests/loose_load.odb IR_REPORT=ir_loose_load.rpt $(OPENROAD) flow/vlt/ir.tcl \
	    > $(BUILD)/tests/ir_loose_load.log 2>&1; then \
	  echo "test-ir-loads: the analysis ran with a load off its supply"; exit 1; \
	fi
	@grep "FLW-0068\] 1 load supply pins are not on their net" $(BUILD)/tests/ir_loose_load.log
	@echo "test-ir-loads: the analysis stopped on the loose load, as it must"

# The supply check of the placement steps must fail on a database with one
# macro supply pin taken off its net.
test-check-supplies: $(CHECK_DATABASE)
	@mkdir -p $(BUILD)/tests
	@if SOURCE=$< $(OPENROAD) tests/cases/loose_supply.tcl > $(BUILD)/tests/loose_supply.log 2>&1; then \
	  echo "test-check-supplies: the check passed a loose supply pin"; exit 1; \
	fi
	@grep "FLW-0070] 1 supply pins" $(BUILD)/tests/loose_supply.log
	@echo "test-check-supplies: the check failed on the loose supply pin, as it must"

# CI
# The function checks, the flow through global placement with its early
# sign-off, and the floorplan check with its negative case.
ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

# The stage databases come with the chain files and the final netlist. The
# clock stage stitches the chains again, by clock leaf.
$(BUILD)/scan_chains.txt: $(BUILD)/3_place.odb
	@test -f $@
$(BUILD)/scan_chains_cts.txt: $(BUILD)/4_cts.odb
	@test -f $@
$(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@

# CI simulates the placed netlist, which has the chains but no clock tree.
$(BUILD)/3_place.v: $(BUILD)/3_place.odb
	NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(OPENROAD) scripts/write_netlist.tcl > $(BUILD)/logs/3_place_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/3_place_netlist.log; exit 1; }

include scripts/gate.mk
include scripts/repair.mk
include scripts/kit_update.mk
include scripts/eco.mk
include scripts/views.mk
include scripts/formal.mk

clean:
	rm -rf $(BUILD)
