# HAND-OFF VIEWS
# The layout tool runs at four threads here, beside the main flow at eight.
LAYPNR ?= laypnr
OPENROAD ?= openroad
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RUN_DIR := $(HANDOFF_DIR)/run
HANDOFF_THREADS := 4
HANDOFF_LAYOUT_DIR ?= $(BUILD)/eco
HANDOFF_GDS_SOURCE ?= $(BUILD)/gds/txgb.gds
HANDOFF_LAYOUT = BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_LAYOUT_DIR)/txgb_eco.odb \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,txgb.gds txgb.lef txgb.v txgb_physical.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/txgb_$(corner).spef $(HANDOFF_DIR)/txgb_func_$(corner).lib \
    $(HANDOFF_DIR)/txgb_func_$(corner)_notes.txt) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/txgb_$(mode).sdc $(HANDOFF_RUN_DIR)/readback_$(mode).txt)

.PHONY: handoff check-model FORCE

# Runs one session into a log, and shows the end of the log if it fails.
define handoff_step
$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# INPUTS
# The final layout's files are summed here rather than named as prerequisites, so that a
# hand-off never starts a layout stage. The stamp changes only with their content.
HANDOFF_INPUTS = $(HANDOFF_LAYOUT_DIR)/txgb_eco.odb $(HANDOFF_LAYOUT_DIR)/txgb_eco.def \
  $(HANDOFF_LAYOUT_DIR)/txgb_eco_ss.spef $(HANDOFF_LAYOUT_DIR)/txgb_eco_ff.spef $(HANDOFF_GDS_SOURCE)

$(HANDOFF_RUN_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS) > $@.new || { rm -f $@.new; echo "the final layout is incomplete: make final"; exit 1; }
	@$(LAYPNR) --version | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the hand-off changed"; fi

FORCE:

# GDS
# The register files have no GDS and stay references.
$(HANDOFF_DIR)/txgb.gds: $(HANDOFF_RUN_DIR)/inputs.sha256
	cp $(HANDOFF_GDS_SOURCE) $@

# ABSTRACT, NETLISTS AND PARASITICS
# ASAP7 has one set of extraction rules, so the SS, TT and FF files hold one extraction.
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,txgb.lef txgb.v txgb_physical.v txgb_ss.spef txgb_tt.spef txgb_ff.spef)

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_RUN_DIR)/inputs.sha256 flow/handoff.tcl flow/lib/hooks.tcl $(LAYOUT_HOOK_FILES)
	$(call handoff_step,$(HANDOFF_LAYOUT) flow/handoff.tcl,$(HANDOFF_RUN_DIR)/views.log)
	@awk '/^  SIZE / {width = $$2; height = $$4} \
	  /^  PIN / {pin = $$2} \
	  /^  END / && $$2 == pin {pin = ""} \
	  pin != "" && /^ +LAYER / {layer = $$2} \
	  pin ~ /^(VDD|VSS)$$/ && layer == "M9" {supply[pin] = 1} \
	  pin ~ /^(VDD|VSS)$$/ && layer == "M9" && /^ +RECT / {rails++; r0[rails] = $$2; r1[rails] = $$3; r2[rails] = $$4; r3[rails] = $$5} \
	  pin != "" && pin !~ /^(VDD|VSS)$$/ && /^ +RECT / {pins++; name[pins] = pin; on[pins] = layer; \
	    x0[pins] = $$2; y0[pins] = $$3; x1[pins] = $$4; y1[pins] = $$5} \
	  /^  OBS/ {obstructions = 1} \
	  /^  END$$/ {obstructions = 0} \
	  obstructions && /^ +LAYER / {layer = $$2} \
	  obstructions && layer == "M9" && /^ +RECT / {for (i = 1; i <= rails; i++) \
	    if ($$2 < r2[i] && r0[i] < $$4 && $$3 < r3[i] && r1[i] < $$5) {over_rails++; break}} \
	  obstructions && layer ~ /^M[1-7]$$/ && /^ +RECT / {n = ++closed[layer]; \
	    a[layer, n] = $$2; b[layer, n] = $$3; c[layer, n] = $$4; d[layer, n] = $$5} \
	  END { \
	    if (!("VDD" in supply) || !("VSS" in supply)) fail = fail "; no VDD and VSS pins on M9"; \
	    if (over_rails) fail = fail "; " over_rails " M9 obstructions cover supply pins"; \
	    for (level = 1; level <= 7; level++) { \
	      layer = "M" level; free[layer] = width * height; \
	      if (!closed[layer]) fail = fail "; no obstruction on " layer; \
	      for (i = 1; i <= closed[layer]; i++) { \
	        free[layer] -= (c[layer, i] - a[layer, i]) * (d[layer, i] - b[layer, i]); \
	        for (j = 1; j < i; j++) \
	          if (a[layer, i] < c[layer, j] && a[layer, j] < c[layer, i] && b[layer, i] < d[layer, j] && b[layer, j] < d[layer, i]) \
	            fail = fail "; obstructions on " layer " overlap"; \
	      } \
	    } \
	    for (p = 1; p <= pins; p++) { \
	      across = (x0[p] == 0 || x1[p] == width) ? y1[p] - y0[p] : (y0[p] == 0 || y1[p] == height) ? x1[p] - x0[p] : -1; \
	      if (across < 0) { fail = fail "; pin " name[p] " off the die edge"; continue; } \
	      vertical = (x0[p] == 0 || x1[p] == width); \
	      gx0 = x0[p] - !vertical * across; gx1 = x1[p] + !vertical * across; \
	      gy0 = y0[p] - vertical * across; gy1 = y1[p] + vertical * across; \
	      layer = on[p]; allowed[layer] += (across + 0.2) * (x1[p] - x0[p]) * (y1[p] - y0[p]) / across; \
	      for (i = 1; i <= closed[layer]; i++) \
	        if (a[layer, i] < gx1 && gx0 < c[layer, i] && b[layer, i] < gy1 && gy0 < d[layer, i]) { \
	          if (++covered <= 3) fail = fail "; pin " name[p] " lies under an obstruction on " layer; \
	          break; \
	        } \
	    } \
	    if (covered > 3) fail = fail "; " covered - 3 " more pins under obstructions"; \
	    for (level = 1; level <= 7; level++) \
	      if (free["M" level] > allowed["M" level] + 1e-6) \
	        fail = fail sprintf("; %.3f um2 of M%d open beyond 0.1 um either side of the pins", free["M" level] - allowed["M" level], level); \
	    if (fail != "") { print "abstract FAIL " substr(fail, 3); exit 1; } \
	    printf "abstract: VDD and VSS pins on M9 and free, %d signal pins free from the die edge on their layer within a pin width, M1 to M7 closed beyond 0.1 um either side of them\n", pins; \
	  }' $(HANDOFF_DIR)/txgb.lef

# CONSTRAINTS
# Each mode is read on the layout at every corner, so that each port budget takes the register
# nearest the mean arrival at all of them, and written out with its reference pins.
$(HANDOFF_DIR)/txgb_%.sdc: constraints/txgb_%.sdc constraints/txgb_common.sdc flow/handoff_sdc.tcl flow/handoff_load.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/txgb_$(corner).spef)
	$(call handoff_step,HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_LAYOUT) flow/handoff_sdc.tcl,$(HANDOFF_RUN_DIR)/sdc_$*.log)

# Each written file is read alone, in a fresh session of the open timer on the final netlist.
$(HANDOFF_RUN_DIR)/readback_%.txt: $(HANDOFF_DIR)/txgb_%.sdc $(HANDOFF_DIR)/txgb.v flow/handoff_readback.tcl
	@rm -f $@
	READBACK_SDC=$< READBACK_NETLIST=$(HANDOFF_DIR)/txgb.v READBACK_REPORT=$@ \
	  $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit flow/handoff_readback.tcl > $(@D)/readback_$*.log 2>&1 || true
	@test -s $@ || { tail -20 $(@D)/readback_$*.log; echo "FAIL read-back of $< wrote no report"; exit 1; }
	@tail -1 $@ | grep -q '^PASS' || { cat $@; exit 1; }
	tail -1 $@

# TIMING MODELS
# Written from a copy of the func constraints without the port drivers and loads, which the
# top sets for itself, and one corner a session.
HANDOFF_MODEL_SDC := $(HANDOFF_RUN_DIR)/model_constraints/txgb_func.sdc

$(HANDOFF_MODEL_SDC): constraints/txgb_func.sdc constraints/txgb_common.sdc
	@mkdir -p $(@D)
	for file in $^; do sed -e '/^set_driving_cell /d' -e '/^set_load /d' $$file > $(@D)/$$(basename $$file); done
	! grep -E '^(set_driving_cell|set_load) ' $(@D)/*.sdc

$(HANDOFF_DIR)/txgb_func_%.lib $(HANDOFF_DIR)/txgb_func_%_notes.txt: $(HANDOFF_MODEL_SDC) flow/handoff_model.tcl \
    flow/handoff_load.tcl $(HANDOFF_DIR)/txgb_%.spef
	$(call handoff_step,HANDOFF_CORNERS=$* HANDOFF_SDC=$(HANDOFF_MODEL_SDC) HANDOFF_MODEL=$(HANDOFF_DIR)/txgb_func_$*.lib \
	  $(HANDOFF_LAYOUT) flow/handoff_model.tcl,$(HANDOFF_RUN_DIR)/model_$*.log)

# MODEL AGAINST FLAT TIMING
# At SS and FF, one open timer session times the final layout flat and a second times one
# instance of the model with the same port drivers and loads. The corners are joined under one
# verdict. Each run starts afresh, so that a model given on the command line is never judged
# by an old report.
STA ?= sta
MODEL_REPORT_DIR ?= $(BUILD)/reports
MODEL_SS ?= $(HANDOFF_DIR)/txgb_func_ss.lib
MODEL_FF ?= $(HANDOFF_DIR)/txgb_func_ff.lib
MODEL_DEF ?= $(HANDOFF_LAYOUT_DIR)/txgb_eco.def
MODEL_SPEF_SS ?= $(HANDOFF_LAYOUT_DIR)/txgb_eco_ss.spef
MODEL_SPEF_FF ?= $(HANDOFF_LAYOUT_DIR)/txgb_eco_ff.spef
MODEL_SECONDS ?= 900
MODEL_REPORTS := $(foreach corner,SS FF,$(MODEL_REPORT_DIR)/model_$(corner).txt)

check-model:
	@mkdir -p $(MODEL_REPORT_DIR)
	@rm -f $(MODEL_REPORT_DIR)/model.txt $(MODEL_REPORTS) $(MODEL_REPORTS:.txt=_flat.txt)
	@for corner in SS FF; do \
	  case $$corner in SS) model=$(MODEL_SS) spef=$(MODEL_SPEF_SS);; FF) model=$(MODEL_FF) spef=$(MODEL_SPEF_FF);; esac; \
	  report=$(MODEL_REPORT_DIR)/model_$$corner.txt; flat=$(MODEL_REPORT_DIR)/model_$${corner}_flat.txt; \
	  CHECK_ROLE=flat CHECK_CORNER=$$corner CHECK_DEF=$(MODEL_DEF) CHECK_SPEF=$$spef CHECK_REPORT=$$flat \
	    timeout $(MODEL_SECONDS) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_splash -exit scripts/compare_model.tcl \
	    > $${flat%.txt}.log 2>&1; \
	  CHECK_ROLE=model CHECK_CORNER=$$corner CHECK_MODEL=$$model CHECK_FLAT=$$flat CHECK_REPORT=$$report \
	    timeout $(MODEL_SECONDS) $(STA) -no_splash -exit scripts/compare_model.tcl > $${report%.txt}.log 2>&1; \
	  test -s $$report || { tail -20 $${report%.txt}.log; \
	    printf 'Timing model against flat timing at %s\n\nFAIL the session wrote no report\nFAIL\n' $$corner > $$report; }; \
	done
	@cat $(MODEL_REPORTS) > $(MODEL_REPORT_DIR)/model.txt
	@if [ "$$(for report in $(MODEL_REPORTS); do tail -1 $$report; done | sort -u)" = PASS ]; then \
	  echo PASS >> $(MODEL_REPORT_DIR)/model.txt; else echo FAIL >> $(MODEL_REPORT_DIR)/model.txt; fi
	@cat $(MODEL_REPORT_DIR)/model.txt
	@tail -1 $(MODEL_REPORT_DIR)/model.txt | grep -q '^PASS'
