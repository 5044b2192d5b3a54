# ECO 1 TOOL STEPS
# Synthesis of the patched sources with the released script, the ECO stage on the released
# routed database, and equivalence of the ECO's netlist with both RTLs.
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth

$(ECO1_RTL): $(ECO1_SRC)/applied ;

$(ECO1_SYNTH_DIR)/txgb.sha256: $(ECO1_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 1 synthesis inputs changed"; fi

$(ECO1_SYNTH_DIR)/txgb.v: $(ECO1_SYNTH_DIR)/txgb.sha256
	find $(ECO1_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(ECO1_SYNTH_DIR) $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/txgb.log 2>&1 \
	  || { tail -30 $(ECO1_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(ECO1_SYNTH_DIR)/txgb.log
	cat $(ECO1_SYNTH_DIR)/txgb_summary.txt

# ECO STAGE
# Reads the released routed database and writes the ECO's beside it; the released stages are
# never rerun from here.
ECO1_LAYOUT := $(ECO1_DIR)/eco
ECO1_RESULTS := $(addprefix $(ECO1_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef)

$(ECO1_LAYOUT)/txgb_eco.sha256: $(FLOW_INPUTS) eco/txgb_eco1.tcl $(BUILD)/eco/txgb_eco.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(ECO1_RESULTS) &: $(ECO1_LAYOUT)/txgb_eco.sha256
	ECO1_DIR=$(ECO1_LAYOUT) $(call layout_step,eco/txgb_eco1.tcl,$(ECO1_LAYOUT)/eco.log)
	grep -E "^(placed|removed|rerouted|antenna|router_violations|runtime)" $(ECO1_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The ECO's netlist must be proved equal to the patched RTL. Against the released RTL the proof
# must fail, and only on the bits of credit_errors.
ECO1_EQ_DIR := $(ECO1_DIR)/eqcheck
ECO1_EQ = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
  EQ_NETLIST=$(ECO1_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out

.PHONY: eco1-equiv

eco1-equiv: $(ECO1_EQ_DIR)/patched.pass $(ECO1_EQ_DIR)/released.txt

$(ECO1_EQ_DIR)/patched.pass: $(ECO1_DIR)/eco/txgb_eco.v $(ECO1_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	$(ECO1_EQ) EQ_WORK=$(ECO1_EQ_DIR)/patched EQ_STAGES=$(ECO1_SYNTH_DIR)/stages tools/equiv.sh $(ECO1_RTL)
	touch $@

$(ECO1_EQ_DIR)/released.txt: $(ECO1_DIR)/eco/txgb_eco.v $(SYNTH_DIR)/txgb.v tools/equiv.sh tools/equiv_differs.py
	rm -f $@
	$(ECO1_EQ) EQ_WORK=$(ECO1_EQ_DIR)/released EQ_STAGES=$(SYNTH_DIR)/stages tools/equiv.sh $(TXGB_RTL) || true
	python3 tools/equiv_differs.py $(ECO1_EQ_DIR)/released/report.json $(ECO1_EQ_DIR)/released/inputs/ref.v \
	  'u_link.credit_errors' $@.new
	mv $@.new $@
