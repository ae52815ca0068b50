# cpf implementation: ORFS synthesis, then our own OpenROAD stages

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := $(PROJECT_ROOT)/build/flow
ORFS_WORK := $(FLOW_DIR)/orfs
SIGNOFF_FILES := $(PROJECT_ROOT)/build/cpf
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cpf/base
THREADS := 8
PYTHON ?= python3
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# synthesis
# The platform overwrites DONT_USE_CELLS from the design configuration, so it is given on make's command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
RTL_FILES := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)

# stage keys
# A stage reruns when its key differs from the one recorded in build/flow/stamps when it was last built. The
# key hashes the stage's scripts, the common settings and the key of the stage it reads, so an edit reruns
# that stage and every later one, while file dates, a touched file or a fresh checkout rerun nothing. Paths
# in the key are relative to the checkout, which may therefore move. A missing database reruns its own stage
# alone. The kit and the tools are not hashed, so build/ is cleared after an update of either.
STAMP_DIR := build/flow/stamps
STAGE_STAMP := cd $(PROJECT_ROOT) && $(PYTHON) scripts/stage_stamp.py
STAGE_INPUTS := flow/settings.tcl constraints/cpf_func.sdc
.PHONY: FORCE
FORCE:

# stage_key(stage, stages it reads, settings and files): key_STAGE and, when it is stale, stale_STAGE
define stage_key
stamp_args_$(1) := $(foreach previous,$(2),--after $(previous)=$(key_$(previous))) $(3)
stamp_check_$(1) := $$(shell $(STAGE_STAMP) check $(STAMP_DIR)/$(1).stamp $$(stamp_args_$(1)))
$$(if $$(filter 0,$$(.SHELLSTATUS)),,$$(error stage key of $(1) not computed))
key_$(1) := $$(word 1,$$(stamp_check_$(1)))
stale_$(1) := $$(filter stale,$$(stamp_check_$(1)))
endef
stamp_start = rm -f $(PROJECT_ROOT)/$(STAMP_DIR)/$(1).stamp
stamp_done = $(STAGE_STAMP) write $(STAMP_DIR)/$(1).stamp --expect $(key_$(1)) $(stamp_args_$(1))
stage_force = $(if $(stale_$(1)),FORCE)

$(eval $(call stage_key,synth,,--setting 'dont_use=$(SYNTH_DONT_USE)' $(RTL_FILES) design.json flow/config.mk \
	constraints/cpf_func.sdc))
# ORFS judges its own steps by date, so its synthesis results are cleared first and a changed key always
# resynthesizes.
$(ORFS_RESULTS)/1_2_yosys.v: $(call stage_force,synth)
	$(call stamp_start,synth)
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	$(call stamp_done,synth)

# The detailed router's memory grew by about 1.5 GB for each percent of its first iteration with the C library's
# allocator (46 GB at 20%, run route-2, where the machine has 47), so the stages that route run with jemalloc
# (Debian package libjemalloc2).
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = $(if $(wildcard $(JEMALLOC)),LD_PRELOAD=$(JEMALLOC),$(error $(JEMALLOC) is missing: apt-get install libjemalloc2))
STAGE_ENV_route = $(ROUTE_ENV)
STAGE_ENV_eco = $(ROUTE_ENV)

# our stages, each from the previous stage's database
define stage
$(FLOW_DIR)/$(1).odb: $(call stage_force,$(1)) | $(2)
	$(call stamp_start,$(1))
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && $$(STAGE_ENV_$(1)) $(OPENROAD) -log logs/$(1).log $(PROJECT_ROOT)/flow/$(1).tcl
	$(call stamp_done,$(1))
endef
$(eval $(call stage_key,floorplan,synth,flow/floorplan.tcl scripts/bump_map.py $(STAGE_INPUTS)))
$(eval $(call stage,floorplan,$(ORFS_RESULTS)/1_2_yosys.v))
$(eval $(call stage_key,pdn,floorplan,flow/pdn.tcl $(STAGE_INPUTS)))
$(eval $(call stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call stage_key,scan,pdn,flow/scan.tcl scripts/scan_swap.tcl $(STAGE_INPUTS)))
$(eval $(call stage,scan,$(FLOW_DIR)/pdn.odb))
$(eval $(call stage_key,gpl,scan,flow/gpl.tcl scripts/scan_stitch.tcl $(STAGE_INPUTS)))
$(eval $(call stage,gpl,$(FLOW_DIR)/scan.odb))
$(eval $(call stage_key,place,gpl,flow/place.tcl $(STAGE_INPUTS)))
$(eval $(call stage,place,$(FLOW_DIR)/gpl.odb))
$(eval $(call stage_key,cts,place,flow/cts.tcl $(STAGE_INPUTS)))
$(eval $(call stage,cts,$(FLOW_DIR)/place.odb))

# The timing repairs of flow/eco.py run once on the tree's database, ahead of the global route, which then
# routes every net that they made.
ECO_FILES := flow/eco.py flow/eco_load.tcl flow/eco_repair.tcl scripts/clock_balance.py
$(eval $(call stage_key,repair,cts,$(ECO_FILES) $(STAGE_INPUTS)))
$(FLOW_DIR)/repair.odb: $(call stage_force,repair) | $(FLOW_DIR)/cts.odb
	$(call stamp_start,repair)
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/repair.log -python $(PROJECT_ROOT)/flow/eco.py --stage repair
	$(call stamp_done,repair)

# The global-route stage runs three sessions: the global route (flow/grt_route.tcl), the clock balance on its
# parasitics (flow/grt_balance.py, a Python session like the repair stage), and the repairs (flow/grt.tcl), which
# reads the SDC once the global-route parasitics are in, so that its port budgets count from a register at the
# mean arrival of the balanced tree.
GRT_FILES := flow/grt_route.tcl flow/grt_balance.py flow/grt.tcl flow/grt_layers.tcl scripts/clock_balance.py \
	scripts/clock_report.py
$(eval $(call stage_key,grt,repair,$(GRT_FILES) $(STAGE_INPUTS)))
$(FLOW_DIR)/grt.odb: $(call stage_force,grt) | $(FLOW_DIR)/repair.odb
	$(call stamp_start,grt)
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/grt_route.log $(PROJECT_ROOT)/flow/grt_route.tcl
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/grt_balance.log -python $(PROJECT_ROOT)/flow/grt_balance.py
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/grt.log $(PROJECT_ROOT)/flow/grt.tcl
	$(call stamp_done,grt)
$(eval $(call stage_key,route,grt,--setting 'CPF_DROUTE_END_ITER=$(CPF_DROUTE_END_ITER)' flow/route.tcl \
	$(STAGE_INPUTS)))
$(eval $(call stage,route,$(FLOW_DIR)/grt.odb))

# The ECO runs the same Python session (flow/eco.py) on the routed database with extracted parasitics.
$(eval $(call stage_key,eco_placed,route,$(ECO_FILES) $(STAGE_INPUTS)))
$(FLOW_DIR)/eco_placed.odb: $(call stage_force,eco_placed) | $(FLOW_DIR)/route.odb
	$(call stamp_start,eco_placed)
	mkdir -p $(FLOW_DIR)/logs
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/eco_repair.log -python $(PROJECT_ROOT)/flow/eco.py --stage eco
	$(call stamp_done,eco_placed)
$(eval $(call stage_key,eco,eco_placed,flow/eco.tcl $(STAGE_INPUTS)))
$(eval $(call stage,eco,$(FLOW_DIR)/eco_placed.odb))

# FINAL_FROM=route takes the final database straight from the detailed route, for a first pass that stops
# short of the ECO; the flow's own setting is eco.
FINAL_FROM ?= eco
STAGE_ENV_final = CPF_FINAL_FROM=$(FINAL_FROM)
$(eval $(call stage_key,final,$(FINAL_FROM),--setting 'FINAL_FROM=$(FINAL_FROM)' flow/final.tcl $(STAGE_INPUTS)))
$(eval $(call stage,final,$(FLOW_DIR)/$(FINAL_FROM).odb))

# layout stream
# KLayout reads the DEF with the LEFs that the layout was made with, named relative to the DEF's folder, and
# merges the cells' layouts. The tag RAM has no layout, so it stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(FLOW_DIR)/klayout_tech.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(FLOW_DIR)/cpf_bump.lef
# The bump cells are drawn in 1 nm units and the kit's cells in 0.25 nm. Merged as they were, the later file's
# unit was taken for the whole layout, which came out four times too large (run signoff-1), so the bump cells
# are rewritten in the kit's unit first.
GDS_INPUTS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(FLOW_DIR)/cpf_bump_kit.gds
$(eval $(call stage_key,gds,final,scripts/gds_units.py))
$(FLOW_DIR)/final.gds: $(call stage_force,gds) | $(FLOW_DIR)/final.odb
	$(call stamp_start,gds)
	$(PYTHON) $(PROJECT_ROOT)/scripts/gds_units.py $(FLOW_DIR)/cpf_bump.gds $(FLOW_DIR)/cpf_bump_kit.gds --dbu 0.00025
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR)
	cd $(FLOW_DIR) && GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=cpf -rd in_def=final.def \
		-rd in_files="$(GDS_INPUTS)" -rd seal_file="" -rd out_file=final.gds -rd tech_file=klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1
	! grep -q "ERROR" $(FLOW_DIR)/logs/gds.log
	$(call stamp_done,gds)

# sign-off inputs
define signoff_copy
$(eval $(call stage_key,signoff_$(1),$(2),))
$(SIGNOFF_FILES)/$(1): $(call stage_force,signoff_$(1)) | $(3)
	$(call stamp_start,signoff_$(1))
	mkdir -p $(SIGNOFF_FILES)
	cp $(3) $$@
	$(call stamp_done,signoff_$(1))
endef
$(eval $(call signoff_copy,final.odb,final,$(FLOW_DIR)/final.odb))
$(eval $(call signoff_copy,final.gds,gds,$(FLOW_DIR)/final.gds))
$(eval $(call signoff_copy,synth.v,synth,$(ORFS_RESULTS)/1_2_yosys.v))

.PHONY: synth floorplan pdn scan gpl place cts grt repair route eco final gds image ir-estimate check-floorplan \
	check-floorplan-bad
synth: $(ORFS_RESULTS)/1_2_yosys.v $(SIGNOFF_FILES)/synth.v
floorplan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
gpl: $(FLOW_DIR)/gpl.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
repair: $(FLOW_DIR)/repair.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(SIGNOFF_FILES)/final.odb $(SIGNOFF_FILES)/final.gds $(SIGNOFF_FILES)/synth.v

# layout picture and a first drop estimate of the placed design
image: $(FLOW_DIR)/place.odb
	cd $(FLOW_DIR) && QT_QPA_PLATFORM=offscreen $(OPENROAD) -log logs/image.log $(PROJECT_ROOT)/flow/image.tcl
ir-estimate: $(FLOW_DIR)/place.odb
	cd $(FLOW_DIR) && $(OPENROAD) -log logs/ir_estimate.log $(PROJECT_ROOT)/flow/ir_estimate.tcl

# floorplan and scan targets, on the stitched design before legalization unless FLOORPLAN_DB names another
FLOORPLAN_DB ?= $(FLOW_DIR)/gpl.odb
FLOORPLAN_FLAGS ?= $(if $(filter %/gpl.odb,$(FLOORPLAN_DB)),--global-placement)
CHECK_FLOORPLAN = $(OPENROAD) -python $(PROJECT_ROOT)/scripts/check_floorplan.py $(FLOORPLAN_FLAGS)
check-floorplan: $(FLOORPLAN_DB)
	$(CHECK_FLOORPLAN) --db $< --settings $(PROJECT_ROOT)/flow/settings.tcl

# The check must fail on each bad case: a settings file off target, and the placed design with one RAM
# turned, a row in another RAM's keep-out, one cluster pin moved to the east edge and a VDD strap against a north pin.
BAD_DIR := $(FLOW_DIR)/bad_cases
check-floorplan-bad: $(FLOORPLAN_DB)
	mkdir -p $(BAD_DIR)
	! $(CHECK_FLOORPLAN) --db $< --settings $(PROJECT_ROOT)/tests/cases/floorplan_bad_settings.tcl \
		> $(BAD_DIR)/settings.log 2>&1
	grep -q "FAIL settings: M7 bands take 0.250" $(BAD_DIR)/settings.log
	cd $(BAD_DIR) && CPF_PLACED_DB=$< $(OPENROAD) $(PROJECT_ROOT)/tests/cases/floorplan_bad_layout.tcl > layout_edit.log 2>&1
	! $(CHECK_FLOORPLAN) --db $(BAD_DIR)/bad_layout.odb --settings $(PROJECT_ROOT)/flow/settings.tcl \
		> $(BAD_DIR)/layout.log 2>&1
	grep -q "orientation MY, not R0" $(BAD_DIR)/layout.log
	grep -q "on the east edge, not the north" $(BAD_DIR)/layout.log
	grep -q "u_ram: 1 rows enter its keep-out" $(BAD_DIR)/layout.log
	grep -q "pin cl3_req_flit\[10\]: touches a supply shape on M5" $(BAD_DIR)/layout.log
	@echo "check_floorplan failed on both bad cases, as it must"
