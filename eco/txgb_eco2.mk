# ECO 2: THE FIRST STATUS LOAD AFTER CORE_RST_N WAITS FOR THE RING, RELEASE 1.4
# A metal-only change on the spare-cell base of release 1.3. Its patches apply
# on top of ECO 1's to a copy of the sources in its build folder.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/txgb_eco2_design.patch eco/txgb_eco2_bench.patch
ECO2_RTL := $(ECO2_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO2_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco2-src eco2-model eco2-function eco2-handshake eco2 eco2-cones signoff-eco2 eco2-own-checks handoff-eco2 check-model-eco2

eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO2_PATCHES) eco/txgb_eco2.mk FORCE
	$(call content_stamp,eco2 sources)

$(ECO2_SRC)/applied: $(ECO2_SRC)/sources.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $@
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	! find $(ECO2_SRC) -name '*.rej' | grep .
	touch $@

# MODEL AND FUNCTION
# The reference model has no handshake timing, so ECO 2 leaves it as ECO 1 has it.
eco2-model: $(ECO2_SRC)/applied
	python3 $(ECO2_SRC)/model/check_model.py --cases tests/cases

eco2-function: $(ECO2_SRC)/applied
	$(SIGNOFF) run signoff/txgb_eco2.toml --only $(FUNCTION_CHECKS) --out $(ECO2_DIR)/signoff/function

# The status-handshake bench, which sign-off's bench cannot hold because it looks inside the block.
eco2-handshake: $(ECO2_SRC)/applied
	tools/handshake.sh $(ECO2_SRC) $(ECO2_DIR)/handshake

# GDS AND PICTURES
$(ECO2_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(ECO2_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO2_DIR)/gds/txgb.gds: $(ECO2_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO2_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(ECO2_DIR)/eco/txgb_eco.png: $(ECO2_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# The ECO's area before and after: the used spares and the rewired gate in red, the rerouted
# nets by layer. The window is the box of the changed nets, from the stage's report.
$(ECO2_DIR)/eco/txgb_eco_area.png: scripts/eco_picture.py $(SPARES_DIR)/eco/txgb_eco.def $(ECO2_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --before $(SPARES_DIR)/eco/txgb_eco.def --after $(ECO2_DIR)/eco/txgb_eco.def \
	  --report $(ECO2_DIR)/eco/txgb_eco.rpt --window $$(awk '$$1 == "window" {print $$2, $$3, $$4, $$5}' $(ECO2_DIR)/eco/txgb_eco.rpt) \
	  --out $@ --pixels 1600

eco2: $(ECO2_DIR)/eco/txgb_eco.odb $(ECO2_DIR)/gds/txgb.gds $(ECO2_DIR)/eco/txgb_eco.png $(ECO2_DIR)/eco/txgb_eco_area.png

# CONES
# The ECO's netlist against the patched synthesis, where nothing may differ, and against
# release 1.2's, where only status_open may. The unused spare flops drive nothing and are left out.
eco2-cones: $(ECO2_DIR)/eco/txgb_eco.v $(ECO2_DIR)/synth/txgb.v $(ECO1_DIR)/eco/txgb_eco.v
	python3 scripts/compare_cones.py --base $(ECO2_DIR)/eco/txgb_eco.v --patched $(ECO2_DIR)/synth/txgb.v \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --ignore 'spare_*' --report $(ECO2_DIR)/cones/patched.txt > /dev/null \
	  || { tail -5 $(ECO2_DIR)/cones/patched.txt; exit 1; }
	python3 scripts/compare_cones.py --base $(ECO2_DIR)/eco/txgb_eco.v --patched $(ECO1_DIR)/eco/txgb_eco.v \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --ignore 'spare_*' --expect 'u_link.status_open*' \
	  --report $(ECO2_DIR)/cones/released.txt > /dev/null || { tail -5 $(ECO2_DIR)/cones/released.txt; exit 1; }
	grep -h "^changed" $(ECO2_DIR)/cones/patched.txt $(ECO2_DIR)/cones/released.txt

# SIGN-OFF
ECO2_REPORTS = $(MAKE) --no-print-directory REPORT_DIR=$(ECO2_DIR)/reports FINAL_NETLIST=$(ECO2_DIR)/eco/txgb_eco.v \
  FINAL_DEF=$(ECO2_DIR)/eco/txgb_eco.def FINAL_SPEF_SS=$(ECO2_DIR)/eco/txgb_eco_ss.spef \
  FINAL_SPEF_FF=$(ECO2_DIR)/eco/txgb_eco_ff.spef

signoff-eco2: eco2
	status=0; \
	$(SIGNOFF) run signoff/txgb_eco2.toml || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status

eco2-own-checks: eco2
	status=0; \
	$(MAKE) --no-print-directory eco2-handshake || status=1; \
	$(MAKE) --no-print-directory eco2-cones || status=1; \
	DESIGN=eco/txgb_eco2.json $(ECO2_REPORTS) reports || status=1; \
	$(MAKE) --no-print-directory eco2-equiv || status=1; \
	exit $$status

# HAND-OFF VIEWS
ECO2_HANDOFF = $(MAKE) --no-print-directory HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_LAYOUT_DIR=$(ECO2_DIR)/eco \
  HANDOFF_GDS_SOURCE=$(ECO2_DIR)/gds/txgb.gds MODEL_REPORT_DIR=$(ECO2_DIR)/reports

handoff-eco2: eco2
	$(ECO2_HANDOFF) handoff

check-model-eco2: handoff-eco2
	$(ECO2_HANDOFF) check-model
