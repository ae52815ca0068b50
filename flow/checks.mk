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

# clock-tree stage guards
# Each case places one small design of tests/cases/cts_guards_bad.v and runs the tree stage on it, which must
# stop with its own message. The stage finds its settings, SDC and placed database from its own location, so
# each case gets a scratch checkout under build/ whose flow/ links to the stage and settings scripts. The check
# for a buffer on the RAM's clock after insert_buffer has no case, since we know of no input on which
# insert_buffer returns without making that buffer.
CTS_BAD_DIR := $(CHECK_ROOT)/build/cases/cts-guards
CTS_BAD_OPENROAD := openroad -no_init -no_splash -exit -threads 2
CTS_BAD_CASES := ram_off_tree gated_only and_gate ram_gated ram_on_pclk
# RAM clocked from a port without a clock: the leaf buffer check
CTS_BAD_ERROR_ram_off_tree := u_ram is not on a tree buffer's leaf
# no ungated register on clk: the register tree root check
CTS_BAD_ERROR_gated_only := expected one register tree root on clk, found 0
# clock gated by an AND cell: the walk finds no gate net
CTS_BAD_ERROR_and_gate := the clock does not have the expected register tree
CTS_BAD_WALK_and_gate := 0 gate nets, 0 gated and 4 ungated registers, 0 RAM buffers
# RAM the only sink on the register tree: the walk finds no ungated register
CTS_BAD_ERROR_ram_gated := the clock does not have the expected register tree
CTS_BAD_WALK_ram_gated := 1 gate nets, 4 gated and 0 ungated registers, 1 RAM buffers
# RAM on pclk: the walk from clk misses its RAM buffer
CTS_BAD_ERROR_ram_on_pclk := the clock does not have the expected register tree
CTS_BAD_WALK_ram_on_pclk := 1 gate nets, 4 gated and 4 ungated registers, 0 RAM buffers

.PHONY: cts-guards-bad $(addprefix cts-guards-bad-,$(CTS_BAD_CASES))
cts-guards-bad: $(addprefix cts-guards-bad-,$(CTS_BAD_CASES))
	@echo "the tree stage stopped on all $(words $(CTS_BAD_CASES)) bad designs with the expected message, as it must"

$(addprefix cts-guards-bad-,$(CTS_BAD_CASES)): cts-guards-bad-%:
	rm -rf $(CTS_BAD_DIR)/$*
	mkdir -p $(CTS_BAD_DIR)/$*/flow $(CTS_BAD_DIR)/$*/constraints $(CTS_BAD_DIR)/$*/build/flow
	ln -s $(CHECK_ROOT)/flow/cts.tcl $(CHECK_ROOT)/flow/settings.tcl $(CTS_BAD_DIR)/$*/flow/
	cp $(CHECK_ROOT)/tests/cases/cts_guards_bad.sdc $(CTS_BAD_DIR)/$*/constraints/cpf_func.sdc
	CPF_CASE=cts_$* CPF_CASE_DB=$(CTS_BAD_DIR)/$*/build/flow/place.odb $(CTS_BAD_OPENROAD) \
		$(CHECK_ROOT)/tests/cases/cts_guards_place.tcl > $(CTS_BAD_DIR)/$*/place.log 2>&1
	cd $(CTS_BAD_DIR)/$*/build/flow && ! $(CTS_BAD_OPENROAD) ../../flow/cts.tcl > cts.log 2>&1
	$(if $(CTS_BAD_WALK_$*),grep "cpf cts: clk has $(CTS_BAD_WALK_$*)" $(CTS_BAD_DIR)/$*/build/flow/cts.log)
	grep -x "Error: .*cpf cts: $(CTS_BAD_ERROR_$*)" $(CTS_BAD_DIR)/$*/build/flow/cts.log
