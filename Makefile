# =============================================================================
# Makefile  Build, verification and sign-off of parowan_ec
# =============================================================================

PYTHON  ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG  := signoff/parowan_ec.toml
JOBS    ?= 8

.PHONY: all ci vectors model-test bench mutants early xcheck xcheck-netlist \
        check-coef-path check-cells check-scan-shift check-sram-drc signoff signoff-run clean

all: place

include flow/flow.mk

# =============================================================================
# Reference model and vectors
# =============================================================================

# The vector sets are generated files, committed with their generator.
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_ec_model.py
	$(PYTHON) model/ec_model.py tests/cases/*.vec

# =============================================================================
# Sign-off command, partial runs
# =============================================================================

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(PLACED_ODB)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

# =============================================================================
# Own checks
# =============================================================================

xcheck:
	scripts/xcheck/run.sh

xcheck-netlist: $(VIEWS_NETLIST)
	scripts/xcheck/run.sh $(VIEWS_NETLIST)

check-coef-path:
	$(PYTHON) scripts/check_coef_path.py

check-cells: $(SYNTH_NETLIST)
	$(PYTHON) scripts/check_cells.py $(SYNTH_NETLIST)

check-scan-shift: $(FINAL_ODB)
	scripts/scan_shift/run.sh $(FINAL_ODB)

check-sram-drc: $(FINAL_GDS)
	scripts/check_sram_drc.sh $(FINAL_GDS) build/parowan_ec/checks/sram_drc

# =============================================================================
# Continuous integration and full sign-off
# =============================================================================

ci:
	scripts/ci.sh ci

# Rebuilds the layout to GDS, then runs the own checks and the sign-off
# command on it.
signoff:
	scripts/ci.sh signoff

signoff-run: $(FINAL_GDS)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/parowan_ec build/flow build/signoff
