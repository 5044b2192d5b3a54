# COMMANDS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
VERILATOR ?= verilator

SYNTH_THREADS ?= 4
EQ_THREADS ?= 4
EQ_WALL_S ?= 3600

# SOURCES
# The package first, then every unit. The macro models are for simulation only.
TXGB_RTL := rtl/txgb_pkg.sv $(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TXGB_SDC := $(sort $(wildcard constraints/*.sdc))

.PHONY: synth equiv equiv-placed sim sim-verilator

# SYNTHESIS
# The stamp holds a sha256 of every input and of the tool version, and is rewritten only when
# one changes, so synthesis reruns on new content and never on a newer date alone.
SYNTH_DIR := build/synth
SYNTH_STAMP := $(SYNTH_DIR)/txgb.sha256

synth: $(SYNTH_DIR)/txgb.v

$(SYNTH_STAMP): $(TXGB_RTL) $(TXGB_SDC) tools/synth.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(GATESYN) --version | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

$(SYNTH_DIR)/txgb.v: $(SYNTH_STAMP)
	find $(SYNTH_DIR) -mindepth 1 ! -name txgb.sha256 -exec rm -rf {} +
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(TXGB_RTL) > $(SYNTH_DIR)/txgb.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/txgb.log; exit 1; }
	grep "FLOW-040" $(SYNTH_DIR)/txgb.log
	cat $(SYNTH_DIR)/txgb_summary.txt

FORCE:

# EQUIVALENCE
# The placed netlist carries the stitched chains: scan_en is held low and scan_out, which the
# RTL ties low, is taken off both sides.
EQ_DIR := build/eqcheck
PLACED_NETLIST ?= build/place/txgb_placed.v

equiv: $(EQ_DIR)/synth.pass

equiv-placed: $(EQ_DIR)/placed.pass

$(EQ_DIR)/synth.pass: $(SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_WORK=$(EQ_DIR)/synth EQ_NETLIST=$(SYNTH_DIR)/txgb.v EQ_STAGES=$(SYNTH_DIR)/stages \
	  tools/equiv.sh $(TXGB_RTL)
	touch $@

$(EQ_DIR)/placed.pass: $(PLACED_NETLIST) $(SYNTH_DIR)/txgb.v tools/equiv.sh
	rm -f $@
	GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) \
	  EQ_WORK=$(EQ_DIR)/placed EQ_NETLIST=$(PLACED_NETLIST) EQ_STAGES=$(SYNTH_DIR)/stages EQ_REMOVE=scan_out \
	  tools/equiv.sh $(TXGB_RTL)
	touch $@

# SIMULATION
# RTL runs of the bench that design.json describes, in the team simulator and in the one that
# sign-off uses.
SIM_DIR := build/sim

sim: design.json
	POPPY=$(POPPY) tools/bench.sh poppy $(SIM_DIR)/poppy

sim-verilator: design.json
	VERILATOR=$(VERILATOR) tools/bench.sh verilator $(SIM_DIR)/verilator
