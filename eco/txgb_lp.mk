# RELEASE 2.1, TXGB_LP: CLOCK GATES ON RELEASE 2.0'S OUTLINE
# Release 2.0's sources with one more design patch for the gates, applied to a copy in the
# level's build folder. The level is laid out afresh in that folder with its own settings and
# synthesis, so the stamps and databases of the other levels stay apart.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(ECO2_PATCHES) eco/txgb_lp_design.patch
LP_RTL := $(LP_SRC)/rtl/txgb_pkg.sv $(addprefix $(LP_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_DIR) LEVEL=txgb_lp NETLIST=$(LP_SYNTH_DIR)/txgb.v

.PHONY: lp-src lp-function lp-gating lp-gating-before lp-place lp-check lp-early lp lp-reports signoff-lp lp-own-checks \
  handoff-lp check-model-lp lp-top-trial lp-pictures

lp-src: $(LP_SRC)/applied

$(LP_SRC)/sources.sha256: $(ECO1_COPIED) $(LP_PATCHES) eco/txgb_lp.mk FORCE
	$(call content_stamp,lp sources)

$(LP_SRC)/applied: $(LP_SRC)/sources.sha256
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $@
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(LP_SRC) < $$patch || exit 1; \
	done
	! find $(LP_SRC) -name '*.rej' | grep .
	touch $@

$(LP_RTL): $(LP_SRC)/applied ;

# FUNCTION
# Sign-off's bench is release 1.4's, unchanged, so the gates must leave every run as it was.
lp-function: $(LP_SRC)/applied
	$(SIGNOFF) run signoff/txgb_lp.toml --only $(FUNCTION_CHECKS) --out $(LP_DIR)/signoff/function

# GATING BENCH
# At every gated clock pin, every access gets its edge and no other edge arrives. The bench
# must fail on release 2.0's sources, which have no gates, and pass on release 2.1's.
lp-gating: $(LP_SRC)/applied
	tools/gating.sh $(LP_SRC) $(LP_DIR)/gating 2.1

lp-gating-before: $(ECO2_SRC)/applied
	! tools/gating.sh $(ECO2_SRC) $(LP_DIR)/gating_before 2.0 > $(LP_DIR)/gating_before.log 2>&1
	grep -c "^FAIL" $(LP_DIR)/gating_before/gating.txt

# LAYOUT
lp-place: $(LP_SYNTH_DIR)/txgb.v
	$(LP_MAKE) place

lp-check: lp-place
	$(LP_MAKE) check

lp-early: lp-place
	$(SIGNOFF) run signoff/txgb_lp.toml --early $(LP_DIR)/place/txgb_placed.def --out $(LP_DIR)/signoff/early

lp: $(LP_SYNTH_DIR)/txgb.v
	$(LP_MAKE) place check final gds

# SIGN-OFF
lp-reports: lp
	DESIGN=eco/txgb_lp.json $(LP_MAKE) SCAN_TEST_ENABLE=scan_en reports

signoff-lp: lp
	status=0; \
	$(SIGNOFF) run signoff/txgb_lp.toml || status=1; \
	$(MAKE) --no-print-directory lp-own-checks || status=1; \
	exit $$status

lp-own-checks: lp
	status=0; \
	$(MAKE) --no-print-directory lp-gating || status=1; \
	$(MAKE) --no-print-directory lp-gating-mutants || status=1; \
	$(MAKE) --no-print-directory lp-reports || status=1; \
	$(MAKE) --no-print-directory lp-stopped-power || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	exit $$status

# HAND-OFF VIEWS
handoff-lp: lp
	$(LP_MAKE) handoff

check-model-lp: handoff-lp
	$(LP_MAKE) check-model

# TRIAL TOP
# Two copies of release 2.1 at the router top, from its own views, in the level's folder.
lp-top-trial: handoff-lp
	$(LP_MAKE) top-trial

# PICTURES
lp-pictures: lp
	$(LP_MAKE) congestion-picture

# GATE MUTANTS
# Each hand mutant of an enable, applied to a copy of release 2.1's sources, must fail the bench.
LP_MUTANTS := lp_enable_open lp_enable_early lp_read_pin_high

.PHONY: lp-gating-mutants

lp-gating-mutants: $(LP_SRC)/applied
	for mutant in $(LP_MUTANTS); do \
	  rm -rf $(LP_DIR)/mutants/$$mutant && mkdir -p $(LP_DIR)/mutants/$$mutant && \
	  cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_DIR)/mutants/$$mutant/ && \
	  patch -p1 --batch -d $(LP_DIR)/mutants/$$mutant < tests/cases/$$mutant.patch > /dev/null || exit 1; \
	  if tools/gating.sh $(LP_DIR)/mutants/$$mutant $(LP_DIR)/mutants/$$mutant/gating 2.1 > /dev/null; then \
	    echo "FAIL gating bench passed on $$mutant"; exit 1; \
	  fi; \
	  echo "$$mutant: $$(grep -m1 '^FAIL gating:' $(LP_DIR)/mutants/$$mutant/gating/gating.txt)"; \
	done

# STOPPED-LINK POWER
# The project's own power run of the final netlists of releases 2.0 and 2.1 with the link
# stopped and every clock running, which sign-off's workload does not cover.
.PHONY: lp-stopped-power

lp-stopped-power: compact lp
	tools/stopped_power.sh $(COMPACT_DIR)/eco/txgb_eco.v $(COMPACT_DIR)/eco/txgb_eco_tt.spef $(LP_DIR)/stopped/release20
	tools/stopped_power.sh $(LP_DIR)/eco/txgb_eco.v $(LP_DIR)/eco/txgb_eco_tt.spef $(LP_DIR)/stopped/release21
	grep -h "^power_mw" $(LP_DIR)/stopped/release20/stopped_power.txt $(LP_DIR)/stopped/release21/stopped_power.txt
