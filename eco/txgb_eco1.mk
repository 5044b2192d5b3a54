# ECO 1: CREDIT_ERRORS SATURATES
# The released sources stay as they are. The patches in eco/ apply to a copy in the ECO's build
# folder, which its synthesis, bench and sign-off read.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/txgb_eco1_design.patch $(wildcard eco/txgb_eco1_bench.patch)
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py))
ECO1_RTL := $(ECO1_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO1_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco1-src eco1-model eco1-function eco1-own-checks

eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/sources.sha256: $(ECO1_COPIED) $(ECO1_PATCHES) eco/txgb_eco1.mk FORCE
	$(call content_stamp,eco1 sources)

$(ECO1_SRC)/applied: $(ECO1_SRC)/sources.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $@
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	! find $(ECO1_SRC) -name '*.rej' | grep .
	touch $@

# MODEL AND FUNCTION
eco1-model: $(ECO1_SRC)/applied
	python3 $(ECO1_SRC)/model/check_model.py --cases tests/cases

eco1-function: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/txgb_eco1.toml --only $(FUNCTION_CHECKS) --out $(ECO1_DIR)/signoff/function

# GDS AND PICTURES
$(ECO1_DIR)/gds/txgb.sha256: scripts/merge_gds.py $(ECO1_DIR)/eco/txgb_eco.def FORCE
	$(call content_stamp,$(shell $(KLAYOUT_PYTHON) -c "import klayout.db; print(klayout.db.__version__)"))

$(ECO1_DIR)/gds/txgb.gds: $(ECO1_DIR)/gds/txgb.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO1_DIR)/eco/txgb_eco.def --top txgb --out $@ \
	  > $(@D)/merge.log 2>&1 || { tail -30 $(@D)/merge.log; exit 1; }
	tail -1 $(@D)/merge.log

$(ECO1_DIR)/eco/txgb_eco.png: $(ECO1_DIR)/eco/txgb_eco.def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -30 $(@D)/picture.log; exit 1; }
	test -s $@

# CONES
# The ECO's netlist against the patched synthesis, where nothing may differ, and
# against the released synthesis, where the count alone must.
ECO1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM

eco1-cones: $(ECO1_DIR)/eco/txgb_eco.v $(ECO1_DIR)/synth/txgb.v $(NETLIST)
	python3 scripts/compare_cones.py --base $(ECO1_DIR)/eco/txgb_eco.v --patched $(ECO1_DIR)/synth/txgb.v \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --report $(ECO1_DIR)/cones/patched.txt > /dev/null \
	  || { tail -5 $(ECO1_DIR)/cones/patched.txt; exit 1; }
	python3 scripts/compare_cones.py --base $(ECO1_DIR)/eco/txgb_eco.v --patched $(NETLIST) \
	  --liberty $(ECO1_LIBERTY) --ignore 'port scan_out*' --expect 'u_link.credit_errors*' \
	  --report $(ECO1_DIR)/cones/released.txt > /dev/null || { tail -5 $(ECO1_DIR)/cones/released.txt; exit 1; }
	grep -h "^changed" $(ECO1_DIR)/cones/patched.txt $(ECO1_DIR)/cones/released.txt

# THE ECO'S LAYOUT
eco1: $(ECO1_DIR)/eco/txgb_eco.odb $(ECO1_DIR)/gds/txgb.gds $(ECO1_DIR)/eco/txgb_eco.png $(ECO1_DIR)/eco/txgb_eco_area.png

# SIGN-OFF
# The cone comparison, the command on the ECO's configuration, the project's own
# checks on the ECO's layout and patched sources, and equivalence with both RTLs. The scan chains are the released ones, as the
# ECO adds no flop.
ECO1_REPORTS = $(MAKE) --no-print-directory REPORT_DIR=$(ECO1_DIR)/reports FINAL_NETLIST=$(ECO1_DIR)/eco/txgb_eco.v \
  FINAL_DEF=$(ECO1_DIR)/eco/txgb_eco.def FINAL_SPEF_SS=$(ECO1_DIR)/eco/txgb_eco_ss.spef \
  FINAL_SPEF_FF=$(ECO1_DIR)/eco/txgb_eco_ff.spef

signoff-eco1: eco1
	status=0; \
	$(SIGNOFF) run signoff/txgb_eco1.toml || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

eco1-own-checks: eco1
	status=0; \
	$(MAKE) --no-print-directory eco1-cones || status=1; \
	DESIGN=eco/txgb_eco1.json $(ECO1_REPORTS) reports || status=1; \
	$(MAKE) --no-print-directory eco1-equiv || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The released hand-off targets, pointed at the ECO's layout and folders.
ECO1_HANDOFF = $(MAKE) --no-print-directory HANDOFF_DIR=$(ECO1_DIR)/handoff HANDOFF_LAYOUT_DIR=$(ECO1_DIR)/eco \
  HANDOFF_GDS_SOURCE=$(ECO1_DIR)/gds/txgb.gds MODEL_REPORT_DIR=$(ECO1_DIR)/reports

handoff-eco1: eco1
	$(ECO1_HANDOFF) handoff

check-model-eco1: handoff-eco1
	$(ECO1_HANDOFF) check-model

# The ECO's area before and after: new and rewired cells in red, the rerouted nets by layer.
$(ECO1_DIR)/eco/txgb_eco_area.png: scripts/eco_picture.py $(BUILD)/eco/txgb_eco.def $(ECO1_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/eco_picture.py --before $(BUILD)/eco/txgb_eco.def --after $(ECO1_DIR)/eco/txgb_eco.def \
	  --report $(ECO1_DIR)/eco/txgb_eco.rpt --window 132 58 160 68 \
	  --cells 'u_ingress.credit_error$$_DFF_P_' 'u_link.credit_errors[15]$$_DFFE_PP_' --out $@ --pixels 1600
