BUILD ?= build
NETLIST ?= $(BUILD)/synth/txgb.v
SDC ?= constraints/txgb_func.sdc
SHIFT_SDC ?= constraints/txgb_shift.sdc
OPENROAD ?= openroad
LEVEL ?= txgb
COMPACT_DIR := $(BUILD)/compact

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place picture floorplan-picture congestion-picture check check-place check-floorplan ci clean-layout FORCE \
  model-check function early cts route eco gds final signoff top-trial check-views

all: place

# Inputs of every layout stage, ECO stages included. Defined ahead of the includes,
# since the ECO stamps' prerequisites are expanded as their rules are read.
FLOW_INPUTS = flow/setup.tcl flow/levels/$(LEVEL).tcl $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard constraints/*.sdc)) \
  tools/layout.mk $(LAYOUT_HOOK_FILES) $(NETLIST)

include tools/tools.mk
include tools/layout.mk
include tools/handoff.mk
include tools/trial.mk
include eco/txgb_eco1.mk
include eco/txgb_spares.mk
include eco/txgb_eco2.mk
include eco/txgb_lp.mk
include eco/txgb_sp.mk
include eco/txgb_eco3.mk
include eco/txgb_eco4.mk
include eco/txgb_eco5.mk
include tools/eco.mk

# TARGETS
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan/txgb_floorplan.odb
pdn: $(BUILD)/pdn/txgb_pdn.odb
place: $(BUILD)/place/txgb_placed.odb picture
picture: $(BUILD)/place/txgb_placed.png
check: check-place check-floorplan
cts: $(BUILD)/cts/txgb_cts.odb
route: $(BUILD)/route/txgb_final.odb $(BUILD)/route/txgb_final.png
eco: $(BUILD)/eco/txgb_eco.odb
gds: $(BUILD)/gds/txgb.gds
final: cts route eco gds floorplan-picture
floorplan-picture: $(BUILD)/eco/txgb_floorplan.png
handoff: $(HANDOFF_VIEWS)

# CONTINUOUS INTEGRATION
# The reference model against its cases, the bench on the RTL, the flow through
# global placement with its checks, equivalence of the placed netlist, the
# early sign-off of the placed layout, ECO 1's and ECO 2's model and bench on
# their patched sources, ECO 2's status-handshake bench, release 2.1's gating
# bench, the single-port level through placement with its checks, early
# sign-off, equivalence, bank bench and gating bench, and ECO 5's bench on its
# patched sources. The compact and gated levels are no longer placed here, to
# keep the run near 20 minutes. Each sign-off run has its own folder, because a
# run empties it.
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci: model-check function place check equiv-placed early eco1-model eco1-function eco2-model eco2-function \
  eco2-handshake lp-gating sp-bank sp-gating sp-check sp-early sp-equiv eco5-function

model-check:
	python3 model/check_model.py

function:
	$(SIGNOFF) run signoff/txgb.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(BUILD)/place/txgb_placed.def
	$(SIGNOFF) run signoff/txgb.toml --early $(BUILD)/place/txgb_placed.def --out $(BUILD)/signoff/early

# SIGN-OFF
# Every level from the RTL to the GDS, ECOs included, with the patched sources and
# synthesis that the ECOs' configurations read; then the sign-off command on each
# configuration in signoff/, SIGNOFF_JOBS runs side by side; then each level's
# own checks and benches, one level at a time. Each step runs whatever the others
# give. The summary gives one verdict a level, the command's, beside the result of
# its own checks, with the run's wall time and the peak memory of its largest process.
SIGNOFF_JOBS ?= 2
SIGNOFF_LEVELS := txgb:reports txgb_eco1:eco1-own-checks txgb_spares:spares-own-checks txgb_eco2:eco2-own-checks \
  txgb_compact:compact-own-checks txgb_lp:lp-own-checks txgb_sp:sp-own-checks txgb_eco3:eco3-own-checks \
  txgb_eco4:eco4-own-checks txgb_eco5:eco5-own-checks
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_CONFIGURATIONS := $(foreach entry,$(SIGNOFF_LEVELS),$(firstword $(subst :, ,$(entry))))

signoff: final eco1 spares eco2 compact lp sp eco3 eco4 eco5 $(ECO1_SYNTH_DIR)/txgb.v $(ECO2_SYNTH_DIR)/txgb.v \
  $(ECO3_SYNTH_DIR)/txgb.v $(ECO4_SYNTH_DIR)/txgb.v $(ECO5_SYNTH_DIR)/txgb.v
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@ls signoff/*.toml | grep -v -e '_common\.toml$$' -e '\.limits\.toml$$' | sed 's|signoff/||; s|\.toml$$||' | sort > $(SIGNOFF_LOGS)/found.txt
	@printf '%s\n' $(SIGNOFF_CONFIGURATIONS) | sort | diff - $(SIGNOFF_LOGS)/found.txt \
	  || { echo "make signoff and signoff/ name different configurations"; exit 1; }
	printf '%s\n' $(SIGNOFF_CONFIGURATIONS) | xargs -P $(SIGNOFF_JOBS) -n 1 sh -c \
	  '/usr/bin/time -v -o $(SIGNOFF_LOGS)/$$1.time $(SIGNOFF) run signoff/$$1.toml > $(SIGNOFF_LOGS)/$$1.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/$$1.status; tail -1 $(SIGNOFF_LOGS)/$$1.log' sh || true
	for entry in $(SIGNOFF_LEVELS); do \
	  level=$${entry%%:*}; \
	  { $(MAKE) --no-print-directory $${entry#*:} 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$level.checks; } \
	    | tee $(SIGNOFF_LOGS)/$$level.checks.log; \
	done
	@status=0; \
	for level in $(SIGNOFF_CONFIGURATIONS); do \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/$$level.log 2>/dev/null | tail -1); \
	  [ -n "$$verdict" ] || verdict="SIGNOFF ERROR $$level: the run gave no verdict"; \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 ] || status=1; \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$level.checks 2>/dev/null)" = 0 ]; then checks=PASS; else checks=FAIL; status=1; fi; \
	  wall=$$(sed -n 's/.*Elapsed (wall clock) time.*: //p' $(SIGNOFF_LOGS)/$$level.time 2>/dev/null); \
	  memory=$$(awk '/Maximum resident set size/ {printf "%.1f", $$NF / 1048576}' $(SIGNOFF_LOGS)/$$level.time 2>/dev/null); \
	  printf '%-13s own checks %-4s  run %-9s %5s GB  %s\n' $$level $$checks "$$wall" "$$memory" "$$verdict"; \
	done > $(BUILD)/signoff/summary.txt; \
	cat $(BUILD)/signoff/summary.txt; \
	exit $$status

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/gds

# CONTENT STAMPS
# Each result has a sha256 of its inputs and of the tool version beside it. The
# stamp is rewritten only when a sum changes, so a step reruns on new content
# and never on a newer date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)" | sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $@) changed"; fi
endef

$(BUILD)/floorplan/txgb_floorplan.sha256: $(FLOW_INPUTS) flow/floorplan.tcl flow/scan.tcl flow/spares.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/pdn/txgb_pdn.sha256: $(FLOW_INPUTS) flow/pdn.tcl $(BUILD)/floorplan/txgb_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/place/txgb_placed.sha256: $(FLOW_INPUTS) flow/place.tcl flow/scan.tcl $(BUILD)/pdn/txgb_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/place/txgb_placed_png.sha256: scripts/layout_picture.tcl $(BUILD)/place/txgb_placed.def FORCE
	$(call content_stamp,$(shell $(OPENROAD) -version))

$(BUILD)/cts/txgb_cts.sha256: $(FLOW_INPUTS) flow/cts.tcl $(BUILD)/place/txgb_placed.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/route/txgb_final.sha256: $(FLOW_INPUTS) flow/route.tcl $(BUILD)/cts/txgb_cts.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/route/txgb_final_png.sha256: scripts/layout_picture.tcl $(BUILD)/route/txgb_final.def FORCE
	$(call content_stamp,$(shell $(OPENROAD) -version))

$(BUILD)/eco/txgb_eco.sha256: $(FLOW_INPUTS) flow/eco.tcl $(BUILD)/route/txgb_final.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/gds/txgb.sha256: scripts/merge_gds.py $(BUILD)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

# PICTURES
$(BUILD)/place/txgb_placed.png: $(BUILD)/place/txgb_placed_png.sha256
	PICTURE_DEF=$(BUILD)/place/txgb_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

$(BUILD)/route/txgb_final.png: $(BUILD)/route/txgb_final_png.sha256
	PICTURE_DEF=$(BUILD)/route/txgb_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# Where global routing found too few tracks: the route stage's first global
# route again, with a report after every rip-up round, drawn over the die.
$(BUILD)/route/congestion/round.rpt: $(BUILD)/cts/txgb_cts.odb scripts/congestion_map.tcl
	mkdir -p $(@D)
	$(call layout_step,scripts/congestion_map.tcl,$(BUILD)/route/congestion_map.log)
	grep "Overflow" $(BUILD)/route/congestion_map.log | tail -1

$(BUILD)/route/txgb_congestion.png: $(BUILD)/route/congestion/round.rpt scripts/congestion_picture.py
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py --def $(BUILD)/cts/txgb_cts.def \
	  --first $(BUILD)/route/congestion/round-1.rpt --last $< --out $@

congestion-picture: $(BUILD)/route/txgb_congestion.png

# Units in colour, macros and pin groups, without wires, for the README.
$(BUILD)/eco/txgb_floorplan.png: scripts/floorplan_picture.py $(BUILD)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/floorplan_picture.py $(BUILD)/eco/txgb_eco.def $@
	test -s $@

# HAND-OFF READ-BACK
# The abstract, the timing models, the netlist, the extractions and the GDS
# of make handoff, each read back by the open tools. The constraints are read
# back by make handoff itself.
check-views: $(HANDOFF_VIEWS)
	VIEWS_DIR=$(HANDOFF_DIR) VIEWS_REPORT=$(HANDOFF_RUN_DIR)/views_readback.txt \
	  $(OPENROAD) -no_splash -exit scripts/readback_views.tcl > $(HANDOFF_RUN_DIR)/views_readback.log 2>&1 \
	  || { tail -5 $(HANDOFF_RUN_DIR)/views_readback.txt; exit 1; }
	cat $(HANDOFF_RUN_DIR)/views_readback.txt
	$(KLAYOUT_PYTHON) scripts/readback_gds.py $(HANDOFF_DIR)/txgb.gds $(HANDOFF_DIR)/txgb.lef

# GDS
# The final layout with the standard cells' GDS, the register files left as
# black boxes.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/gds/txgb.gds: $(BUILD)/gds/txgb.sha256
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

# TRIAL TOP
# Two copies of the block at a top, built from the hand-off views, judged by the
# kit's DRC deck on the merged GDS, by a route check against the abstract and by
# the timing models against flat timing of the copies. Each check runs whatever
# the others give. Not part of ci.
TRIAL_INPUTS := trial/setup.tcl trial/txgb_pair.v flow/lib/geometry.tcl tools/trial.mk $(TRIAL_LEF)
PLATFORM := $(FLOW_HOME)/platforms/asap7

$(TRIAL_DIR)/floorplan/txgb_pair_floorplan.sha256: $(TRIAL_INPUTS) trial/floorplan.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(TRIAL_DIR)/pdn/txgb_pair_pdn.sha256: $(TRIAL_INPUTS) trial/pdn.tcl $(TRIAL_DIR)/floorplan/txgb_pair_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(TRIAL_DIR)/route/txgb_pair_routed.sha256: $(TRIAL_INPUTS) trial/route.tcl flow/lib/reports.tcl \
    $(TRIAL_DIR)/pdn/txgb_pair_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(TRIAL_DIR)/gds/txgb_pair.sha256: scripts/merge_gds.py $(TRIAL_DIR)/txgb_pair.def $(TRIAL_LEF) $(HANDOFF_DIR)/txgb.gds FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

# The block's merged GDS stands in for the abstract, and the platform's cells come with it.
$(TRIAL_DIR)/gds/txgb_pair.gds: $(TRIAL_DIR)/gds/txgb_pair.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(TRIAL_DIR)/txgb_pair.def --top txgb_pair --out $@ \
	  --lef $(TRIAL_LEF) --gds $(HANDOFF_DIR)/txgb.gds > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(TRIAL_DIR)/txgb_pair.png: $(TRIAL_DIR)/txgb_pair.def scripts/layout_picture.tcl $(TRIAL_LEF)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS=$(TRIAL_LEF) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	  || { tail -30 $(TRIAL_DIR)/picture.log; exit 1; }
	test -s $@

top-trial: $(TRIAL_DIR)/txgb_pair.png
	@rm -f $(TRIAL_DIR)/drc.txt $(TRIAL_DIR)/route_check.txt $(TRIAL_DIR)/timing/top.txt $(TRIAL_DIR)/summary.txt
	@status=0; \
	$(MAKE) --no-print-directory $(TRIAL_DIR)/gds/txgb_pair.gds && \
	  $(KLAYOUT_PYTHON) scripts/check_top_drc.py --gds $(TRIAL_DIR)/gds/txgb_pair.gds --top txgb_pair --block txgb \
	    --work $(TRIAL_DIR)/drc --report $(TRIAL_DIR)/drc.txt || status=1; \
	python3 scripts/check_top_route.py --def $(TRIAL_DIR)/txgb_pair.def --tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --block-lef $(TRIAL_LEF) --router-report $(TRIAL_DIR)/route/txgb_pair_drc.rpt \
	  --report $(TRIAL_DIR)/route_check.txt || status=1; \
	$(MAKE) --no-print-directory top-trial-timing > $(TRIAL_DIR)/timing.log 2>&1 || status=1; \
	for report in drc route_check timing/top; do \
	  file=$(TRIAL_DIR)/$$report.txt; \
	  if [ ! -s $$file ]; then line="FAIL no report"; \
	  elif tail -1 $$file | grep -q '^PASS'; then line=PASS; \
	  else line=$$(grep -m1 '^FAIL .' $$file || echo FAIL); fi; \
	  printf '%-12s %s\n' $$report "$$line"; \
	done > $(TRIAL_DIR)/summary.txt; \
	cat $(TRIAL_DIR)/summary.txt; \
	exit $$status

# RELEASE 2.0, TXGB_COMPACT
# Release 1.4's function, the sources with both ECOs' patches, laid out afresh on
# the compact outline. Its stages run in their own build folder with the level's
# settings and the patched synthesis, so the stamps and databases of txgb stay
# apart. Own checks read the patched sources through ECO 2's design file.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_DIR) LEVEL=txgb_compact NETLIST=$(ECO2_SYNTH_DIR)/txgb.v

.PHONY: compact-place compact-check compact-early compact compact-reports compact-pictures signoff-compact compact-own-checks \
  handoff-compact check-model-compact

compact-place: $(ECO2_SYNTH_DIR)/txgb.v
	$(COMPACT_MAKE) place

compact-check: compact-place
	$(COMPACT_MAKE) check

compact-early: compact-place
	$(SIGNOFF) run signoff/txgb_compact.toml --early $(COMPACT_DIR)/place/txgb_placed.def --out $(COMPACT_DIR)/signoff/early

compact: $(ECO2_SYNTH_DIR)/txgb.v
	$(COMPACT_MAKE) place check final gds

compact-reports: compact
	DESIGN=eco/txgb_eco2.json $(COMPACT_MAKE) reports

signoff-compact: compact
	status=0; \
	$(SIGNOFF) run signoff/txgb_compact.toml || status=1; \
	$(MAKE) --no-print-directory compact-own-checks || status=1; \
	exit $$status

compact-own-checks: compact
	status=0; \
	$(MAKE) --no-print-directory compact-reports || status=1; \
	$(MAKE) --no-print-directory compact-equiv || status=1; \
	exit $$status

# Releases 1.4 and 2.0 at one scale, units in colour.
$(COMPACT_DIR)/txgb_side_by_side.png: scripts/side_by_side_picture.py scripts/floorplan_picture.py \
    $(ECO2_DIR)/eco/txgb_eco.def $(COMPACT_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/side_by_side_picture.py $(ECO2_DIR)/eco/txgb_eco.def $(COMPACT_DIR)/eco/txgb_eco.def \
	  --out $@ --pixels 300

compact-pictures: compact $(COMPACT_DIR)/txgb_side_by_side.png
	$(COMPACT_MAKE) congestion-picture

handoff-compact: compact
	$(COMPACT_MAKE) handoff

check-model-compact: handoff-compact
	$(COMPACT_MAKE) check-model

include trial/timing.mk
include scripts/reports.mk
