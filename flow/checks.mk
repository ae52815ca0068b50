# cpf targets that sign-off does not measure, each with the bad case that it must refuse

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR := $(CHECK_ROOT)/build/checks
CHECK_DB ?= $(CHECK_ROOT)/build/flow/final.odb
CHECK_CLOCK_DB ?= $(CHECK_ROOT)/build/flow/final.odb
CHECK_BUMPS ?= $(CHECK_ROOT)/build/flow/bumps.csv
CHECK_SETTINGS := $(CHECK_ROOT)/flow/settings.tcl
CHECK_PYTHON := openroad -no_init -no_splash -exit -threads 4 -python
# The clock report reads the ECO's extracted parasitics of the final database, and estimates them from
# placement when FINAL_FROM skips the ECO. For a database from before routing, give CHECK_CLOCK_DB.
CHECK_CLOCK_FLAGS ?= $(if $(filter eco,$(FINAL_FROM)),--spef $(CHECK_ROOT)/build/flow/eco.spef,)
# --unrouted lets the layer check read a database from before routing
CHECK_LAYER_FLAGS ?=

.PHONY: checks checks-bad check-slvt check-slvt-bad check-clock check-clock-bad check-layers check-layers-bad \
	check-bumps check-bumps-bad
checks: check-slvt check-clock check-layers check-bumps
checks-bad: check-slvt-bad check-clock-bad check-layers-bad check-bumps-bad views-lef-bad

$(CHECK_DIR):
	mkdir -p $@

# SLVT share of the cells
check-slvt: $(CHECK_DB)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_slvt.py --db $<

check-slvt-bad: $(CHECK_DB) | $(CHECK_DIR)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/cases/slvt_bad.py --db $< --out $(CHECK_DIR)/slvt_bad.odb
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_slvt.py --db $(CHECK_DIR)/slvt_bad.odb > $(CHECK_DIR)/slvt_bad.log 2>&1
	grep "FAIL SLVT is" $(CHECK_DIR)/slvt_bad.log
	@echo "check_slvt failed on the copy with 40% SLVT, as it must"

# clock tree at each corner, a session each
check-clock: $(CHECK_CLOCK_DB) | $(CHECK_DIR)
	status=0; \
	for corner in SS TT FF; do \
		$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/clock_report.py --db $< --corner $$corner $(CHECK_CLOCK_FLAGS) \
			--csv $(CHECK_DIR)/clock_$$corner.csv > $(CHECK_DIR)/clock_$$corner.log 2>&1 || status=1; \
		grep "^clock_report" $(CHECK_DIR)/clock_$$corner.log || { tail -3 $(CHECK_DIR)/clock_$$corner.log; status=1; }; \
	done; \
	exit $$status

# The bad copy delays one output register's clock by six buffers, so that register must be the worst one named.
check-clock-bad: $(CHECK_CLOCK_DB) | $(CHECK_DIR)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/cases/clock_bad.py --db $< --out $(CHECK_DIR)/clock_bad.odb \
		--register $(CHECK_DIR)/clock_bad.register
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/clock_report.py --db $(CHECK_DIR)/clock_bad.odb --corner SS \
		$(CHECK_CLOCK_FLAGS) > $(CHECK_DIR)/clock_bad.log 2>&1
	grep "FAIL .* port registers lie more than" $(CHECK_DIR)/clock_bad.log | \
		grep -F "worst $$(cat $(CHECK_DIR)/clock_bad.register) at +"
	@echo "clock_report failed on the copy with a delayed port register, as it must"

# routing layers and the top level's M7 bands
check-layers: $(CHECK_DB)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_layers.py --db $< --settings $(CHECK_SETTINGS) $(CHECK_LAYER_FLAGS)

check-layers-bad: $(CHECK_DB) | $(CHECK_DIR)
	$(CHECK_PYTHON) $(CHECK_ROOT)/tests/cases/layers_bad.py --db $< --settings $(CHECK_SETTINGS) \
		--out $(CHECK_DIR)/layers_bad.odb
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_layers.py --db $(CHECK_DIR)/layers_bad.odb \
		--settings $(CHECK_SETTINGS) $(CHECK_LAYER_FLAGS) > $(CHECK_DIR)/layers_bad.log 2>&1
	grep "FAIL .* on M7 inside a reserved band" $(CHECK_DIR)/layers_bad.log
	grep "FAIL .* than VDD and VSS lie above M7" $(CHECK_DIR)/layers_bad.log
	@echo "check_layers failed on the copy with wires in a band and on M8, as it must"

# bump map against the bump cells and supply pins
check-bumps: $(CHECK_DB) $(CHECK_BUMPS)
	$(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_bumps.py --db $< --bumps $(CHECK_BUMPS)

# The bad map gives the first site the other supply.
check-bumps-bad: $(CHECK_DB) $(CHECK_BUMPS) | $(CHECK_DIR)
	awk -F, 'BEGIN { OFS = "," } NR == 2 { $$2 = ($$2 == "VDD") ? "VSS" : "VDD" } { print }' $(CHECK_BUMPS) \
		> $(CHECK_DIR)/bumps_bad.csv
	! $(CHECK_PYTHON) $(CHECK_ROOT)/scripts/check_bumps.py --db $< --bumps $(CHECK_DIR)/bumps_bad.csv \
		> $(CHECK_DIR)/bumps_bad.log 2>&1
	grep "FAIL .* the alternation gives" $(CHECK_DIR)/bumps_bad.log
	@echo "check_bumps failed on the map with a swapped first site, as it must"
