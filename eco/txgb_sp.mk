# RELEASE 3.0, TXGB_SP: SINGLE-PORT SRAM BANKS
# Release 2.1's sources with one more design patch for the banks, applied to a copy in the
# level's build folder. The level is laid out afresh in that folder with its own settings and
# synthesis.
SP_DIR := $(BUILD)/sp
SP_SRC := $(SP_DIR)/src
SP_PATCHES := $(LP_PATCHES) eco/txgb_sp_design.patch
SP_RTL := $(SP_SRC)/rtl/txgb_pkg.sv $(addprefix $(SP_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SP_SYNTH_DIR := $(SP_DIR)/synth
SP_MAKE = $(MAKE) --no-print-directory BUILD=$(SP_DIR) LEVEL=txgb_sp NETLIST=$(SP_SYNTH_DIR)/txgb.v

.PHONY: sp-src sp-function sp-bank sp-gating sp-place sp-check sp-early sp sp-reports signoff-sp sp-own-checks \
  handoff-sp check-model-sp check-views-sp sp-top-trial sp-pictures sp-mutants sp-scan-ce sp-causes sp-macro-hold sp-stopped-power

sp-src: $(SP_SRC)/applied

$(SP_SRC)/sources.sha256: $(ECO1_COPIED) $(SP_PATCHES) eco/txgb_sp.mk FORCE
	$(call content_stamp,sp sources)

$(SP_SRC)/applied: $(SP_SRC)/sources.sha256
	rm -rf $(SP_SRC)/rtl $(SP_SRC)/tb $(SP_SRC)/model $@
	mkdir -p $(SP_SRC)
	cp -r rtl tb model $(SP_SRC)/
	for patch in $(SP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(SP_SRC) < $$patch || exit 1; \
	done
	! find $(SP_SRC) -name '*.rej' | grep .
	touch $@

$(SP_RTL): $(SP_SRC)/applied ;

# FUNCTION
# Sign-off's bench is release 1.4's, unchanged, so the banks must leave every run as it was.
sp-function: $(SP_SRC)/applied
	$(SIGNOFF) run signoff/txgb_sp.toml --only $(FUNCTION_CHECKS) --out $(SP_DIR)/signoff/function

# BANK BENCH
# Beside every run of the locked bench, and in a run of its own that resets the core while a
# write is held: one access a bank a cycle, a held write written in the next cycle, and every
# entry read back once, in order.
sp-bank: $(SP_SRC)/applied
	tools/bank.sh $(SP_SRC) $(SP_DIR)/bank

# GATING BENCH
# Release 2.1's gating bench, with the banks' single clock pin and the holding registers' gates.
sp-gating: $(SP_SRC)/applied
	tools/gating.sh $(SP_SRC) $(SP_DIR)/gating 3.0

# LAYOUT
sp-place: $(SP_SYNTH_DIR)/txgb.v
	$(SP_MAKE) place

sp-check: sp-place
	$(SP_MAKE) check

sp-early: sp-place
	$(SIGNOFF) run signoff/txgb_sp.toml --early $(SP_DIR)/place/txgb_placed.def --out $(SP_DIR)/signoff/early

sp: $(SP_SYNTH_DIR)/txgb.v
	$(SP_MAKE) place check final gds

# SIGN-OFF
sp-reports: sp
	DESIGN=eco/txgb_sp.json $(SP_MAKE) SCAN_TEST_ENABLE=scan_en SCAN_EXTRA=eco/txgb_sp_scan_check.sv \
	  MACRO_MODELS=$(SP_SRC)/rtl/models reports

signoff-sp: sp
	status=0; \
	$(SIGNOFF) run signoff/txgb_sp.toml || status=1; \
	$(MAKE) --no-print-directory sp-own-checks || status=1; \
	exit $$status

sp-own-checks: sp
	status=0; \
	$(MAKE) --no-print-directory sp-bank || status=1; \
	$(MAKE) --no-print-directory sp-gating || status=1; \
	$(MAKE) --no-print-directory sp-mutants || status=1; \
	$(MAKE) --no-print-directory sp-scan-ce || status=1; \
	$(MAKE) --no-print-directory sp-reports || status=1; \
	$(MAKE) --no-print-directory sp-stopped-power || status=1; \
	$(MAKE) --no-print-directory sp-causes || status=1; \
	$(MAKE) --no-print-directory sp-macro-hold || status=1; \
	exit $$status

# HAND-OFF VIEWS
handoff-sp: sp
	$(SP_MAKE) handoff

check-model-sp: handoff-sp
	$(SP_MAKE) check-model

check-views-sp: handoff-sp
	$(SP_MAKE) check-views

# TRIAL TOP
# Two copies of release 3.0 at the router top, from its own views, in the level's folder.
sp-top-trial: handoff-sp
	$(SP_MAKE) top-trial

# PICTURES
# The congestion map of the first global route, and the clock gates over the floorplan.
$(SP_DIR)/eco/txgb_gates.png: scripts/gate_picture.py scripts/floorplan_picture.py $(SP_DIR)/eco/txgb_eco.def
	$(KLAYOUT_PYTHON) scripts/gate_picture.py $(SP_DIR)/eco/txgb_eco.def --out $@

sp-pictures: sp $(SP_DIR)/eco/txgb_gates.png
	$(SP_MAKE) congestion-picture

# HAND MUTANTS
# Each hand mutant of the banks' arbitration, applied to a copy of release 3.0's sources, must
# fail the bank bench; the scan term's mutant must fail the scan check of the final netlist.
SP_MUTANTS := sp_write_priority sp_drain_late sp_hold_no_reset sp_halves_mapping sp_hold_load_in_reset

sp-mutants: $(SP_SRC)/applied
	for mutant in $(SP_MUTANTS); do \
	  rm -rf $(SP_DIR)/mutants/$$mutant && mkdir -p $(SP_DIR)/mutants/$$mutant && \
	  cp -r $(SP_SRC)/rtl $(SP_SRC)/tb $(SP_DIR)/mutants/$$mutant/ && \
	  patch -p1 --batch -d $(SP_DIR)/mutants/$$mutant < tests/cases/$$mutant.patch > /dev/null || exit 1; \
	  if tools/bank.sh $(SP_DIR)/mutants/$$mutant $(SP_DIR)/mutants/$$mutant/bank > /dev/null; then \
	    echo "FAIL bank bench passed on $$mutant"; exit 1; \
	  fi; \
	  echo "$$mutant: $$(grep -c '^FAIL ' $(SP_DIR)/mutants/$$mutant/bank/bank.txt) failing lines, first: $$(grep -m1 '^FAIL ' $(SP_DIR)/mutants/$$mutant/bank/bank.txt)"; \
	done

# The scan bench on the RTL with the chip-enable check bound passes on release 3.0's sources and
# fails on the mutant that drops scan_en from the chip enable.
sp-scan-ce: $(SP_SRC)/applied
	tools/scan_ce.sh $(SP_SRC) $(SP_DIR)/scan_ce/release30
	rm -rf $(SP_DIR)/mutants/sp_scan_ce && mkdir -p $(SP_DIR)/mutants/sp_scan_ce
	cp -r $(SP_SRC)/rtl $(SP_SRC)/tb $(SP_DIR)/mutants/sp_scan_ce/
	patch -p1 --batch -d $(SP_DIR)/mutants/sp_scan_ce < tests/cases/sp_scan_ce.patch > /dev/null
	! tools/scan_ce.sh $(SP_DIR)/mutants/sp_scan_ce $(SP_DIR)/scan_ce/sp_scan_ce

# WIRE AND HOLD CELLS BY CAUSE
# Routed wire by kind of net and hold cells by what they feed, for the final layouts of
# releases 2.1 and 3.0.
sp-causes: lp sp
	mkdir -p $(SP_DIR)/causes
	python3 scripts/wire_causes.py $(LP_DIR)/eco/txgb_eco.def $(SP_DIR)/causes/release21.txt
	python3 scripts/wire_causes.py $(SP_DIR)/eco/txgb_eco.def $(SP_DIR)/causes/release30.txt

# HOLD AT THE MACRO INPUTS
# The hold budget at FF of every write data pin of the banks and the FIFOs, term by term, and
# the hold cells by the endpoints that they reach, for the final layouts of releases 2.1 and
# 3.0 and for their tree stages on the placement estimate, where most hold cells are added.
SP_HOLD_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_CORNER=FF timeout $(STA_SECONDS) $(OPENROAD) -no_splash -exit scripts/macro_hold.tcl

sp-macro-hold: lp sp
	mkdir -p $(SP_DIR)/macro_hold
	CHECK_DEF=$(LP_DIR)/eco/txgb_eco.def CHECK_SPEF=$(LP_DIR)/eco/txgb_eco_ff.spef \
	  CHECK_REPORT=$(SP_DIR)/macro_hold/release21_final.txt $(SP_HOLD_RUN) > $(SP_DIR)/macro_hold/release21_final.log 2>&1
	CHECK_DEF=$(SP_DIR)/eco/txgb_eco.def CHECK_SPEF=$(SP_DIR)/eco/txgb_eco_ff.spef \
	  CHECK_REPORT=$(SP_DIR)/macro_hold/release30_final.txt $(SP_HOLD_RUN) > $(SP_DIR)/macro_hold/release30_final.log 2>&1
	CHECK_DEF=$(LP_DIR)/cts/txgb_cts.def CHECK_SPEF=placement \
	  CHECK_REPORT=$(SP_DIR)/macro_hold/release21_tree.txt $(SP_HOLD_RUN) > $(SP_DIR)/macro_hold/release21_tree.log 2>&1
	CHECK_DEF=$(SP_DIR)/cts/txgb_cts.def CHECK_SPEF=placement \
	  CHECK_REPORT=$(SP_DIR)/macro_hold/release30_tree.txt $(SP_HOLD_RUN) > $(SP_DIR)/macro_hold/release30_tree.log 2>&1
	grep -h -E "^(Hold|fake)|after the launch clock|needed after|given without|hold cell count|^  slack" \
	  $(SP_DIR)/macro_hold/release21_final.txt $(SP_DIR)/macro_hold/release30_final.txt

# STOPPED-LINK POWER
# The project's own power run of the final netlists of releases 2.1 and 3.0 with the link
# stopped and every clock running, which sign-off's workload does not cover.
sp-stopped-power: lp sp
	tools/stopped_power.sh $(LP_DIR)/eco/txgb_eco.v $(LP_DIR)/eco/txgb_eco_tt.spef $(SP_DIR)/stopped/release21
	STOPPED_MACRO_MODELS=$(SP_SRC)/rtl/models \
	  tools/stopped_power.sh $(SP_DIR)/eco/txgb_eco.v $(SP_DIR)/eco/txgb_eco_tt.spef $(SP_DIR)/stopped/release30
	grep -h "^power_mw" $(SP_DIR)/stopped/release21/stopped_power.txt $(SP_DIR)/stopped/release30/stopped_power.txt
