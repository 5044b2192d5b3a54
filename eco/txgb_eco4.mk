# ECO 4: RING_RST_N NO LONGER CUTS A CONFIGURATION HANDSHAKE, RELEASE 3.2
# A metal-only change on the routed database of release 3.1, with five spares of the kit. Its
# patches apply on top of release 3.1's to a copy of the sources in its build folder.
ECO4_DIR := $(BUILD)/eco4
ECO4_SRC := $(ECO4_DIR)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/txgb_eco4_design.patch $(wildcard eco/txgb_eco4_bench.patch)
ECO4_RTL := $(ECO4_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO4_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco4-src eco4-model eco4-function eco4 eco4-cones eco4-reports signoff-eco4 eco4-own-checks eco4-xprop-mutant \
  handoff-eco4 check-model-eco4 check-views-eco4

eco4-src: $(ECO4_SRC)/applied

$(ECO4_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO4_PATCHES) eco/txgb_eco4.mk FORCE
	$(call content_stamp,eco4 sources)

$(ECO4_SRC)/applied: $(ECO4_SRC)/sources.sha256
	rm -rf $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO4_SRC)/model $@
	mkdir -p $(ECO4_SRC)
	cp -r rtl tb model $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	! find $(ECO4_SRC) -name '*.rej' | grep .
	touch $@

$(ECO4_RTL): $(ECO4_SRC)/applied ;

# MODEL AND FUNCTION
# The reference model has no resets of one domain, so ECO 4 leaves it as release 3.1 has it.
eco4-model: $(ECO4_SRC)/applied
	python3 $(ECO4_SRC)/model/check_model.py --cases tests/cases

eco4-function: $(ECO4_SRC)/applied
	$(SIGNOFF) run signoff/txgb_eco4.toml --only $(FUNCTION_CHECKS) --out $(ECO4_DIR)/signoff/function

# GDS AND PICTURES
$(ECO4_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(ECO4_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO4_DIR)/gds/txgb.gds: $(ECO4_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO4_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(ECO4_DIR)/eco/txgb_eco.png: $(ECO4_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# The north half before and after: the spares taken for the core reset's tap, the synchronizer
# and the handshake's reset gate, and the rerouted nets.
$(ECO4_DIR)/eco/txgb_eco_area.png: scripts/eco_picture.py $(ECO3_DIR)/eco/txgb_eco.def $(ECO4_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --before $(ECO3_DIR)/eco/txgb_eco.def --after $(ECO4_DIR)/eco/txgb_eco.def \
	  --report $(ECO4_DIR)/eco/txgb_eco.rpt --window 50 32 160 82 \
	  --out $@ --pixels 1600

eco4: $(ECO4_DIR)/eco/txgb_eco.odb $(ECO4_DIR)/gds/txgb.gds $(ECO4_DIR)/eco/txgb_eco.png $(ECO4_DIR)/eco/txgb_eco_area.png

# CONES
# The ECO's netlist against the patched synthesis and against release 3.1's final netlist. The
# two spare flops that the stage takes stand for the synchronizer's stages. Against the
# synthesis only lane 2's registers may differ, as in ECO 3, and against release 3.1 only the
# ring's request and load, whose reset and acknowledge terms change. The other spares drive
# nothing.
ECO4_SYNC_RENAMES := --rename 'spare_g14_dff_2=u_ring.u_core_reset_sync.stage_q[0]' \
  --rename 'spare_g14_dff_1=u_ring.u_core_reset_sync.stage_q[1]'

eco4-cones: $(ECO4_DIR)/eco/txgb_eco.v $(ECO4_DIR)/synth/txgb.v $(ECO3_DIR)/eco/txgb_eco.v
	python3 scripts/compare_cones.py --base $(ECO4_DIR)/eco/txgb_eco.v --patched $(ECO4_DIR)/synth/txgb.v \
	  --liberty $(ECO1_LIBERTY) $(ECO4_SYNC_RENAMES) --ignore 'port scan_out*' --ignore 'spare_*' \
	  --expect 'u_lane2_out.lane_data*' \
	  --report $(ECO4_DIR)/cones/patched.txt > /dev/null || { tail -5 $(ECO4_DIR)/cones/patched.txt; exit 1; }
	python3 scripts/compare_cones.py --base $(ECO4_DIR)/eco/txgb_eco.v --patched $(ECO3_DIR)/eco/txgb_eco.v \
	  --liberty $(ECO1_LIBERTY) $(ECO4_SYNC_RENAMES) --ignore 'port scan_out*' --ignore 'spare_*' \
	  --ignore 'u_ring.u_core_reset_sync*' --expect 'u_ring.cfg_loaded*' --expect 'u_ring.cfg_req*' \
	  --report $(ECO4_DIR)/cones/released.txt > /dev/null || { tail -5 $(ECO4_DIR)/cones/released.txt; exit 1; }
	grep -h "^changed" $(ECO4_DIR)/cones/patched.txt $(ECO4_DIR)/cones/released.txt

# SIGN-OFF
# The command on the ECO's configuration, the project's own checks on the ECO's layout and
# patched sources with the four-state run of lane 2 gated, and equivalence with the patched
# RTL. The scan chains are release 3.1's, since the spare flops are not scan flops.
ECO4_REPORTS = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  REPORT_DIR=$(ECO4_DIR)/reports FINAL_NETLIST=$(ECO4_DIR)/eco/txgb_eco.v FINAL_DEF=$(ECO4_DIR)/eco/txgb_eco.def \
  FINAL_SPEF_SS=$(ECO4_DIR)/eco/txgb_eco_ss.spef FINAL_SPEF_FF=$(ECO4_DIR)/eco/txgb_eco_ff.spef \
  SCAN_CHAINS=$(ECO4_DIR)/eco/txgb_scan_chains.tsv SCAN_TEST_ENABLE=scan_en \
  SCAN_UNCHAINED='u_lane2_out.lane_data* u_ring.ack_sync_filled*' \
  SCAN_EXTRA=eco/txgb_sp_scan_check.sv MACRO_MODELS=$(ECO4_SRC)/rtl/models \
  XPROP_BENCH=$(ECO4_SRC)/tb/txgb_xprop_tb.sv XPROP_GATED=1

eco4-reports: eco4
	DESIGN=eco/txgb_eco4.json $(ECO4_REPORTS) reports

signoff-eco4: eco4
	status=0; \
	$(SIGNOFF) run signoff/txgb_eco4.toml || status=1; \
	$(MAKE) --no-print-directory eco4-own-checks || status=1; \
	exit $$status

eco4-own-checks: eco4
	status=0; \
	$(MAKE) --no-print-directory eco4-cones || status=1; \
	$(MAKE) --no-print-directory eco4-reports || status=1; \
	$(MAKE) --no-print-directory eco4-xprop-mutant || status=1; \
	$(MAKE) --no-print-directory eco4-equiv || status=1; \
	exit $$status

# The ring's view of core_rst_n held high leaves the request and load without a power-up value,
# so it must fail the four-state reset check, as it fails the joint reset run of the bench.
ECO4_MUTANT_DIR := $(ECO4_DIR)/mutants/core_reset_unseen

eco4-xprop-mutant: $(ECO4_SRC)/applied
	rm -rf $(ECO4_MUTANT_DIR) && mkdir -p $(ECO4_MUTANT_DIR)/$(ECO4_SRC)/rtl
	cp $(ECO4_SRC)/rtl/txgb_ring.sv $(ECO4_MUTANT_DIR)/$(ECO4_SRC)/rtl/
	patch -p1 --batch -d $(ECO4_MUTANT_DIR) < tests/cases/eco4_core_reset_unseen.patch > /dev/null
	if DESIGN=eco/txgb_eco4.json $(ECO4_REPORTS) REPORT_DIR=$(ECO4_MUTANT_DIR)/reports \
	    XPROP_SUBSTITUTE=$(ECO4_SRC)/rtl/txgb_ring.sv=$(ECO4_MUTANT_DIR)/$(ECO4_SRC)/rtl/txgb_ring.sv \
	    check-xprop > $(ECO4_MUTANT_DIR)/xprop.log 2>&1; then \
	  echo "FAIL the four-state reset check passed on eco4_core_reset_unseen"; exit 1; \
	fi
	@echo "eco4_core_reset_unseen fails the four-state reset check:"; grep -m4 -i "fail\|unknown" $(ECO4_MUTANT_DIR)/reports/xprop.txt

# HAND-OFF VIEWS
# The released hand-off targets, pointed at the ECO's layout and folders.
ECO4_HANDOFF = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  HANDOFF_DIR=$(ECO4_DIR)/handoff HANDOFF_LAYOUT_DIR=$(ECO4_DIR)/eco HANDOFF_GDS_SOURCE=$(ECO4_DIR)/gds/txgb.gds \
  MODEL_REPORT_DIR=$(ECO4_DIR)/reports

handoff-eco4: eco4
	$(ECO4_HANDOFF) handoff

check-model-eco4: handoff-eco4
	$(ECO4_HANDOFF) check-model

check-views-eco4: handoff-eco4
	$(ECO4_HANDOFF) check-views
