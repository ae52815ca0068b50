# cpf netlist simulations: scan shift through every chain and four-state reset

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_DIR := $(SIM_ROOT)/build/sim
SIM_PYTHON ?= python3
NETLIST ?= $(SIM_ROOT)/build/flow/final.v
SYNTH_NETLIST ?= $(SIM_ROOT)/build/cpf/synth.v
SCAN_REPORT ?= $(SIM_ROOT)/build/flow/scan_chains.csv
RESET_CYCLES ?= 200

.PHONY: scan-shift scan-shift-bad reset-x reset-x-synth reset-x-final reset-x-bad ingress-reset-proof \
	ingress-reset-proof-bad

# The final stage writes its netlist beside the database.
$(SIM_ROOT)/build/flow/final.v: $(SIM_ROOT)/build/flow/final.odb ;

# scan shift on the final netlist, against the stitching step's chain report
scan-shift: $(NETLIST)
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --netlist $(NETLIST) --work $(SIM_DIR)/scan_shift \
		$(if $(SCAN_REPORT),--report $(SCAN_REPORT))

# Both copies must fail. The trace finds chain 3 cut by a tied scan input, and only the simulation finds the
# flop of chain 5 that has lost its shift enable.
SCAN_BAD_DIR := $(SIM_DIR)/scan_bad
scan-shift-bad: $(NETLIST)
	mkdir -p $(SCAN_BAD_DIR)
	$(SIM_PYTHON) $(SIM_ROOT)/tests/cases/scan_bad_netlist.py --netlist $(NETLIST) --out $(SCAN_BAD_DIR)
	! $(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --netlist $(SCAN_BAD_DIR)/si_tied.v \
		--work $(SCAN_BAD_DIR)/si_tied > $(SCAN_BAD_DIR)/si_tied.log 2>&1
	grep -q "scan_shift: FAIL chain 3 stops at" $(SCAN_BAD_DIR)/si_tied.log
	! $(SIM_PYTHON) $(SIM_ROOT)/scripts/scan_shift.py --netlist $(SCAN_BAD_DIR)/se_tied.v \
		--work $(SCAN_BAD_DIR)/se_tied > $(SCAN_BAD_DIR)/se_tied.log 2>&1
	grep -q "scan_shift: FAIL 1 of 16 chains fail, first: chain 5 " $(SCAN_BAD_DIR)/se_tied.log
	@echo "scan_shift failed on both broken netlists, as it must"

# four-state reset on the synthesized and the final netlist
reset-x: reset-x-synth reset-x-final

reset-x-synth: $(SYNTH_NETLIST)
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_x.py --netlist $(SYNTH_NETLIST) --work $(SIM_DIR)/reset_x/synth \
		--cycles $(RESET_CYCLES)

reset-x-final: $(NETLIST)
	$(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_x.py --netlist $(NETLIST) --work $(SIM_DIR)/reset_x/final \
		--cycles $(RESET_CYCLES)

# The synthesized netlist with the flop behind cp2_req_valid fed from its own output must fail.
RESET_BAD_DIR := $(SIM_DIR)/reset_bad
reset-x-bad: $(SYNTH_NETLIST)
	mkdir -p $(RESET_BAD_DIR)
	$(SIM_PYTHON) $(SIM_ROOT)/tests/cases/reset_bad_netlist.py --netlist $(SYNTH_NETLIST) \
		--out $(RESET_BAD_DIR)/no_reset.v
	! $(SIM_PYTHON) $(SIM_ROOT)/scripts/reset_x.py --netlist $(RESET_BAD_DIR)/no_reset.v \
		--work $(RESET_BAD_DIR)/run --cycles $(RESET_CYCLES) > $(RESET_BAD_DIR)/run.log 2>&1
	grep -q "reset_x: FAIL .* first cp2_req_valid is x" $(RESET_BAD_DIR)/run.log
	@echo "reset_x failed on the netlist without the reset, as it must"

# The clock-gate assertions of the input buffer and the switch element must fail on two broken copies of the
# RTL, each run on the throughput test: queue slots gated on the free slot alone, so that a full queue that
# departs and fills a slot in one cycle writes behind a closed gate, and the link's open sign registered from
# the queue's occupancy alone, which comes a cycle late for a flit that crosses the cycle after it is queued.
GATE_BAD_DIR := $(SIM_DIR)/gate_bad
GATE_BAD_FILES = $(shell $(SIM_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(SIM_ROOT)/design.json)
define gate_bad_case
	rm -rf $(GATE_BAD_DIR)/$(1) && mkdir -p $(GATE_BAD_DIR)/$(1)
	cp -r $(SIM_ROOT)/rtl $(GATE_BAD_DIR)/$(1)/rtl
	sed -i '$(2)' $(GATE_BAD_DIR)/$(1)/rtl/cpf_switch_element.sv
	! cmp -s $(SIM_ROOT)/rtl/cpf_switch_element.sv $(GATE_BAD_DIR)/$(1)/rtl/cpf_switch_element.sv
	cd $(GATE_BAD_DIR)/$(1) && verilator --binary --timing -j 4 --top-module cpf_tb -Mdir obj --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -CFLAGS -O1 \
		$(SIM_ROOT)/tests/cases/icg_model.sv $(SIM_ROOT)/rtl/model/fakeregfile_128x64.v \
		$(addprefix $(GATE_BAD_DIR)/$(1)/,$(GATE_BAD_FILES)) $(SIM_ROOT)/tb/cpf_tb.sv > build.log 2>&1
	cd $(SIM_ROOT) && ! $(GATE_BAD_DIR)/$(1)/obj/Vcpf_tb +test=throughput +period_ns=0.83334 > $(GATE_BAD_DIR)/$(1)/run.log 2>&1
	grep -q "$(3).*write_behind_closed_gate" $(GATE_BAD_DIR)/$(1)/run.log
endef
.PHONY: gate-checks-bad
gate-checks-bad:
	$(call gate_bad_case,free_only,s/assign slot_open = (~slot_valid | departing) \&/assign slot_open = ~slot_valid \&/,switch_element)
	$(call gate_bad_case,late_sign,s/link_open <= (|slot_valid) | input_open;/link_open <= |slot_valid;/,input_buffer)
	@echo "the clock-gate assertions failed on both broken copies, as they must"

# Request ingress 2 against a copy without the reset of any_held (the surviving mutant), on the RTL under
# bounded model checking. Any rst_n must leave no difference at the slice's outputs. The bad case replaces the
# core reset synchronizer with two plain flops, which pass a one-cycle reset, and the check must then find one.
FORMAL_DIR := $(SIM_ROOT)/build/formal
FORMAL_MUTANT := $(FORMAL_DIR)/cpf_request_ingress_mutant.sv

$(FORMAL_MUTANT): $(SIM_ROOT)/rtl/cpf_request_ingress.sv
	mkdir -p $(@D)
	sed -e 's/^module cpf_request_ingress /module cpf_request_ingress_mutant /' \
		-e "s/any_held <= 1'b0;/any_held <= |held_next;/" $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 2

ingress-reset-proof: $(FORMAL_MUTANT)
	cd $(SIM_ROOT)/tb && sby -f -d $(FORMAL_DIR)/legal ingress_reset.sby legal > $(FORMAL_DIR)/legal.log 2>&1 || \
		{ grep -E "summary|DONE" $(FORMAL_DIR)/legal.log; exit 1; }
	grep -E "summary: engine|DONE" $(FORMAL_DIR)/legal.log

ingress-reset-proof-bad: $(FORMAL_MUTANT)
	cd $(SIM_ROOT)/tb && ! sby -f -d $(FORMAL_DIR)/plain_synchronizer ingress_reset.sby plain_synchronizer \
		> $(FORMAL_DIR)/plain_synchronizer.log 2>&1
	grep -E "failed assertion|DONE \(FAIL" $(FORMAL_DIR)/plain_synchronizer.log
	@echo "the ingress reset check failed with a plain two-flop reset synchronizer, as it must"
