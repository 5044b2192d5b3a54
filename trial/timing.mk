# TRIAL TOP TIMING
# At SS and FF, one open timer session times the trial top flat, with the copies' netlist and
# their parasitics joined to the top's, and a second times it with the block's timing models.
# The corners are joined under one verdict. The top's SPEF is used when it exists.
BUILD ?= build
STA ?= sta
PYTHON ?= python3
TRIAL_TIMING_THREADS ?= 4
TRIAL_TIMING_SECONDS ?= 1800
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_SPEF ?= $(TRIAL_DIR)/txgb_pair.spef
TRIAL_NETLIST ?= trial/txgb_pair.v
TRIAL_SDC ?= trial/txgb_pair_func.sdc
TRIAL_BLOCK_DIR ?= $(BUILD)/handoff
TRIAL_MODEL_SS ?= $(TRIAL_BLOCK_DIR)/txgb_func_ss.lib
TRIAL_MODEL_FF ?= $(TRIAL_BLOCK_DIR)/txgb_func_ff.lib
TRIAL_REPORT_DIR ?= $(TRIAL_DIR)/timing
TRIAL_REPORTS := $(foreach corner,SS FF,$(TRIAL_REPORT_DIR)/top_$(corner).txt)

.PHONY: top-trial-timing

# Each run starts afresh, so that an input given on the command line is never judged by an old
# report. Without the top's SPEF the top's nets are joined without wire.
top-trial-timing:
	@mkdir -p $(TRIAL_REPORT_DIR)
	@rm -f $(TRIAL_REPORT_DIR)/top.txt $(TRIAL_REPORTS) $(TRIAL_REPORTS:.txt=_flat.txt) $(TRIAL_REPORTS:.txt=_figures.txt)
	@top_spef=$$(test -f $(TRIAL_SPEF) && echo $(TRIAL_SPEF)); \
	echo "top parasitics: $${top_spef:-none}"; \
	for corner in SS FF; do \
	  case $$corner in SS) model=$(TRIAL_MODEL_SS);; FF) model=$(TRIAL_MODEL_FF);; esac; \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  report=$(TRIAL_REPORT_DIR)/top_$$corner.txt; flat=$(TRIAL_REPORT_DIR)/top_$${corner}_flat.txt; \
	  joined=$(TRIAL_REPORT_DIR)/txgb_pair_$$corner.spef; rm -f $$joined; \
	  $(PYTHON) scripts/stitch_spef.py --netlist $(TRIAL_NETLIST) \
	    --copy u_port0=$(TRIAL_BLOCK_DIR)/txgb_$$lower.spef --copy u_port1=$(TRIAL_BLOCK_DIR)/txgb_$$lower.spef \
	    $${top_spef:+--top-spef $$top_spef} --out $$joined > $${joined%.spef}.log 2>&1 || tail -5 $${joined%.spef}.log; \
	  TRIAL_ROLE=flat TRIAL_CORNER=$$corner TRIAL_NETLIST=$(TRIAL_NETLIST) TRIAL_SDC=$(TRIAL_SDC) \
	    TRIAL_BLOCK_NETLIST=$(TRIAL_BLOCK_DIR)/txgb.v TRIAL_SPEF=$$joined TRIAL_REPORT=$$flat \
	    timeout $(TRIAL_TIMING_SECONDS) $(STA) -threads $(TRIAL_TIMING_THREADS) -no_splash -exit scripts/compare_top.tcl \
	    > $${flat%.txt}.log 2>&1; \
	  TRIAL_ROLE=model TRIAL_CORNER=$$corner TRIAL_NETLIST=$(TRIAL_NETLIST) TRIAL_SDC=$(TRIAL_SDC) \
	    TRIAL_MODEL=$$model TRIAL_TOP_SPEF=$$top_spef TRIAL_FLAT=$$flat TRIAL_REPORT=$$report \
	    timeout $(TRIAL_TIMING_SECONDS) $(STA) -threads $(TRIAL_TIMING_THREADS) -no_splash -exit scripts/compare_top.tcl \
	    > $${report%.txt}.log 2>&1; \
	  test -s $$report || { tail -20 $${report%.txt}.log; \
	    printf 'Trial top, timing model against flat timing at %s\n\nFAIL the session wrote no report\nFAIL\n' $$corner > $$report; }; \
	  rm -f $$joined; \
	done
	@cat $(TRIAL_REPORTS) > $(TRIAL_REPORT_DIR)/top.txt
	@for report in $(TRIAL_REPORTS); do \
	  for section in "TRANSPORT LINK" RING "FORWARDED CLOCKS" "LANE WINDOWS"; do \
	    grep -qx "$$section" $$report || echo "FAIL $$report has no section $$section"; \
	  done; \
	done >> $(TRIAL_REPORT_DIR)/top.txt
	@if [ "$$(for report in $(TRIAL_REPORTS); do tail -1 $$report; done | sort -u)" = PASS ] && \
	  ! grep -q '^FAIL .* has no section' $(TRIAL_REPORT_DIR)/top.txt; then \
	  echo PASS >> $(TRIAL_REPORT_DIR)/top.txt; else echo FAIL >> $(TRIAL_REPORT_DIR)/top.txt; fi
	@cat $(TRIAL_REPORT_DIR)/top.txt
	@tail -1 $(TRIAL_REPORT_DIR)/top.txt | grep -q '^PASS'
