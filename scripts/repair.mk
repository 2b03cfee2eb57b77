# POST-ROUTE REPAIR
# The routed database is extracted as sign-off extracts it and repaired in
# two rounds, the functional mode first and shift-mode hold after it. Each
# round ends with an incremental route, and the next one reads a new
# extraction. The repaired database is then timed in both modes.
EXTRACT_LIBRARY := flow/lib/extract.tcl $(ROUTE_LIBRARY)
REPAIR_LIBRARY := flow/lib/changed_route.tcl flow/lib/spare_clocks.tcl flow/lib/held_check.tcl flow/lib/held_reroute.tcl scripts/held_movers.py
HELD_ROUNDS ?= 20
HELD_BLOCK_MARKERS ?= 30
# Which nets the held rounds of the flow's own stages may route again:
# "all" (every net of every marker so far) or "stage" (only the nets that
# the stage routed, with obstructions over the markers, as the metal-only
# ECO does). "stage" is not yet tried on the flow's stages.
HELD_MOVE ?= all
HELD_ONLY = $(if $(filter stage,$(HELD_MOVE)),$(basename $@).routed)
REPAIR_OPENROAD := NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit

# WHERE ROUTED NETS MEET HELD WIRES
# After a stage's route of its changed nets, the router's check runs on
# windows around them in a session of its own (flow/lib/held_check.tcl).
# The nets of each marker that names a routed net and another net, and of
# each violation in the route's own report, are routed again in a session
# of their own (flow/lib/held_reroute.tcl), with the nets near each router
# violation, until the check passes or HELD_ROUNDS rounds of routing again
# have run. Router violations left after the last round fail the stage;
# check markers left then are reported, and sign-off's routing and DRC
# checks judge them. Each round took about half of the markers away in run
# release-1.0, and the ECO's functional stage still had 2 after four
# rounds, which one more round of routing again cleared (runs/release-eco.rst).
# Each round routes again the nets of every marker found so far in the
# stage, not only this round's: in run release-1.2-s1 the ECO's functional
# stage swung between pairs (net3271 met _19066_ in odd rounds and _29880_
# in even ones, each pair routed with the third net held), and four
# markers were left after nine rounds. Routed together, such nets see one
# another, which the router does not do with held wires.
# vlt's stages ended after one round, so the count does not change them,
# and their stamps do not list this file; the ECO's stamps do.
# Where only some nets may move (the metal-only ECO), a seventh argument
# names them, one a line: the rounds then route those of the marked nets
# again and keep the other nets' wires, with an obstruction over every
# marker found so far in the stage (flow/lib/held_reroute.tcl).
# The union grew too far in the ECO's functional stage of release 1.2's
# first release run: from 96 markers its rounds found 44, 25, 15, 27 and
# 15, as each larger set of nets routed again met new held wires. The
# ECO's stages therefore take the partners rule (an eighth argument,
# "partners"): each round routes again the nets of this round's markers
# and every net that any of them met in an earlier marker of the stage, so
# that nets which swing between pairs are routed together while the set
# stays near this round's. vlt's stages keep the union, with which release
# 1.2's release run passed its check in five rounds.
# The partners rule alone did not converge either: in release 1.2's second
# release run the ECO's functional stage went 96, 44, 26, 17, then between
# 2 and 10 markers for eight rounds, and some markers came back where an
# earlier round had left them (_30146_ and net3381 on M2 at 67.703 49.500
# um in rounds 4 and 10). Once a round finds at most HELD_BLOCK_MARKERS
# markers, the route again therefore also puts an obstruction over each of
# this round's markers, grown by 0.05 um (flow/lib/held_reroute.tcl), so
# that neither net's new wire comes back there. On a copy of that stage's
# database after its ninth round, the tenth round's 2 markers took 2
# obstructions, 4 nets were routed again, and the next check passed.
# Obstructions over the 96 markers of a first round, in a route that could
# move only the stage's own nets, left the router's violations unresolved
# after 25 minutes, so they wait until the markers are few. In release
# 1.2's third release run (at most 30 markers then), 26 obstructions in the
# third round left 8 router violations, among them shorts between an
# obstruction and a net that had to reach its pin there, and the rounds
# after it swung between 24 and 26 markers. The obstructions therefore go
# only over markers where the nets meet others, not over the router's own
# violations, only in a round whose route left no violation, only once a
# round finds at most 30 markers, and never over a pin of a net routed
# again (flow/lib/held_reroute.tcl). On a copy of the third run's stage
# after its fourth round (26 markers, no router violation), at 12 threads,
# this rule went 26, 13, 10, 3 and 3 markers with no router violation (9,
# 1, 1 and 1 obstructions, the others left out over pins), and the sixth
# check passed.
# From the stage's start that rule went 96, 44, 26, 17 and 20 markers, as
# the partners rule alone did, with 19 of round 3's 26 markers left out
# over pins, most of them on M3 and M4 over cells' M1 pins. A pin now
# keeps obstructions off only on its own layers and the one above, where
# its access via lands (flow/lib/held_reroute.tcl). On a copy of that
# test's stage after its fourth round (20 markers), this went 20, 9, 5, 3
# and 2 markers with no router violation (18, 6, 2, 2 obstructions).
# A plain detailed route of the whole database (every net free, 2
# iterations, 25 minutes) is no way out: it changed no wire, and its own
# check saw only 2 of those 20 markers, among 961 spacing reports on the
# clock nets' non-default rule (runs/release-1.2.rst).
# In that copy's later rounds the markers moved about (2, 10, 4, 4): each
# marker's nets were all routed again, the held partner too, and about
# every second net routed again met a held wire somewhere new. The ECO's
# stages therefore take the movers rule (an eighth argument, "movers",
# scripts/held_movers.py): each marker routes again only its nets that
# the last route routed, the other net keeping its wire, unless the same
# nets met in an earlier round of the stage, which then all move. Once a
# round finds at most HELD_BLOCK_MARKERS markers, the obstructions go over
# every marker found in such rounds of the stage, not only this round's,
# so that no net comes back to a place that an earlier round cleared. A
# round with router violations routes again all the nets of its markers,
# as the partners rule does, without obstructions. On the stage's first
# rounds of the test above, this rule routes 44 nets again for round 1's
# 96 markers, where the partners rule routed 128.
# In release 1.2's fourth release run (commit 8865c4e) the functional
# stage went 96, 93, 39, 45, 21, 10, 5, 1, 1, 1, 1, 1 markers and ended
# with one: net5482 swung between net5259 and _18584_ on M2 over a pin,
# where no obstruction goes, each pair routed alone. A pair that met
# before now moves with every net that either of them met in an earlier
# round; on a copy of that stage's end, the marker cleared in three rounds
# (runs/release-1.2.rst). The rounds' count is 20 (was 12): the late
# rounds route a few nets, about a minute each.
# Arguments: the database, written back in place; the file of routed nets
# that the stage wrote; the stage's router report; the setup script; the
# openroad command; the stage report; optionally the nets that may move;
# optionally "partners" or "movers".
define held_fix
	@nets=$(2); drc=$(3); round=1; union=$(basename $(1))_held_union.txt; : > $$union; \
	marks=$(basename $(1))_held_markers.txt; : > $$marks; \
	pairs=$(basename $(1))_held_partners.txt; : > $$pairs; \
	seen=$(basename $(1))_held_meeting.txt; : > $$seen; \
	while [ -s "$$nets" ]; do \
	  out=$(basename $(1))_held_$$round; rm -rf $$out; mkdir -p $$out; \
	  CHECK_DATABASE=$(1) CHECK_NETS_FILE=$$nets CHECK_DRC=$$drc CHECK_OUT=$$out CHECK_SETUP=$(4) \
	    $(5) flow/lib/held_check.tcl > $$out/check.log 2>&1; \
	  if grep -q '^held_check: PASS' $$out/check.log; then \
	    grep '^held_check' $$out/check.log | sed "s/^/round $$round: /" | tee -a $(6); break; \
	  fi; \
	  grep -q '^held_check: FOUND' $$out/check.log || { tail -20 $$out/check.log; exit 1; }; \
	  grep '^held_check\|^FAIL' $$out/check.log | sed "s/^/round $$round: /" | tee -a $(6); \
	  if [ $$round -gt $(HELD_ROUNDS) ]; then \
	    if grep -q '^FAIL router' $$out/check.log; then \
	      echo "held_fix: the router's violations are left after $(HELD_ROUNDS) rounds" | tee -a $(6); exit 1; \
	    fi; \
	    echo "held_fix: markers are left after $(HELD_ROUNDS) rounds; sign-off's routing and DRC checks judge them" | tee -a $(6); break; \
	  fi; \
	  block=; \
	  if [ "$(8)" = partners ] && [ ! -s $$out/boxes.txt ] && [ $$(wc -l < $$out/meeting.txt) -le $(HELD_BLOCK_MARKERS) ]; then \
	    block=$$out/meeting.txt; fi; \
	  if [ "$(8)" = movers ] && [ ! -s $$out/boxes.txt ] && [ $$(wc -l < $$out/meeting.txt) -le $(HELD_BLOCK_MARKERS) ]; then \
	    cat $$out/meeting.txt >> $$seen; block=$$seen; fi; \
	  if [ "$(8)" = movers ] && [ ! -s $$out/boxes.txt ]; then \
	    $(PYTHON) scripts/held_movers.py $$nets $$pairs $$out/partners.txt > $$out/nets_union.txt || exit 1; \
	    cat $$out/partners.txt >> $$pairs; \
	  elif [ "$(8)" = partners ] || [ "$(8)" = movers ]; then \
	    cat $$out/partners.txt >> $$pairs; \
	    awk -F'\t' 'NR == FNR { now[$$0] = 1; next } { for (i = 1; i <= NF; i++) if ($$i in now) { for (j = 1; j <= NF; j++) print $$j; break } }' \
	      $$out/nets.txt $$pairs | cat - $$out/nets.txt | sort -u > $$out/nets_union.txt; \
	  else \
	    cat $$out/nets.txt >> $$union; sort -u -o $$union $$union; cp $$union $$out/nets_union.txt; \
	  fi; \
	  cat $$out/markers.txt >> $$marks; cp $$marks $$out/markers_union.txt; \
	  REROUTE_DATABASE=$(1) REROUTE_NETS_FILE=$$out/nets_union.txt REROUTE_BOXES=$$out/boxes.txt REROUTE_REPORT=$$out/drc.rpt \
	    REROUTE_ONLY=$(7) REROUTE_BLOCK=$(if $(7),$$out/markers_union.txt,$$block) \
	    REROUTE_SETUP=$(4) $(5) flow/lib/held_reroute.tcl > $$out/reroute.log 2>&1 || { tail -20 $$out/reroute.log; exit 1; }; \
	  grep '^held_reroute' $$out/reroute.log | sed "s/^/round $$round: /" | tee -a $(6); \
	  nets=$$out/drc.routed; drc=$$out/drc.rpt; round=$$((round + 1)); \
	done
endef

define extract
	EXTRACT_DATABASE=$(1) EXTRACT_SPEF=$(2) $(OPENROAD) flow/vlt/extract.tcl > $(BUILD)/logs/$(notdir $(basename $(2)))_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(notdir $(basename $(2)))_extract.log; exit 1; }
endef

# EXTRACTION OF THE ROUTE
$(STAMPS)/extract_route: FORCE | $(BUILD)/5_route.odb
	$(call stamp,$(BUILD)/5_route.odb flow/vlt/extract.tcl $(EXTRACT_LIBRARY),)

$(BUILD)/5_route.spef: $(STAMPS)/extract_route
	$(call extract,$(BUILD)/5_route.odb,$@)

# FUNCTIONAL ROUND
$(STAMPS)/repair_func: FORCE | $(BUILD)/5_route.spef
	$(call stamp,$(BUILD)/5_route.odb $(BUILD)/5_route.spef $(SETUP) constraints/vlt_func.sdc $(EXTRACT_LIBRARY) $(REPAIR_LIBRARY) flow/vlt/repair.tcl,move $(HELD_MOVE))

$(BUILD)/5_2_1_func.odb: $(STAMPS)/repair_func
	REPAIR_MODE=func REPAIR_INPUT=$(BUILD)/5_route.odb REPAIR_SPEF=$(BUILD)/5_route.spef REPAIR_OUTPUT=$@ \
	  $(REPAIR_OPENROAD) flow/vlt/repair.tcl > $(BUILD)/logs/5_2_1_func.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_2_1_func.log; exit 1; }
	$(call held_fix,$@,$(basename $@).routed,$(BUILD)/reports/5_2_1_func_drc.rpt,flow/vlt/setup.tcl,$(REPAIR_OPENROAD),$(BUILD)/reports/5_2_1_func.rpt,$(HELD_ONLY))

$(STAMPS)/extract_func: FORCE | $(BUILD)/5_2_1_func.odb
	$(call stamp,$(BUILD)/5_2_1_func.odb flow/vlt/extract.tcl $(EXTRACT_LIBRARY),)

$(BUILD)/5_2_1_func.spef: $(STAMPS)/extract_func
	$(call extract,$(BUILD)/5_2_1_func.odb,$@)

# SHIFT ROUND
$(STAMPS)/repair_shift: FORCE | $(BUILD)/5_2_1_func.spef
	$(call stamp,$(BUILD)/5_2_1_func.odb $(BUILD)/5_2_1_func.spef $(SETUP) constraints/vlt_shift.sdc $(EXTRACT_LIBRARY) $(REPAIR_LIBRARY) flow/vlt/repair.tcl,move $(HELD_MOVE))

$(BUILD)/5_2_repair.odb: $(STAMPS)/repair_shift
	REPAIR_MODE=shift REPAIR_INPUT=$(BUILD)/5_2_1_func.odb REPAIR_SPEF=$(BUILD)/5_2_1_func.spef REPAIR_OUTPUT=$@ \
	  $(REPAIR_OPENROAD) flow/vlt/repair.tcl > $(BUILD)/logs/5_2_repair.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/5_2_repair.log; exit 1; }
	$(call held_fix,$@,$(basename $@).routed,$(BUILD)/reports/5_2_repair_drc.rpt,flow/vlt/setup.tcl,$(REPAIR_OPENROAD),$(BUILD)/reports/5_2_repair.rpt,$(HELD_ONLY))

$(STAMPS)/extract_repair: FORCE | $(BUILD)/5_2_repair.odb
	$(call stamp,$(BUILD)/5_2_repair.odb flow/vlt/extract.tcl $(EXTRACT_LIBRARY),)

$(BUILD)/5_2_repair.spef: $(STAMPS)/extract_repair
	$(call extract,$(BUILD)/5_2_repair.odb,$@)

# TIMING OF THE REPAIRED ROUTE
# One session for each mode and corner, named as MODE_CORNER.
REPAIR_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,$(BUILD)/reports/5_2_repair_$(mode)_$(corner).rpt))

$(STAMPS)/timing_repair: FORCE | $(BUILD)/5_2_repair.spef
	$(call stamp,$(BUILD)/5_2_repair.spef flow/vlt/timing.tcl $(LIBRARY) $(KIT_DIR)/lib/SS.list $(KIT_DIR)/lib/FF.list constraints/vlt_func.sdc constraints/vlt_shift.sdc $(EXTRACT_LIBRARY),)

$(BUILD)/reports/5_2_repair_%.rpt: $(STAMPS)/timing_repair
	TIMING_DATABASE=$(BUILD)/5_2_repair.odb TIMING_SPEF=$(BUILD)/5_2_repair.spef \
	  TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/vlt/timing.tcl \
	  > $(BUILD)/logs/5_2_repair_$*_timing.log 2>&1 || { tail -20 $(BUILD)/logs/5_2_repair_$*_timing.log; exit 1; }
	@sed -n '3p' $@

.PHONY: repair test-check-annotation

repair: $(REPAIR_TIMING)

# The timing must refuse a SPEF that misses nets of its database: the
# route's extraction lacks every net that the repair added.
test-check-annotation: $(BUILD)/5_2_repair.odb $(BUILD)/5_route.spef
	@mkdir -p $(BUILD)/tests
	@if BUILD=$(BUILD)/tests TIMING_DATABASE=$(BUILD)/5_2_repair.odb TIMING_SPEF=$(BUILD)/5_route.spef \
	    TIMING_MODE=func TIMING_CORNER=SS $(OPENROAD) flow/vlt/timing.tcl > $(BUILD)/tests/stale_spef.log 2>&1; then \
	  echo "test-check-annotation: the timing passed a SPEF that misses the repaired nets"; exit 1; \
	fi
	@grep "FLW-0141" $(BUILD)/tests/stale_spef.log
	@echo "test-check-annotation: the timing refused the stale SPEF, as it must"

# The check alone on HELD_CHECK_DATABASE, around the nets in
# HELD_CHECK_NETS. It fails on any marker that names one of those nets and
# another net.
HELD_CHECK_DATABASE ?= $(BUILD)/5_2_repair.odb
HELD_CHECK_NETS ?=

.PHONY: held-check
held-check:
	@mkdir -p $(BUILD)/held_check
	CHECK_DATABASE=$(HELD_CHECK_DATABASE) CHECK_OUT=$(BUILD)/held_check CHECK_NETS='$(HELD_CHECK_NETS)' \
	  $(OPENROAD) flow/lib/held_check.tcl
