# ECO 5: THE RING'S HANDSHAKE AROUND A CORE RESET, RELEASE 3.3
# A metal-only change on the routed database of release 3.2, with four more spares of the kit.
# Its patches apply on top of release 3.2's to a copy of the sources in its build folder.
ECO5_DIR := $(BUILD)/eco5
ECO5_SRC := $(ECO5_DIR)/src
ECO5_PATCHES := $(ECO4_PATCHES) eco/txgb_eco5_design.patch $(wildcard eco/txgb_eco5_bench.patch)
ECO5_RTL := $(ECO5_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO5_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco5-src eco5-model eco5-function eco5 eco5-cones eco5-reports signoff-eco5 eco5-own-checks eco5-xprop-mutant \
  eco5-powerup eco5-powerup-faults \
  handoff-eco5 check-model-eco5 check-views-eco5

eco5-src: $(ECO5_SRC)/applied

$(ECO5_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO5_PATCHES) eco/txgb_eco5.mk FORCE
	$(call content_stamp,eco5 sources)

$(ECO5_SRC)/applied: $(ECO5_SRC)/sources.sha256
	rm -rf $(ECO5_SRC)/rtl $(ECO5_SRC)/tb $(ECO5_SRC)/model $@
	mkdir -p $(ECO5_SRC)
	cp -r rtl tb model $(ECO5_SRC)/
	for patch in $(ECO5_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO5_SRC) < $$patch || exit 1; \
	done
	! find $(ECO5_SRC) -name '*.rej' | grep .
	touch $@

$(ECO5_RTL): $(ECO5_SRC)/applied ;

# MODEL AND FUNCTION
# The reference model has no resets of one domain, so ECO 5 leaves it as release 3.2 has it.
eco5-model: $(ECO5_SRC)/applied
	python3 $(ECO5_SRC)/model/check_model.py --cases tests/cases

eco5-function: $(ECO5_SRC)/applied
	$(SIGNOFF) run signoff/txgb_eco5.toml --only $(FUNCTION_CHECKS) --out $(ECO5_DIR)/signoff/function

# POWER-UP AND LATE-ACKNOWLEDGE BENCH
# A bench of its own, which reaches inside the ring: power-ups with random handshake flops and
# ring_clk starting after core_rst_n, ring resets just after a core reset with random timing, and
# cleared requests that a stopped core answers late. It passes on ECO 5's sources and must fail
# on each fault below.
ECO5_POWERUP_FAULTS := eco5_load_in_reset eco5_young_request_cut eco5_load_after_clear eco5_need_while_stale

eco5-powerup: $(ECO5_SRC)/applied
	tools/powerup.sh $(ECO5_SRC) $(ECO5_DIR)/powerup

eco5-powerup-faults: $(ECO5_SRC)/applied
	for fault in $(ECO5_POWERUP_FAULTS); do \
	  rm -rf $(ECO5_DIR)/faults/$$fault && mkdir -p $(ECO5_DIR)/faults/$$fault/$(ECO5_SRC) && \
	  cp -r $(ECO5_SRC)/rtl $(ECO5_DIR)/faults/$$fault/$(ECO5_SRC)/ && \
	  patch -p1 --batch -d $(ECO5_DIR)/faults/$$fault < tests/cases/$$fault.patch > /dev/null || exit 1; \
	  if tools/powerup.sh $(ECO5_DIR)/faults/$$fault/$(ECO5_SRC) $(ECO5_DIR)/faults/$$fault/powerup > /dev/null; then \
	    echo "FAIL the power-up bench passed on $$fault"; exit 1; \
	  fi; \
	  echo "$$fault: $$(grep -m1 '^FAIL seed' $(ECO5_DIR)/faults/$$fault/powerup/powerup.txt)"; \
	done

# GDS AND PICTURES
$(ECO5_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(ECO5_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO5_DIR)/gds/txgb.gds: $(ECO5_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO5_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(ECO5_DIR)/eco/txgb_eco.png: $(ECO5_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# The north half before and after: the spares taken for the core reset's tap, the synchronizer
# and the handshake's reset gate, and the rerouted nets.
$(ECO5_DIR)/eco/txgb_eco_area.png: scripts/eco_picture.py $(ECO4_DIR)/eco/txgb_eco.def $(ECO5_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --before $(ECO4_DIR)/eco/txgb_eco.def --after $(ECO5_DIR)/eco/txgb_eco.def \
	  --report $(ECO5_DIR)/eco/txgb_eco.rpt --window 50 32 160 82 \
	  --out $@ --pixels 1600

eco5: $(ECO5_DIR)/eco/txgb_eco.odb $(ECO5_DIR)/gds/txgb.gds $(ECO5_DIR)/eco/txgb_eco.png $(ECO5_DIR)/eco/txgb_eco_area.png

# CONES
# The ECO's netlist against the patched synthesis and against release 3.2's final netlist. The
# spare flops stand for the synchronizer's stages, the request's age and the cleared flag;
# release 3.2 holds the synchronizer's flops under their spare names too. Against the synthesis
# only lane 2's registers may differ, as in ECO 3. Against release 3.2 the ring's request, load
# and pending flag change, and so does the core's request for a copy; the configuration data
# may, since its load enable changes. The other spares drive nothing.
ECO5_AGE_RENAME := --rename 'spare_g09_dff_2=u_ring.cfg_req_recent' \
  --rename 'spare_g09_dff_1=u_ring.cfg_cleared'
ECO5_RENAMES := --rename 'spare_g14_dff_2=u_ring.u_core_reset_sync.stage_q[0]' \
  --rename 'spare_g14_dff_1=u_ring.u_core_reset_sync.stage_q[1]' $(ECO5_AGE_RENAME)

eco5-cones: $(ECO5_DIR)/eco/txgb_eco.v $(ECO5_DIR)/synth/txgb.v $(ECO4_DIR)/eco/txgb_eco.v
	python3 scripts/compare_cones.py --base $(ECO5_DIR)/eco/txgb_eco.v --patched $(ECO5_DIR)/synth/txgb.v \
	  --liberty $(ECO1_LIBERTY) $(ECO5_RENAMES) --ignore 'port scan_out*' --ignore 'spare_*' \
	  --expect 'u_lane2_out.lane_data*' \
	  --report $(ECO5_DIR)/cones/patched.txt > /dev/null || { tail -5 $(ECO5_DIR)/cones/patched.txt; exit 1; }
	python3 scripts/compare_cones.py --base $(ECO5_DIR)/eco/txgb_eco.v --patched $(ECO4_DIR)/eco/txgb_eco.v \
	  --liberty $(ECO1_LIBERTY) $(ECO5_AGE_RENAME) --ignore 'port scan_out*' --ignore 'spare_*' \
	  --ignore 'u_ring.cfg_req_recent*' --ignore 'u_ring.cfg_cleared*' --expect 'u_ring.cfg_loaded' --expect 'u_ring.cfg_req' \
	  --expect 'u_ring.cfg_pending' --expect 'u_link.cfg_need' --allow 'u_ring.cfg_data*' \
	  --report $(ECO5_DIR)/cones/released.txt > /dev/null || { tail -5 $(ECO5_DIR)/cones/released.txt; exit 1; }
	grep -h "^changed" $(ECO5_DIR)/cones/patched.txt $(ECO5_DIR)/cones/released.txt

# SIGN-OFF
# The command on the ECO's configuration, the project's own checks on the ECO's layout and
# patched sources with the four-state run of lane 2 gated, and equivalence with the patched
# RTL. The scan chains are release 3.1's, since the spare flops are not scan flops.
ECO5_REPORTS = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  REPORT_DIR=$(ECO5_DIR)/reports FINAL_NETLIST=$(ECO5_DIR)/eco/txgb_eco.v FINAL_DEF=$(ECO5_DIR)/eco/txgb_eco.def \
  FINAL_SPEF_SS=$(ECO5_DIR)/eco/txgb_eco_ss.spef FINAL_SPEF_FF=$(ECO5_DIR)/eco/txgb_eco_ff.spef \
  SCAN_CHAINS=$(ECO5_DIR)/eco/txgb_scan_chains.tsv SCAN_TEST_ENABLE=scan_en \
  SCAN_UNCHAINED='u_lane2_out.lane_data* u_ring.ack_sync_filled*' \
  SCAN_EXTRA=eco/txgb_sp_scan_check.sv MACRO_MODELS=$(ECO5_SRC)/rtl/models \
  XPROP_BENCH=$(ECO5_SRC)/tb/txgb_xprop_tb.sv XPROP_GATED=1

eco5-reports: eco5
	DESIGN=eco/txgb_eco5.json $(ECO5_REPORTS) reports

signoff-eco5: eco5
	status=0; \
	$(SIGNOFF) run signoff/txgb_eco5.toml || status=1; \
	$(MAKE) --no-print-directory eco5-own-checks || status=1; \
	exit $$status

eco5-own-checks: eco5
	status=0; \
	$(MAKE) --no-print-directory eco5-cones || status=1; \
	$(MAKE) --no-print-directory eco5-reports || status=1; \
	$(MAKE) --no-print-directory eco5-xprop-mutant || status=1; \
	$(MAKE) --no-print-directory eco5-powerup || status=1; \
	$(MAKE) --no-print-directory eco5-powerup-faults || status=1; \
	$(MAKE) --no-print-directory eco5-equiv || status=1; \
	exit $$status

# The ring's view of core_rst_n held high leaves the request and load without a power-up value,
# so it must fail the four-state reset check, as it fails the joint reset run of the bench.
ECO5_MUTANT_DIR := $(ECO5_DIR)/mutants/core_reset_unseen

eco5-xprop-mutant: $(ECO5_SRC)/applied
	rm -rf $(ECO5_MUTANT_DIR) && mkdir -p $(ECO5_MUTANT_DIR)/$(ECO5_SRC)/rtl
	cp $(ECO5_SRC)/rtl/txgb_ring.sv $(ECO5_MUTANT_DIR)/$(ECO5_SRC)/rtl/
	patch -p1 --batch -d $(ECO5_MUTANT_DIR) < tests/cases/eco5_core_reset_unseen.patch > /dev/null
	if DESIGN=eco/txgb_eco5.json $(ECO5_REPORTS) REPORT_DIR=$(ECO5_MUTANT_DIR)/reports \
	    XPROP_SUBSTITUTE=$(ECO5_SRC)/rtl/txgb_ring.sv=$(ECO5_MUTANT_DIR)/$(ECO5_SRC)/rtl/txgb_ring.sv \
	    check-xprop > $(ECO5_MUTANT_DIR)/xprop.log 2>&1; then \
	  echo "FAIL the four-state reset check passed on eco5_core_reset_unseen"; exit 1; \
	fi
	@echo "eco5_core_reset_unseen fails the four-state reset check:"; grep -m4 -i "fail\|unknown" $(ECO5_MUTANT_DIR)/reports/xprop.txt

# HAND-OFF VIEWS
# The released hand-off targets, pointed at the ECO's layout and folders.
ECO5_HANDOFF = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v \
  HANDOFF_DIR=$(ECO5_DIR)/handoff HANDOFF_LAYOUT_DIR=$(ECO5_DIR)/eco HANDOFF_GDS_SOURCE=$(ECO5_DIR)/gds/txgb.gds \
  MODEL_REPORT_DIR=$(ECO5_DIR)/reports

handoff-eco5: eco5
	$(ECO5_HANDOFF) handoff

check-model-eco5: handoff-eco5
	$(ECO5_HANDOFF) check-model

check-views-eco5: handoff-eco5
	$(ECO5_HANDOFF) check-views
