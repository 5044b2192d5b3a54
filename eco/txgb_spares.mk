# RELEASE 1.3: SPARE CELLS
# The kit of the specification, section Spare cells, in the free sites of
# release 1.2's routed database. The RTL and bench are release 1.2's.
SPARES_DIR := $(BUILD)/spares

.PHONY: spares signoff-spares spares-own-checks handoff-spares check-model-spares

# GDS AND PICTURES
$(SPARES_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(SPARES_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(SPARES_DIR)/gds/txgb.gds: $(SPARES_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(SPARES_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(SPARES_DIR)/eco/txgb_eco.png: $(SPARES_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# The whole die with each group's box marked and numbered.
$(SPARES_DIR)/eco/txgb_spares.png: scripts/spare_picture.py $(SPARES_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/spare_picture.py --def $(SPARES_DIR)/eco/txgb_eco.def \
	  --report $(SPARES_DIR)/eco/txgb_eco.rpt --out $@ --pixels 1600

spares: $(SPARES_DIR)/eco/txgb_eco.odb $(SPARES_DIR)/gds/txgb.gds $(SPARES_DIR)/eco/txgb_eco.png \
  $(SPARES_DIR)/eco/txgb_spares.png

# SIGN-OFF
# The command on the base's configuration, the project's own checks on its
# layout with release 1.2's sources, and equivalence with release 1.2's RTL.
SPARES_REPORTS = $(MAKE) --no-print-directory REPORT_DIR=$(SPARES_DIR)/reports FINAL_NETLIST=$(SPARES_DIR)/eco/txgb_eco.v \
  FINAL_DEF=$(SPARES_DIR)/eco/txgb_eco.def FINAL_SPEF_SS=$(SPARES_DIR)/eco/txgb_eco_ss.spef \
  FINAL_SPEF_FF=$(SPARES_DIR)/eco/txgb_eco_ff.spef

signoff-spares: spares $(ECO1_DIR)/synth/txgb.v
	status=0; \
	$(SIGNOFF) run signoff/txgb_spares.toml || status=1; \
	$(MAKE) --no-print-directory spares-own-checks || status=1; \
	exit $$status

spares-own-checks: spares $(ECO1_DIR)/synth/txgb.v
	status=0; \
	DESIGN=eco/txgb_eco1.json $(SPARES_REPORTS) reports || status=1; \
	$(MAKE) --no-print-directory spares-equiv || status=1; \
	exit $$status

# HAND-OFF VIEWS
SPARES_HANDOFF = $(MAKE) --no-print-directory HANDOFF_DIR=$(SPARES_DIR)/handoff HANDOFF_LAYOUT_DIR=$(SPARES_DIR)/eco \
  HANDOFF_GDS_SOURCE=$(SPARES_DIR)/gds/txgb.gds MODEL_REPORT_DIR=$(SPARES_DIR)/reports

handoff-spares: spares
	$(SPARES_HANDOFF) handoff

check-model-spares: handoff-spares
	$(SPARES_HANDOFF) check-model
