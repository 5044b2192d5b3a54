BUILD ?= build
NETLIST ?= $(BUILD)/synth/txgb.v
SDC ?= constraints/txgb_func.sdc
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn place picture check check-place check-floorplan ci clean-layout FORCE \
  model-check function early

all: place

include tools/tools.mk
include tools/layout.mk

# TARGETS
synth: $(NETLIST)
floorplan: $(BUILD)/floorplan/txgb_floorplan.odb
pdn: $(BUILD)/pdn/txgb_pdn.odb
place: $(BUILD)/place/txgb_placed.odb picture
picture: $(BUILD)/place/txgb_placed.png
check: check-place check-floorplan

# CONTINUOUS INTEGRATION
# The reference model against its cases, the bench on the RTL, the flow through
# global placement with its checks, equivalence of the placed netlist, and the
# early sign-off of the placed layout. Each sign-off run has its own folder,
# because a run empties it.
SIGNOFF ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci: model-check function place check equiv-placed early

model-check:
	python3 model/check_model.py

function:
	$(SIGNOFF) run signoff/txgb.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

early: $(BUILD)/place/txgb_placed.def
	$(SIGNOFF) run signoff/txgb.toml --early $(BUILD)/place/txgb_placed.def --out $(BUILD)/signoff/early

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place

# CONTENT STAMPS
# Each result has a sha256 of its inputs and of the tool version beside it. The
# stamp is rewritten only when a sum changes, so a step reruns on new content
# and never on a newer date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)" | sha256sum; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $@) changed"; fi
endef

FLOW_INPUTS := flow/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(sort $(wildcard constraints/*.sdc)) \
  tools/layout.mk $(NETLIST)

$(BUILD)/floorplan/txgb_floorplan.sha256: $(FLOW_INPUTS) flow/floorplan.tcl flow/scan.tcl FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/pdn/txgb_pdn.sha256: $(FLOW_INPUTS) flow/pdn.tcl $(BUILD)/floorplan/txgb_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/place/txgb_placed.sha256: $(FLOW_INPUTS) flow/place.tcl flow/scan.tcl $(BUILD)/pdn/txgb_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(BUILD)/place/txgb_placed_png.sha256: scripts/layout_picture.tcl $(BUILD)/place/txgb_placed.def FORCE
	$(call content_stamp,$(shell $(OPENROAD) -version))

# PICTURE
$(BUILD)/place/txgb_placed.png: $(BUILD)/place/txgb_placed_png.sha256
	PICTURE_DEF=$(BUILD)/place/txgb_placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

include scripts/reports.mk
