include tools/checks.mk

BUILD ?= build
OPENROAD ?= openroad
REPORT_DIR := $(BUILD)/reports
STA_SECONDS ?= 900

# INPUTS
# The final netlist replaces the placed and synthesized ones as soon as it exists.
FINAL_NETLIST ?= $(BUILD)/eco/txgb_eco.v
FINAL_DEF ?= $(BUILD)/eco/txgb_eco.def
FINAL_SPEF_SS ?= $(BUILD)/eco/txgb_eco_ss.spef
FINAL_SPEF_FF ?= $(BUILD)/eco/txgb_eco_ff.spef
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/place/txgb_placed.v)
SCAN_CHAINS ?= $(BUILD)/place/txgb_scan_chains.tsv
SLVT_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(BUILD)/synth/txgb.v)
LATENCY_PIN_ESTIMATE_NS := 0.5

# Design files to replace by copies in the four-state run, as FILE=COPY.
XPROP_SUBSTITUTE ?=

# The port on every clock gate's test enable: test_mode up to release 2.0, scan_en from 2.1.
SCAN_TEST_ENABLE ?= test_mode

# The macros' simulation models, further checks bound into the scan shift run, and flops that a
# level leaves out of its chains beside the reset synchronizers and spares.
MACRO_MODELS ?= rtl/models
SCAN_EXTRA ?=
SCAN_UNCHAINED ?=

REPORT_CHECKS := check-scan check-xprop check-slvt check-clocks check-gates check-lane-skew check-latency
.PHONY: reports $(REPORT_CHECKS)

# Runs every check, whatever fails, and lists the verdicts.
reports:
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for check in $(REPORT_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); done; \
	for report in scan xprop slvt clocks gates lane_skew latency; do \
	  file=$(REPORT_DIR)/$$report.txt; \
	  if [ ! -s $$file ]; then line="FAIL no report"; \
	  elif tail -1 $$file | grep -q '^PASS'; then line=$$(tail -1 $$file); \
	  else line=$$(grep -m1 '^FAIL .' $$file || echo FAIL); fi; \
	  printf '%-10s %s\n' $$report "$$line"; \
	done > $(REPORT_DIR)/summary.txt; \
	cat $(REPORT_DIR)/summary.txt; \
	test $$failed -eq 0

# Passes when the report's last line is a pass.
define verdict
@tail -1 $(1) | grep -q '^PASS'
endef

# SCAN SHIFT
check-scan:
	@rm -f $(REPORT_DIR)/scan.txt $(REPORT_DIR)/scan/scan.log* $(REPORT_DIR)/scan/outside.txt
	python3 scripts/scan_check.py prepare --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --work $(REPORT_DIR)/scan --report $(REPORT_DIR)/scan.txt --models $(MACRO_MODELS) $(addprefix --extra ,$(SCAN_EXTRA)) \
	  $(foreach pattern,$(SCAN_UNCHAINED),--unchained '$(pattern)')
	$(call four_state_run,txgb_scan_tb,$(REPORT_DIR)/scan/scan.f,$(REPORT_DIR)/scan/scan.log)
	python3 scripts/scan_check.py judge --log $(REPORT_DIR)/scan/scan.log --netlist $(SCAN_NETLIST) \
	  --work $(REPORT_DIR)/scan --report $(REPORT_DIR)/scan.txt --test-enable $(SCAN_TEST_ENABLE) \
	  $(if $(SCAN_EXTRA),--macro-check)

# FOUR-STATE RESET
# A level whose lane 2 pins are zero with lane2_clk gated in reset sets XPROP_GATED, which adds a
# run of its bench with +lane2_gated, judged on its own and joined under one verdict.
XPROP_BENCH ?= tb/txgb_xprop_tb.sv
XPROP_GATED ?=

check-xprop:
	@rm -f $(REPORT_DIR)/xprop.txt $(REPORT_DIR)/xprop_running.txt $(REPORT_DIR)/xprop_gated.txt $(REPORT_DIR)/xprop/xprop*.log*
	python3 scripts/xprop_check.py prepare --work $(REPORT_DIR)/xprop --report $(REPORT_DIR)/xprop.txt \
	  --models $(MACRO_MODELS) --bench $(XPROP_BENCH) $(if $(XPROP_SUBSTITUTE),--substitute $(XPROP_SUBSTITUTE))
	$(call four_state_run,txgb_xprop_tb,$(REPORT_DIR)/xprop/xprop.f,$(REPORT_DIR)/xprop/xprop.log)
ifeq ($(XPROP_GATED),)
	python3 scripts/xprop_check.py judge --log $(REPORT_DIR)/xprop/xprop.log --report $(REPORT_DIR)/xprop.txt
else
	$(call four_state_run,txgb_xprop_tb,$(REPORT_DIR)/xprop/xprop.f,$(REPORT_DIR)/xprop/xprop_gated.log,+lane2_gated)
	@status=0; \
	python3 scripts/xprop_check.py judge --log $(REPORT_DIR)/xprop/xprop.log --report $(REPORT_DIR)/xprop_running.txt \
	  > /dev/null || status=1; \
	python3 scripts/xprop_check.py judge --gated --log $(REPORT_DIR)/xprop/xprop_gated.log \
	  --report $(REPORT_DIR)/xprop_gated.txt > /dev/null || status=1; \
	cat $(REPORT_DIR)/xprop_running.txt $(REPORT_DIR)/xprop_gated.txt > $(REPORT_DIR)/xprop.txt; \
	if [ $$status -eq 0 ]; then echo PASS >> $(REPORT_DIR)/xprop.txt; else echo FAIL >> $(REPORT_DIR)/xprop.txt; fi; \
	cat $(REPORT_DIR)/xprop.txt; \
	exit $$status
endif

# SLVT SHARE
check-slvt:
	python3 scripts/slvt_share.py $(SLVT_NETLIST) $(REPORT_DIR)/slvt.txt

# CORNER SESSIONS
# One openroad session per check and corner writes a report whose last line is the verdict. A
# report is redone when the layout, parasitics, constraints or scripts change, and a session
# that ends without one fails. Absent inputs are left out of the prerequisites, so that the
# session itself reports them as missing.
STA_INPUTS = scripts/sta_corner.tcl constraints/txgb_func.sdc constraints/txgb_common.sdc \
  $(wildcard $(FINAL_DEF))

define corner_report
$(REPORT_DIR)/$(1)_$(2).txt: scripts/$(1).tcl $(STA_INPUTS) $(wildcard $(FINAL_SPEF_$(2)))
	@mkdir -p $(REPORT_DIR)
	@rm -f $$@
	CHECK_CORNER=$(2) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF_$(2)) CHECK_REPORT=$$@ \
	  timeout $(STA_SECONDS) $(OPENROAD) -no_splash -exit scripts/$(1).tcl > $(REPORT_DIR)/$(1)_$(2).log 2>&1 || true
	@test -s $$@ || { tail -20 $(REPORT_DIR)/$(1)_$(2).log; echo "FAIL $(1) at $(2) wrote no report"; exit 1; }
endef
$(foreach corner,SS FF,$(foreach script,clock_report gate_check lane_skew,$(eval $(call corner_report,$(script),$(corner)))))

# Joins the two corners' reports under one verdict.
define join_corners
@cat $(1) > $(2)
@if [ "$$(for report in $(1); do tail -1 $$report; done | sort -u)" = PASS ]; then echo PASS >> $(2); \
  else echo FAIL >> $(2); fi
@cat $(2)
$(call verdict,$(2))
endef

# CLOCK TREES
check-clocks: $(REPORT_DIR)/clock_report_SS.txt $(REPORT_DIR)/clock_report_FF.txt
	$(call join_corners,$^,$(REPORT_DIR)/clocks.txt)

# CLOCK GATES
check-gates: $(REPORT_DIR)/gate_check_SS.txt $(REPORT_DIR)/gate_check_FF.txt
	$(call join_corners,$^,$(REPORT_DIR)/gates.txt)

# LANE OUTPUTS
check-lane-skew: $(REPORT_DIR)/lane_skew_SS.txt $(REPORT_DIR)/lane_skew_FF.txt
	$(call join_corners,$^,$(REPORT_DIR)/lane_skew.txt)

# LATENCY
# Before the layout is routed, the pin path is the plan's estimate, and the report says so.
LATENCY_PIN_SOURCE = $(if $(wildcard $(FINAL_DEF)),--pin-report $(REPORT_DIR)/lane_skew_SS.txt,--pin-estimate $(LATENCY_PIN_ESTIMATE_NS))

check-latency: $(if $(wildcard $(FINAL_DEF)),$(REPORT_DIR)/lane_skew_SS.txt)
	@rm -f $(REPORT_DIR)/latency.txt
	python3 scripts/latency_check.py prepare --work $(REPORT_DIR)/latency --report $(REPORT_DIR)/latency.txt \
	  --models $(MACRO_MODELS)
	for arguments in $(REPORT_DIR)/latency/run_*.f; do \
	  $(call four_state_run,txgb_tb,$$arguments,$${arguments%.f}.log); \
	done
	python3 scripts/latency_check.py judge --work $(REPORT_DIR)/latency --report $(REPORT_DIR)/latency.txt \
	  $(LATENCY_PIN_SOURCE)
