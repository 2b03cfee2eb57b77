# ECO
# The kit update, taken by ECO on the signed-off database. Each stage
# writes a database of its own under ECO_BUILD.
ECO_BUILD ?= build/$(BLOCK)_eco
ECO_START ?= $(BUILD)/6_final.odb
ECO_START_DIR = $(patsubst %/,%,$(dir $(ECO_START)))
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_THREADS ?= $(NUM_THREADS)
ECO_ROUTE_THREADS ?= $(ROUTE_THREADS)
# The held rounds' macro and their count (scripts/repair.mk).
ECO_HELD := scripts/repair.mk
ECO_SETUP := flow/eco/setup.tcl $(LIBRARY) $(ROUTE_LIBRARY) flow/lib/extract.tcl $(KIT_ECO_DIR)/lib/SS.list $(KIT_ECO_DIR)/dont_use.txt
ECO_ENV := BUILD=$(ECO_BUILD) KIT_ECO_DIR=$(KIT_ECO_DIR)
ECO_LOG = $(ECO_BUILD)/logs/$(basename $(notdir $@)).log
ECO_FAILED = { tail -20 $(ECO_LOG); exit 1; }
ECO_ROUTE_OPENROAD = $(ECO_ENV) NUM_THREADS=$(ECO_ROUTE_THREADS) openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit

.PHONY: eco eco-reports eco-sim check-eco test-check-eco signoff-eco
.PRECIOUS: $(ECO_STAMPS)/extract_% $(ECO_BUILD)/%.spef

# Which nets each held round of the ECO routes again (scripts/repair.mk).
ECO_HELD_GROW ?= movers

# SWAP
# Every banned instance takes an allowed cell of the same function.
$(ECO_STAMPS)/swap: FORCE | $(ECO_START) $(STAMPS)/kit-eco.written
	$(call stamp,$(ECO_START) flow/eco/swap.tcl $(LIBRARY) $(ROUTE_LIBRARY) $(REPAIR_LIBRARY) $(ECO_HELD) $(KIT_ECO_DIR)/banned.txt,rounds $(HELD_ROUNDS) move $(HELD_MOVE) grow $(ECO_HELD_GROW))

$(ECO_BUILD)/7_1_swap.odb: $(ECO_STAMPS)/swap
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) ECO_START=$(ECO_START) NUM_THREADS=$(ECO_ROUTE_THREADS) \
	  openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit flow/eco/swap.tcl > $(ECO_LOG) 2>&1 || $(ECO_FAILED)
	$(call held_fix,$@,$(basename $@).routed,$(ECO_BUILD)/reports/7_1_swap_drc.rpt,flow/eco/setup.tcl,$(ECO_ROUTE_OPENROAD),$(ECO_BUILD)/reports/7_1_swap.rpt,$(HELD_ONLY),$(ECO_HELD_GROW))

# EXTRACTION
# Each stage database is extracted with the updated rules.
$(ECO_STAMPS)/extract_%: FORCE | $(ECO_BUILD)/%.odb $(STAMPS)/kit-eco.written
	$(call stamp,$(ECO_BUILD)/$*.odb flow/eco/extract.tcl $(KIT_ECO_DIR)/asap7/rcx_patterns.rules,)

$(ECO_BUILD)/%.spef: $(ECO_STAMPS)/extract_%
	@mkdir -p $(ECO_BUILD)/logs
	$(ECO_ENV) EXTRACT_DATABASE=$(ECO_BUILD)/$*.odb EXTRACT_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco/extract.tcl > $(ECO_BUILD)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/extract_$*.log; exit 1; }

# REPAIR
# Setup, hold and the electrical limits in the functional mode, then hold
# and the electrical limits in the shift mode. Each routes what it changed.
ECO_REPAIR = $(ECO_ENV) NUM_THREADS=$(ECO_ROUTE_THREADS) REPAIR_OUTPUT=$@ \
  openroad -no_init -no_splash -threads $(ECO_ROUTE_THREADS) -exit flow/eco/repair.tcl > $(ECO_LOG) 2>&1 || $(ECO_FAILED)

$(ECO_STAMPS)/func: FORCE | $(ECO_BUILD)/7_1_swap.spef
	$(call stamp,$(ECO_BUILD)/7_1_swap.odb $(ECO_BUILD)/7_1_swap.spef flow/eco/repair.tcl $(ECO_SETUP) $(REPAIR_LIBRARY) $(ECO_HELD) constraints/vlt_func.sdc,rounds $(HELD_ROUNDS) move $(HELD_MOVE) grow $(ECO_HELD_GROW))

$(ECO_BUILD)/7_2_func.odb: $(ECO_STAMPS)/func
	ECO_MODE=func REPAIR_INPUT=$(ECO_BUILD)/7_1_swap.odb REPAIR_SPEF=$(ECO_BUILD)/7_1_swap.spef $(ECO_REPAIR)
	$(call held_fix,$@,$(basename $@).routed,$(ECO_BUILD)/reports/7_2_func_drc.rpt,flow/eco/setup.tcl,$(ECO_ROUTE_OPENROAD),$(ECO_BUILD)/reports/7_2_func.rpt,$(HELD_ONLY),$(ECO_HELD_GROW))

$(ECO_STAMPS)/shift: FORCE | $(ECO_BUILD)/7_2_func.spef
	$(call stamp,$(ECO_BUILD)/7_2_func.odb $(ECO_BUILD)/7_2_func.spef flow/eco/repair.tcl $(ECO_SETUP) $(REPAIR_LIBRARY) $(ECO_HELD) constraints/vlt_shift.sdc,rounds $(HELD_ROUNDS) move $(HELD_MOVE) grow $(ECO_HELD_GROW))

$(ECO_BUILD)/7_3_shift.odb: $(ECO_STAMPS)/shift
	ECO_MODE=shift REPAIR_INPUT=$(ECO_BUILD)/7_2_func.odb REPAIR_SPEF=$(ECO_BUILD)/7_2_func.spef $(ECO_REPAIR)
	$(call held_fix,$@,$(basename $@).routed,$(ECO_BUILD)/reports/7_3_shift_drc.rpt,flow/eco/setup.tcl,$(ECO_ROUTE_OPENROAD),$(ECO_BUILD)/reports/7_3_shift.rpt,$(HELD_ONLY),$(ECO_HELD_GROW))

# LEFT MARKERS
# A stage's held rounds can end with markers left (scripts/repair.mk): in
# release 1.4's first run the functional stage swung between two markers
# for ten rounds, each round's route of one marker's nets leaving the
# other (runs/release-1.4.rst). This stage checks, on the shift stage's
# database, windows around every net that a stage or held round of the ECO
# routed and that the database still holds (flow/eco/left_nets.tcl,
# flow/lib/held_check.tcl). Where the nets meet others, one net of each
# marker, the one with the fewest pins that no earlier round of this stage
# tried, is routed again alone with every other net held
# (flow/eco/left_route.tcl), and the check runs again on the same nets and
# those routed here, with the route's own report, for at most LEFT_ROUNDS
# rounds. Router violations left then fail the stage; check markers left
# then are reported, and sign-off's routing and DRC checks judge them, as
# after the held rounds. Where the first check passes, the stage writes the
# shift stage's database unchanged.
LEFT_ROUNDS ?= 6
LEFT_LIBRARY := flow/eco/left_route.tcl flow/eco/left_nets.tcl flow/lib/held_check.tcl flow/lib/changed_route.tcl

$(ECO_STAMPS)/left: FORCE | $(ECO_BUILD)/7_3_shift.odb
	$(call stamp,$(ECO_BUILD)/7_3_shift.odb $(ECO_SETUP) $(LEFT_LIBRARY),rounds $(LEFT_ROUNDS))

$(ECO_BUILD)/7_4_left.odb: $(ECO_STAMPS)/left
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cp $(ECO_BUILD)/7_3_shift.odb $@.new
	@out=$(ECO_BUILD)/7_4_left; rm -rf $$out; mkdir -p $$out; report=$(ECO_BUILD)/reports/7_4_left.rpt; : > $$report; \
	cat $$(ls $(ECO_BUILD)/7_[123]_*.routed $(ECO_BUILD)/7_[123]_*_held_*/drc.routed 2>/dev/null) < /dev/null > $$out/routed_all.txt; \
	if [ ! -s $$out/routed_all.txt ]; then echo "left markers: the ECO routed no net" | tee -a $$report; mv $@.new $@; exit 0; fi; \
	LEFT_DATABASE=$@.new LEFT_NETS_IN=$$out/routed_all.txt LEFT_NETS_OUT=$$out/nets.txt \
	  $(ECO_ROUTE_OPENROAD) flow/eco/left_nets.tcl > $$out/nets.log 2>&1 || { tail -20 $$out/nets.log; exit 1; }; \
	grep '^left_nets' $$out/nets.log | tee -a $$report; \
	round=1; drc=; \
	while :; do \
	  check=$$out/check_$$round; \
	  CHECK_DATABASE=$@.new CHECK_NETS_FILE=$$out/nets.txt CHECK_DRC=$$drc CHECK_OUT=$$check CHECK_SETUP=flow/eco/setup.tcl \
	    $(ECO_ROUTE_OPENROAD) flow/lib/held_check.tcl > $$check.log 2>&1; \
	  if grep -q '^held_check: PASS' $$check.log; then \
	    grep '^held_check' $$check.log | sed "s/^/round $$round: /" | tee -a $$report; break; \
	  fi; \
	  grep -q '^held_check: FOUND' $$check.log || { tail -20 $$check.log; exit 1; }; \
	  grep '^held_check\|^FAIL' $$check.log | sed "s/^/round $$round: /" | tee -a $$report; \
	  if [ $$round -gt $(LEFT_ROUNDS) ]; then \
	    if grep -q '^FAIL router' $$check.log; then \
	      echo "left markers: the router's violations are left after $(LEFT_ROUNDS) rounds" | tee -a $$report; exit 1; \
	    fi; \
	    echo "left markers: markers are left after $(LEFT_ROUNDS) rounds; sign-off's routing and DRC checks judge them" | tee -a $$report; break; \
	  fi; \
	  LEFT_DATABASE=$@.new LEFT_PARTNERS=$$check/partners.txt LEFT_TRIED=$$out/tried.txt \
	    LEFT_REPORT=$$out/route_$$round.rpt LEFT_ROUTED=$$out/route_$$round.routed \
	    $(ECO_ROUTE_OPENROAD) flow/eco/left_route.tcl > $$out/route_$$round.log 2>&1 || { tail -20 $$out/route_$$round.log; exit 1; }; \
	  grep '^left_route' $$out/route_$$round.log | sed "s/^/round $$round: /" | tee -a $$report; \
	  cat $$out/nets.txt $$out/route_$$round.routed | sort -u > $$out/nets_next.txt; mv $$out/nets_next.txt $$out/nets.txt; \
	  drc=$$out/route_$$round.rpt; round=$$((round + 1)); \
	done
	mv $@.new $@

# FINISH
# The rows are filled again, and the database, DEF, netlist and GDS written.
$(ECO_STAMPS)/finish: FORCE | $(ECO_BUILD)/7_4_left.odb
	$(call stamp,$(ECO_BUILD)/7_4_left.odb flow/eco/finish.tcl flow/lib/stream.tcl flow/lib/extract.tcl $(LIBRARY) $(ROUTE_LIBRARY),)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/finish
	$(ECO_ENV) FINISH_INPUT=$(ECO_BUILD)/7_4_left.odb $(OPENROAD) flow/eco/finish.tcl > $(ECO_LOG) 2>&1 || $(ECO_FAILED)

$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb
	@test -f $@

# REPORTS
# Timing of the final database in both modes, extracted with the updated
# rules, and its cell classes and Vt shares.
ECO_TIMING := $(ECO_BUILD)/reports/6_final_func.rpt $(ECO_BUILD)/reports/6_final_shift.rpt

$(ECO_BUILD)/reports/6_final_%.rpt: $(ECO_BUILD)/6_final.spef flow/eco/timing.tcl
	$(ECO_ENV) TIMING_DATABASE=$(ECO_BUILD)/6_final.odb TIMING_MODE=$* TIMING_SPEF=$< \
	  openroad -no_init -no_splash -threads $(ECO_THREADS) -exit flow/eco/timing.tcl > $(ECO_BUILD)/logs/timing_$*.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/timing_$*.log; exit 1; }

eco: $(ECO_BUILD)/6_final.odb $(ECO_TIMING)
	@cat $(ECO_BUILD)/reports/7_1_swap.rpt
	@grep -h -A3 "^mode " $(ECO_TIMING)

eco-reports: eco
	$(ECO_ENV) REPORT_DATABASE=$(ECO_BUILD)/6_final.odb $(OPENROAD) scripts/area_report.tcl > $(ECO_BUILD)/logs/area_report.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/area_report.log; exit 1; }
	@cat $(ECO_BUILD)/reports/area_report.rpt

# The scan chains are those of the signed-off database, since the ECO keeps
# every flop and its chain order.
eco-sim: $(ECO_BUILD)/6_final.v
	$(MAKE) scan-sim reset-sim NETLIST=$(ECO_BUILD)/6_final.v GATE=$(ECO_BUILD)/gate SCAN_CHAINS=$(ECO_START_DIR)/scan_chains_cts.txt

# CHECKS
# No banned instance is left, the macros are where the signed-off database
# has them, and every spare is as placed.
ECO_CHECK = KIT_ECO_DIR=$(KIT_ECO_DIR) CHECK_START=$(ECO_START) openroad -no_init -no_splash -threads 1 -exit scripts/check_eco.tcl

check-eco: $(ECO_BUILD)/6_final.odb
	CHECK_DATABASE=$< $(ECO_CHECK)
	CHECK_DATABASE=$< SPARE_LIST=$(ECO_START_DIR)/spares.txt openroad -no_init -no_splash -threads 1 -exit scripts/check_spares.tcl

# The check must fail on the final database with one scan flop turned back
# to SLVT, and on it with one membership bank moved up a row, each on that
# item alone.
ECO_CASES := eco_banned_left:banned eco_macro_moved:macros

test-check-eco: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/tests
	@for entry in $(ECO_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; \
	  SOURCE=$< TARGET=$(ECO_BUILD)/tests/$$case.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/$$case.tcl \
	    > $(ECO_BUILD)/tests/$$case.log 2>&1 || { tail -20 $(ECO_BUILD)/tests/$$case.log; exit 1; }; \
	  if CHECK_DATABASE=$(ECO_BUILD)/tests/$$case.odb $(ECO_CHECK) > $(ECO_BUILD)/tests/check_$$case.log 2>&1; then \
	    echo "test-check-eco: the check passed the case $$case"; exit 1; \
	  fi; \
	  grep "^FAIL $$item " $(ECO_BUILD)/tests/check_$$case.log || { echo "test-check-eco: $$case failed, but not on $$item"; exit 1; }; \
	  test "$$(grep -c '^FAIL' $(ECO_BUILD)/tests/check_$$case.log)" = 1 \
	    || { echo "test-check-eco: $$case failed on more than $$item"; exit 1; }; \
	  rm -f $(ECO_BUILD)/tests/$$case.odb; \
	  echo "test-check-eco: the check failed on $$case, as it must"; \
	done

# SIGN-OFF
# The ECO's own configuration, against the updated kit.
SIGNOFF_ECO_OUT ?= build/signoff/$(BLOCK)_eco

signoff-eco: eco check-eco eco-sim
	signoff run signoff/vlt_eco.toml -D build=$(ECO_BUILD) -D start=$(ECO_START_DIR) -D kit=$(KIT_ECO_DIR) \
	  --out $(SIGNOFF_ECO_OUT) -j $(SIGNOFF_JOBS)
