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

# SPARE-CELL STAGE, RELEASE 1.3
# Reads release 1.2's routed database and writes the base beside it.
SPARES_LAYOUT := $(SPARES_DIR)/eco
SPARES_RESULTS := $(addprefix $(SPARES_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef)

$(SPARES_LAYOUT)/txgb_eco.sha256: $(FLOW_INPUTS) eco/txgb_spares.tcl eco/txgb_eco_lib.tcl $(LAYOUT_HOOK_FILES) $(ECO1_DIR)/eco/txgb_eco.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(SPARES_RESULTS) &: $(SPARES_LAYOUT)/txgb_eco.sha256
	STAGE_START=$(ECO1_DIR) STAGE_OUT=$(SPARES_LAYOUT) $(call layout_step,eco/txgb_spares.tcl,$(SPARES_LAYOUT)/eco.log)
	grep -E "^(group|coverage|spare_cells|rerouted|antenna|router_violations|runtime)" $(SPARES_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The base against release 1.2's RTL: the spare cells drive nothing.
SPARES_EQ_DIR := $(SPARES_DIR)/eqcheck

.PHONY: spares-equiv

spares-equiv: $(SPARES_EQ_DIR)/patched.pass

$(SPARES_EQ_DIR)/patched.pass: $(SPARES_DIR)/eco/txgb_eco.v $(ECO1_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(SPARES_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out EQ_WORK=$(SPARES_EQ_DIR)/patched \
	  EQ_STAGES=$(ECO1_SYNTH_DIR)/stages tools/equiv.sh $(ECO1_RTL)
	touch $@

# ECO 2 TOOL STEPS, RELEASE 1.4
# Synthesis of the sources with both patches, for the cone comparison and the proof, and the
# metal-only stage on the spare-cell base.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth

$(ECO2_RTL): $(ECO2_SRC)/applied ;

$(ECO2_SYNTH_DIR)/txgb.sha256: $(ECO2_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 2 synthesis inputs changed"; fi

$(ECO2_SYNTH_DIR)/txgb.v: $(ECO2_SYNTH_DIR)/txgb.sha256
	find $(ECO2_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(ECO2_SYNTH_DIR) $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/txgb.log 2>&1 \
	  || { tail -30 $(ECO2_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(ECO2_SYNTH_DIR)/txgb.log
	cat $(ECO2_SYNTH_DIR)/txgb_summary.txt

ECO2_LAYOUT := $(ECO2_DIR)/eco
ECO2_RESULTS := $(addprefix $(ECO2_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef)

$(ECO2_LAYOUT)/txgb_eco.sha256: $(FLOW_INPUTS) eco/txgb_eco2.tcl eco/txgb_eco_lib.tcl $(LAYOUT_HOOK_FILES) $(SPARES_DIR)/eco/txgb_eco.odb FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(ECO2_RESULTS) &: $(ECO2_LAYOUT)/txgb_eco.sha256
	STAGE_START=$(SPARES_DIR) STAGE_OUT=$(ECO2_LAYOUT) $(call layout_step,eco/txgb_eco2.tcl,$(ECO2_LAYOUT)/eco.log)
	grep -E "^(found|used|window|layers|rerouted|antenna|router_violations|runtime)" $(ECO2_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The ECO's netlist must be proved equal to the RTL with both patches. Against release 1.2's RTL
# the proof must fail, and only on status_open and on ring_out, where a capture shows the snapshot
# whose timing status_open sets.
ECO2_EQ_DIR := $(ECO2_DIR)/eqcheck
ECO2_EQ = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
  EQ_NETLIST=$(ECO2_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out

.PHONY: eco2-equiv

eco2-equiv: $(ECO2_EQ_DIR)/patched.pass $(ECO2_EQ_DIR)/released.txt

$(ECO2_EQ_DIR)/patched.pass: $(ECO2_DIR)/eco/txgb_eco.v $(ECO2_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	$(ECO2_EQ) EQ_WORK=$(ECO2_EQ_DIR)/patched EQ_STAGES=$(ECO2_SYNTH_DIR)/stages tools/equiv.sh $(ECO2_RTL)
	touch $@

$(ECO2_EQ_DIR)/released.txt: $(ECO2_DIR)/eco/txgb_eco.v $(ECO1_SYNTH_DIR)/txgb.v tools/equiv.sh tools/equiv_differs.py
	rm -f $@
	$(ECO2_EQ) EQ_WORK=$(ECO2_EQ_DIR)/released EQ_STAGES=$(ECO1_SYNTH_DIR)/stages tools/equiv.sh $(ECO1_RTL) || true
	python3 tools/equiv_differs.py $(ECO2_EQ_DIR)/released/report.json $(ECO2_EQ_DIR)/released/inputs/ref.v \
	  'u_link.status_open,ring_out' $@.new
	mv $@.new $@

# RELEASE 2.0 TOOL STEPS
# The compact level's placed netlist against the RTL with both patches, as for release 1.1's
# placed netlist. Its spare cells drive nothing.
COMPACT_EQ_DIR := $(COMPACT_DIR)/eqcheck

.PHONY: compact-equiv

compact-equiv: $(COMPACT_EQ_DIR)/placed.pass

$(COMPACT_EQ_DIR)/placed.pass: $(COMPACT_DIR)/place/txgb_placed.v $(ECO2_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(COMPACT_DIR)/place/txgb_placed.v EQ_REMOVE=scan_out EQ_WORK=$(COMPACT_EQ_DIR)/placed \
	  EQ_STAGES=$(ECO2_SYNTH_DIR)/stages tools/equiv.sh $(ECO2_RTL)
	touch $@

# RELEASE 2.1 TOOL STEPS
# Synthesis of the gated sources with the released script, and equivalence of the level's
# placed netlist with them. Its spare cells drive nothing.
$(LP_SYNTH_DIR)/txgb.sha256: $(LP_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 2.1 synthesis inputs changed"; fi

$(LP_SYNTH_DIR)/txgb.v: $(LP_SYNTH_DIR)/txgb.sha256
	find $(LP_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(LP_SYNTH_DIR) $(LP_RTL) > $(LP_SYNTH_DIR)/txgb.log 2>&1 \
	  || { tail -30 $(LP_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(LP_SYNTH_DIR)/txgb.log
	cat $(LP_SYNTH_DIR)/txgb_summary.txt

LP_EQ_DIR := $(LP_DIR)/eqcheck

.PHONY: lp-equiv

lp-equiv: $(LP_EQ_DIR)/placed.pass

$(LP_EQ_DIR)/placed.pass: $(LP_DIR)/place/txgb_placed.v $(LP_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(LP_DIR)/place/txgb_placed.v EQ_REMOVE=scan_out EQ_WORK=$(LP_EQ_DIR)/placed \
	  EQ_STAGES=$(LP_SYNTH_DIR)/stages tools/equiv.sh $(LP_RTL)
	touch $@

# RELEASE 3.0 TOOL STEPS
# Synthesis of the single-port sources with the released script and the SRAM's views, and
# equivalence of the level's placed netlist with them.
SP_SYNTH_MACROS := fakeram7_128x64 fakeregfile_64x64

$(SP_SYNTH_DIR)/txgb.sha256: $(SP_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; echo "$(SP_SYNTH_MACROS)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release 3.0 synthesis inputs changed"; fi

$(SP_SYNTH_DIR)/txgb.v: $(SP_SYNTH_DIR)/txgb.sha256
	find $(SP_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SP_SYNTH_MACROS)" $(GATESYN) tools/synth.tcl $(SP_SYNTH_DIR) $(SP_RTL) \
	  > $(SP_SYNTH_DIR)/txgb.log 2>&1 || { tail -30 $(SP_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(SP_SYNTH_DIR)/txgb.log
	cat $(SP_SYNTH_DIR)/txgb_summary.txt

SP_EQ_DIR := $(SP_DIR)/eqcheck

.PHONY: sp-equiv

sp-equiv: $(SP_EQ_DIR)/placed.pass

$(SP_EQ_DIR)/placed.pass: $(SP_DIR)/place/txgb_placed.v $(SP_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(SP_DIR)/place/txgb_placed.v EQ_REMOVE=scan_out EQ_WORK=$(SP_EQ_DIR)/placed \
	  EQ_STAGES=$(SP_SYNTH_DIR)/stages tools/equiv.sh $(SP_RTL)
	touch $@

# ECO 3 TOOL STEPS
# Synthesis of the sources with release 3.0's patches and ECO 3's, for the proof, and the
# base-layer stage on release 3.0's routed database.
ECO3_SYNTH_DIR := $(ECO3_DIR)/synth

$(ECO3_SYNTH_DIR)/txgb.sha256: $(ECO3_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; echo "$(SP_SYNTH_MACROS)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 3 synthesis inputs changed"; fi

$(ECO3_SYNTH_DIR)/txgb.v: $(ECO3_SYNTH_DIR)/txgb.sha256
	find $(ECO3_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SP_SYNTH_MACROS)" $(GATESYN) tools/synth.tcl $(ECO3_SYNTH_DIR) $(ECO3_RTL) \
	  > $(ECO3_SYNTH_DIR)/txgb.log 2>&1 || { tail -30 $(ECO3_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(ECO3_SYNTH_DIR)/txgb.log
	cat $(ECO3_SYNTH_DIR)/txgb_summary.txt

ECO3_LAYOUT := $(ECO3_DIR)/eco
ECO3_RESULTS := $(addprefix $(ECO3_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef \
  txgb_scan_chains.tsv)
$(ECO3_RESULTS): LEVEL = txgb_sp
$(ECO3_RESULTS): NETLIST = $(SP_SYNTH_DIR)/txgb.v

# The stage reads release 3.0's level settings and netlist, whatever the calling make gives.
ECO3_FLOW_INPUTS := flow/setup.tcl flow/levels/txgb_sp.tcl $(sort $(wildcard flow/lib/*.tcl)) \
  $(sort $(wildcard constraints/*.sdc)) tools/layout.mk $(LAYOUT_HOOK_FILES) $(SP_SYNTH_DIR)/txgb.v

$(ECO3_LAYOUT)/txgb_eco.sha256: $(ECO3_FLOW_INPUTS) eco/txgb_eco3.tcl eco/txgb_eco_lib.tcl \
    $(SP_DIR)/eco/txgb_eco.odb $(SP_DIR)/place/txgb_scan_chains.tsv FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(ECO3_RESULTS) &: $(ECO3_LAYOUT)/txgb_eco.sha256
	STAGE_START=$(SP_DIR) STAGE_OUT=$(ECO3_LAYOUT) $(call layout_step,eco/txgb_eco3.tcl,$(ECO3_LAYOUT)/eco.log)
	grep -E "^(lane_registers|lane_reset|ring_ack|changed_nets|round|cells_|scan_chain|rerouted|antenna|router_violations|runtime)" \
	  $(ECO3_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The ECO's netlist must be proved equal to the RTL with ECO 3's patch. A proof against release
# 3.0's RTL differs in every point that the configuration copy reaches, so the cone comparison
# (eco3-cones) bounds the change instead.
ECO3_EQ_DIR := $(ECO3_DIR)/eqcheck

.PHONY: eco3-equiv

eco3-equiv: $(ECO3_EQ_DIR)/patched.pass

$(ECO3_EQ_DIR)/patched.pass: $(ECO3_DIR)/eco/txgb_eco.v $(ECO3_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(ECO3_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out EQ_WORK=$(ECO3_EQ_DIR)/patched \
	  EQ_STAGES=$(ECO3_SYNTH_DIR)/stages tools/equiv.sh $(ECO3_RTL)
	touch $@

# ECO 4 TOOL STEPS
# Synthesis of the sources with release 3.1's patches and ECO 4's, for the cones and the proof,
# and the base-layer stage on release 3.1's routed database.
ECO4_SYNTH_DIR := $(ECO4_DIR)/synth

$(ECO4_SYNTH_DIR)/txgb.sha256: $(ECO4_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; echo "$(SP_SYNTH_MACROS)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 4 synthesis inputs changed"; fi

$(ECO4_SYNTH_DIR)/txgb.v: $(ECO4_SYNTH_DIR)/txgb.sha256
	find $(ECO4_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SP_SYNTH_MACROS)" $(GATESYN) tools/synth.tcl $(ECO4_SYNTH_DIR) $(ECO4_RTL) \
	  > $(ECO4_SYNTH_DIR)/txgb.log 2>&1 || { tail -30 $(ECO4_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(ECO4_SYNTH_DIR)/txgb.log
	cat $(ECO4_SYNTH_DIR)/txgb_summary.txt

ECO4_LAYOUT := $(ECO4_DIR)/eco
ECO4_RESULTS := $(addprefix $(ECO4_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef \
  txgb_scan_chains.tsv)
$(ECO4_RESULTS): LEVEL = txgb_sp
$(ECO4_RESULTS): NETLIST = $(SP_SYNTH_DIR)/txgb.v

$(ECO4_LAYOUT)/txgb_eco.sha256: $(ECO3_FLOW_INPUTS) eco/txgb_eco4.tcl eco/txgb_eco_lib.tcl \
    $(ECO3_DIR)/eco/txgb_eco.odb $(ECO3_DIR)/eco/txgb_scan_chains.tsv FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(ECO4_RESULTS) &: $(ECO4_LAYOUT)/txgb_eco.sha256
	STAGE_START=$(ECO3_DIR) STAGE_OUT=$(ECO4_LAYOUT) $(call layout_step,eco/txgb_eco4.tcl,$(ECO4_LAYOUT)/eco.log)
	grep -E "^(ring|placed|changed_nets|window|held_nets|cells_|rerouted|router_violations|runtime)" \
	  $(ECO4_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The ECO's netlist must be proved equal to the RTL with ECO 4's patch.
ECO4_EQ_DIR := $(ECO4_DIR)/eqcheck

.PHONY: eco4-equiv

eco4-equiv: $(ECO4_EQ_DIR)/patched.pass

$(ECO4_EQ_DIR)/patched.pass: $(ECO4_DIR)/eco/txgb_eco.v $(ECO4_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(ECO4_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out EQ_WORK=$(ECO4_EQ_DIR)/patched \
	  EQ_STAGES=$(ECO4_SYNTH_DIR)/stages tools/equiv.sh $(ECO4_RTL)
	touch $@

# ECO 5 TOOL STEPS
# Synthesis of the sources with release 3.2's patches and ECO 5's, for the cones and the proof,
# and the base-layer stage on release 3.2's routed database.
ECO5_SYNTH_DIR := $(ECO5_DIR)/synth

$(ECO5_SYNTH_DIR)/txgb.sha256: $(ECO5_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; echo "$(SP_SYNTH_MACROS)" | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO 5 synthesis inputs changed"; fi

$(ECO5_SYNTH_DIR)/txgb.v: $(ECO5_SYNTH_DIR)/txgb.sha256
	find $(ECO5_SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SP_SYNTH_MACROS)" $(GATESYN) tools/synth.tcl $(ECO5_SYNTH_DIR) $(ECO5_RTL) \
	  > $(ECO5_SYNTH_DIR)/txgb.log 2>&1 || { tail -30 $(ECO5_SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(ECO5_SYNTH_DIR)/txgb.log
	cat $(ECO5_SYNTH_DIR)/txgb_summary.txt

ECO5_LAYOUT := $(ECO5_DIR)/eco
ECO5_RESULTS := $(addprefix $(ECO5_LAYOUT)/,txgb_eco.odb txgb_eco.def txgb_eco.v txgb_eco_ss.spef txgb_eco_ff.spef txgb_eco_tt.spef \
  txgb_scan_chains.tsv)
$(ECO5_RESULTS): LEVEL = txgb_sp
$(ECO5_RESULTS): NETLIST = $(SP_SYNTH_DIR)/txgb.v

$(ECO5_LAYOUT)/txgb_eco.sha256: $(ECO3_FLOW_INPUTS) eco/txgb_eco5.tcl eco/txgb_eco_lib.tcl \
    $(ECO4_DIR)/eco/txgb_eco.odb $(ECO4_DIR)/eco/txgb_scan_chains.tsv FORCE
	$(call content_stamp,$(LAYOUT_VERSION))

$(ECO5_RESULTS) &: $(ECO5_LAYOUT)/txgb_eco.sha256
	STAGE_START=$(ECO4_DIR) STAGE_OUT=$(ECO5_LAYOUT) $(call layout_step,eco/txgb_eco5.tcl,$(ECO5_LAYOUT)/eco.log)
	grep -E "^(ring|request_age|placed|changed_nets|window|held_nets|cells_|rerouted|router_violations|runtime)" \
	  $(ECO5_LAYOUT)/txgb_eco.rpt | cut -c1-200

# EQUIVALENCE
# The ECO's netlist must be proved equal to the RTL with ECO 5's patch.
ECO5_EQ_DIR := $(ECO5_DIR)/eqcheck

.PHONY: eco5-equiv

eco5-equiv: $(ECO5_EQ_DIR)/patched.pass

$(ECO5_EQ_DIR)/patched.pass: $(ECO5_DIR)/eco/txgb_eco.v $(ECO5_SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_NETLIST=$(ECO5_DIR)/eco/txgb_eco.v EQ_REMOVE=scan_out EQ_WORK=$(ECO5_EQ_DIR)/patched \
	  EQ_STAGES=$(ECO5_SYNTH_DIR)/stages tools/equiv.sh $(ECO5_RTL)
	touch $@
