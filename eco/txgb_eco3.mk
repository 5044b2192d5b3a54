# ECO 3: LANE PINS IN RESET AND THE RING'S FIRST LOAD AFTER RING_RST_N, RELEASE 3.1
# A base-layer change on the routed database of release 3.0. Its patches apply on top of
# release 3.0's to a copy of the sources in its build folder.
ECO3_DIR := $(BUILD)/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(SP_PATCHES) eco/txgb_eco3_design.patch $(wildcard eco/txgb_eco3_bench.patch)
ECO3_RTL := $(ECO3_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO3_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco3-src eco3-model eco3-function eco3 eco3-cones eco3-reports signoff-eco3 eco3-own-checks handoff-eco3 \
  check-model-eco3 check-views-eco3

eco3-src: $(ECO3_SRC)/applied

$(ECO3_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO3_PATCHES) eco/txgb_eco3.mk FORCE
	$(call content_stamp,eco3 sources)

$(ECO3_SRC)/applied: $(ECO3_SRC)/sources.sha256
	rm -rf $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(ECO3_SRC)/model $@
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO3_SRC) < $$patch || exit 1; \
	done
	! find $(ECO3_SRC) -name '*.rej' | grep .
	touch $@

$(ECO3_RTL): $(ECO3_SRC)/applied ;

# MODEL AND FUNCTION
# The reference model has no resets of one domain, so ECO 3 leaves it as release 3.0 has it.
eco3-model: $(ECO3_SRC)/applied
	python3 $(ECO3_SRC)/model/check_model.py --cases tests/cases

eco3-function: $(ECO3_SRC)/applied
	$(SIGNOFF) run signoff/txgb_eco3.toml --only $(FUNCTION_CHECKS) --out $(ECO3_DIR)/signoff/function

# GDS AND PICTURES
$(ECO3_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(ECO3_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO3_DIR)/gds/txgb.gds: $(ECO3_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO3_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(ECO3_DIR)/eco/txgb_eco.png: $(ECO3_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# The east edge before and after: the lane gates, the ring's new cells and the rerouted nets.
$(ECO3_DIR)/eco/txgb_eco_area.png: scripts/eco_picture.py $(SP_DIR)/eco/txgb_eco.def $(ECO3_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --before $(SP_DIR)/eco/txgb_eco.def --after $(ECO3_DIR)/eco/txgb_eco.def \
	  --report $(ECO3_DIR)/eco/txgb_eco.rpt --window 140 2 163 80 --cells 'eco3_*' 'u_ring.ack_sync_filled*' \
	  --out $@ --pixels 1600

eco3: $(ECO3_DIR)/eco/txgb_eco.odb $(ECO3_DIR)/gds/txgb.gds $(ECO3_DIR)/eco/txgb_eco.png $(ECO3_DIR)/eco/txgb_eco_area.png

# CONES
# The ECO's netlist against the patched synthesis and against release 3.0's final netlist. Lane
# 2's registers keep release 3.0's next state, whose synchronous clear their asynchronous reset
# makes redundant, so against the synthesis, which leaves that clear out, only they may differ,
# and against release 3.0 only the ring's configuration load. The reset pins are in no cone; the
# proof (eco3-equiv) covers them. The filled flags are new, and the unused spare flops drive
# nothing.
eco3-cones: $(ECO3_DIR)/eco/txgb_eco.v $(ECO3_DIR)/synth/txgb.v $(SP_DIR)/eco/txgb_eco.v
	python3 scripts/compare_cones.py --base $(ECO3_DIR)/eco/txgb_eco.v --patched $(ECO3_DIR)/synth/txgb.v \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --ignore 'spare_*' --expect 'u_lane2_out.lane_data*' \
	  --report $(ECO3_DIR)/cones/patched.txt > /dev/null || { tail -5 $(ECO3_DIR)/cones/patched.txt; exit 1; }
	python3 scripts/compare_cones.py --base $(ECO3_DIR)/eco/txgb_eco.v --patched $(SP_DIR)/eco/txgb_eco.v \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --ignore 'spare_*' --ignore 'u_ring.ack_sync_filled*' \
	  --expect 'u_ring.cfg_data*' --expect 'u_ring.cfg_loaded*' --expect 'u_ring.cfg_pending*' --expect 'u_ring.cfg_req*' \
	  --report $(ECO3_DIR)/cones/released.txt > /dev/null || { tail -5 $(ECO3_DIR)/cones/released.txt; exit 1; }
	grep -h "^changed" $(ECO3_DIR)/cones/patched.txt $(ECO3_DIR)/cones/released.txt

# SIGN-OFF
# The command on the ECO's configuration, the project's own checks on the ECO's layout and
# patched sources with the ECO's four-state run, and equivalence with both RTLs. The scan
# chains are release 3.0's, since the ECO's flops are not scan flops.
ECO3_REPORTS = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  REPORT_DIR=$(ECO3_DIR)/reports FINAL_NETLIST=$(ECO3_DIR)/eco/txgb_eco.v FINAL_DEF=$(ECO3_DIR)/eco/txgb_eco.def \
  FINAL_SPEF_SS=$(ECO3_DIR)/eco/txgb_eco_ss.spef FINAL_SPEF_FF=$(ECO3_DIR)/eco/txgb_eco_ff.spef \
  SCAN_CHAINS=$(ECO3_DIR)/eco/txgb_scan_chains.tsv SCAN_TEST_ENABLE=scan_en \
  SCAN_UNCHAINED='u_lane2_out.lane_data* u_ring.ack_sync_filled*' SCAN_EXTRA=eco/txgb_sp_scan_check.sv MACRO_MODELS=$(ECO3_SRC)/rtl/models \
  XPROP_BENCH=$(ECO3_SRC)/tb/txgb_xprop_tb.sv XPROP_GATED=1

eco3-reports: eco3
	DESIGN=eco/txgb_eco3.json $(ECO3_REPORTS) reports

signoff-eco3: eco3
	status=0; \
	$(SIGNOFF) run signoff/txgb_eco3.toml || status=1; \
	$(MAKE) --no-print-directory eco3-own-checks || status=1; \
	exit $$status

eco3-own-checks: eco3
	status=0; \
	$(MAKE) --no-print-directory eco3-cones || status=1; \
	$(MAKE) --no-print-directory eco3-reports || status=1; \
	$(MAKE) --no-print-directory eco3-equiv || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The released hand-off targets, pointed at the ECO's layout and folders.
ECO3_HANDOFF = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  HANDOFF_DIR=$(ECO3_DIR)/handoff HANDOFF_LAYOUT_DIR=$(ECO3_DIR)/eco HANDOFF_GDS_SOURCE=$(ECO3_DIR)/gds/txgb.gds \
  MODEL_REPORT_DIR=$(ECO3_DIR)/reports

handoff-eco3: eco3
	$(ECO3_HANDOFF) handoff

check-model-eco3: handoff-eco3
	$(ECO3_HANDOFF) check-model

check-views-eco3: handoff-eco3
	$(ECO3_HANDOFF) check-views
