# ECO 1: CREDIT_ERRORS SATURATES
# The released sources stay as they are. The patches in eco/ apply to a copy in the ECO's build
# folder, which its synthesis, bench and sign-off read.
ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/txgb_eco1_design.patch $(wildcard eco/txgb_eco1_bench.patch)
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv model/*.py))
ECO1_RTL := $(ECO1_SRC)/rtl/txgb_pkg.sv $(addprefix $(ECO1_SRC)/,$(filter-out rtl/txgb_pkg.sv,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco1-src eco1-model eco1-function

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
