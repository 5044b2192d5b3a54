# LAYOUT TOOL
# laypnr repeats a run exactly at a fixed thread count, so the count is pinned.
LAYPNR ?= laypnr
LAYOUT_THREADS := 8
LAYOUT_VERSION = $(shell $(LAYPNR) --version)

# Steps that laypnr alone can take, each in a hook that the stage sources by name.
LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES := $(sort $(wildcard $(LAYOUT_HOOKS)/*.tcl))

LAYOUT_RUN = BUILD_DIR=$(BUILD) LEVEL=$(LEVEL) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# Runs one flow script into a log, and shows the end of the log if it fails.
define layout_step
$(LAYOUT_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# STAGES
$(BUILD)/floorplan/txgb_floorplan.odb: $(BUILD)/floorplan/txgb_floorplan.sha256
	$(call layout_step,flow/floorplan.tcl,$(@D)/floorplan.log)
	cat $(@D)/txgb_floorplan.rpt

$(BUILD)/pdn/txgb_pdn.odb: $(BUILD)/pdn/txgb_pdn.sha256
	$(call layout_step,flow/pdn.tcl,$(@D)/pdn.log)

PLACE_RESULTS := $(addprefix $(BUILD)/place/,txgb_placed.odb txgb_placed.def txgb_placed.v txgb_scan_chains.tsv)

$(PLACE_RESULTS) &: $(BUILD)/place/txgb_placed.sha256
	$(call layout_step,flow/place.tcl,$(@D)/place.log)
	cat $(@D)/txgb_placed.rpt

# CHECKS
check-place: $(BUILD)/place/txgb_placed.odb
	$(call layout_step,flow/check_place.tcl,$(BUILD)/place/check_place.log)
	tail -1 $(BUILD)/place/check_place.log

check-floorplan: $(BUILD)/place/txgb_placed.odb
	$(call layout_step,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)
	tail -1 $(BUILD)/place/check_floorplan.log

CTS_RESULTS := $(addprefix $(BUILD)/cts/,txgb_cts.odb txgb_cts.def txgb_cts.v)

$(CTS_RESULTS) &: $(BUILD)/cts/txgb_cts.sha256
	$(call layout_step,flow/cts.tcl,$(@D)/cts.log)
	grep -E "^(clock_tree|forwarded|runtime)" $(@D)/txgb_cts.rpt

ROUTE_RESULTS := $(addprefix $(BUILD)/route/,txgb_final.odb txgb_final.def txgb_final.v txgb_final_ss.spef txgb_final_ff.spef)

$(ROUTE_RESULTS) &: $(BUILD)/route/txgb_final.sha256
	$(call layout_step,flow/route.tcl,$(@D)/route.log)
	grep -E "^(router_violations|runtime)" $(@D)/txgb_final.rpt

ECO_RESULTS := $(addprefix $(BUILD)/eco/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef)

$(ECO_RESULTS) &: $(BUILD)/eco/txgb_eco.sha256
	$(call layout_step,flow/eco.tcl,$(@D)/eco.log)
	grep -E "^(round|router_violations|runtime)" $(@D)/txgb_eco.rpt

# OPTIONS OUTSIDE THIS FOLDER
# Every command, option and database method that the layout, ECO, hand-off, trial and
# report scripts and the constraints use, against help NAME, the procedures' own option
# lists and the wrapped database classes in OpenROAD. Any that only laypnr takes fails.
LAYOUT_OPTION_FILES = $(sort $(wildcard flow/*.tcl flow/lib/*.tcl flow/levels/*.tcl scripts/*.tcl trial/*.tcl \
  eco/*.tcl constraints/*.sdc))

.PHONY: layout-options

layout-options:
	@mkdir -p $(BUILD)/options
	python3 tools/layout_options.py --reference $(OPENROAD) --tool $(LAYPNR) --report $(BUILD)/options/layout_options.txt \
	  $(LAYOUT_OPTION_FILES) > $(BUILD)/options/layout_options.log 2>&1 \
	  || { grep -v '^read ' $(BUILD)/options/layout_options.txt || tail -5 $(BUILD)/options/layout_options.log; exit 1; }
	grep -v '^read ' $(BUILD)/options/layout_options.txt
