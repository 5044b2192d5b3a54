# TRIAL TOP
# Two copies of the block at a top, from the hand-off views alone. laypnr runs each stage at
# the main flow's pinned thread count.
TRIAL_DIR := $(BUILD)/trial
TRIAL_LEF ?= $(HANDOFF_DIR)/txgb.lef
TRIAL_RUN = TRIAL_DIR=$(TRIAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR) TRIAL_LEF=$(TRIAL_LEF) \
  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# Runs one trial script into a log, and shows the end of the log if it fails.
define trial_step
$(TRIAL_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

$(TRIAL_DIR)/floorplan/txgb_pair_floorplan.odb: $(TRIAL_DIR)/floorplan/txgb_pair_floorplan.sha256
	$(call trial_step,trial/floorplan.tcl,$(@D)/floorplan.log)
	cat $(@D)/txgb_pair_floorplan.rpt

$(TRIAL_DIR)/pdn/txgb_pair_pdn.odb: $(TRIAL_DIR)/pdn/txgb_pair_pdn.sha256
	$(call trial_step,trial/pdn.tcl,$(@D)/pdn.log)
	grep -E "^(M9 joins|\[INFO PSM-0040\])" $(@D)/pdn.log

TRIAL_ROUTE_RESULTS := $(addprefix $(TRIAL_DIR)/,route/txgb_pair_routed.odb route/txgb_pair_drc.rpt txgb_pair.def txgb_pair.spef)

$(TRIAL_ROUTE_RESULTS) &: $(TRIAL_DIR)/route/txgb_pair_routed.sha256
	$(call trial_step,trial/route.tcl,$(TRIAL_DIR)/route/route.log)
	cat $(TRIAL_DIR)/route/txgb_pair_routed.rpt
