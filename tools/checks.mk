# SIMULATOR OF THE PROJECT CHECKS
POPPY ?= poppy
CHECK_SIM_SECONDS ?= 300

# $(call four_state_run,TOP,ARGUMENT_FILE,LOG[,PLUSARGS]) compiles and runs a bench in four states
# with the specify blocks off. The exit status is written beside the log, where the judging step
# reads it, and a run that outlasts CHECK_SIM_SECONDS ends with the status of timeout.
four_state_run = { timeout $(CHECK_SIM_SECONDS) $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 \
  --top $(1) -f $(2) $(4) > $(3) 2>&1; echo $$? > $(3).status; }
