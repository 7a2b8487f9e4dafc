BLOCK ?= chador_dif
FLOW_OUT ?= build/flow/$(BLOCK)
FLOW_VIEWS ?= build/flow/views
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export FLOW_BLOCK := flow/$(BLOCK)
export FLOW_OUT
export FLOW_VIEWS
export FLOW_RTL = $(RTL_FILES)
export TMPDIR := /tmp

YOSYS := yosys -q -c
OPENROAD := openroad -no_splash -exit
LIB := flow/lib
BLOCK_DIR := flow/$(BLOCK)
# the constraints that the flow reads; the shift mode is read by sign-off and the stage check alone
SDC := $(BLOCK_DIR)/func.sdc $(BLOCK_DIR)/common.sdc

.PHONY: views synth floorplan pdn global_place scan resize place cts global_route route final gds flow-check flow-check-bad signoff-early FORCE

views: $(FLOW_VIEWS)/stamp
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_1_floorplan.odb
pdn: $(FLOW_OUT)/2_2_pdn.odb
global_place: $(FLOW_OUT)/3_1_global_place.odb
scan: $(FLOW_OUT)/3_2_scan.odb
resize: $(FLOW_OUT)/3_3_resize.odb
place: $(FLOW_OUT)/3_4_detail_place.odb
cts: $(FLOW_OUT)/4_2_cts.odb
global_route: $(FLOW_OUT)/5_1_global_route.odb
route: $(FLOW_OUT)/5_2_route.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds

$(FLOW_OUT) $(FLOW_OUT)/logs:
	mkdir -p $@

# stage keys
# A key holds the digest of a stage's inputs and the key of the stage before it, and is rewritten only
# when that digest changes, so each stage reruns when the content of its inputs changes, whatever the
# dates of the files.
define stage_key
$(FLOW_OUT)/$(1).key: $(2) FORCE | $(FLOW_OUT)/logs
	@cat $$(filter-out FORCE,$$^) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

COMMON := $(LIB)/open.tcl $(BLOCK_DIR)/setup.tcl $(SDC)
$(eval $(call stage_key,views,$(LIB)/views.tcl))
$(eval $(call stage_key,synth,$(FLOW_OUT)/views.key $(LIB)/synth.tcl $(BLOCK_DIR)/setup.tcl $(RTL_FILES)))
$(eval $(call stage_key,floorplan,$(FLOW_OUT)/synth.key $(COMMON) $(LIB)/floorplan.tcl $(LIB)/scan.tcl $(BLOCK_DIR)/floorplan.tcl))
$(eval $(call stage_key,pdn,$(FLOW_OUT)/floorplan.key $(COMMON) $(LIB)/pdn.tcl $(BLOCK_DIR)/pdn.tcl))
$(eval $(call stage_key,global_place,$(FLOW_OUT)/pdn.key $(COMMON) $(LIB)/global_place.tcl))
$(eval $(call stage_key,scan,$(FLOW_OUT)/global_place.key $(COMMON) $(LIB)/scan_stitch.tcl $(LIB)/scan.tcl))
$(eval $(call stage_key,resize,$(FLOW_OUT)/scan.key $(COMMON) $(LIB)/resize.tcl))
$(eval $(call stage_key,detail_place,$(FLOW_OUT)/resize.key $(COMMON) $(LIB)/detail_place.tcl))
$(eval $(call stage_key,cts_trunk,$(FLOW_OUT)/detail_place.key $(COMMON) $(LIB)/cts_trunk.tcl $(LIB)/clock_attach.tcl $(LIB)/clock_trunk.tcl $(LIB)/clock_sizing.tcl $(LIB)/clock_split.tcl $(BLOCK_DIR)/clock_tree.tcl))
$(eval $(call stage_key,cts,$(FLOW_OUT)/cts_trunk.key $(COMMON) $(LIB)/cts.tcl $(LIB)/clock_attach.tcl $(LIB)/clock_sizing.tcl $(LIB)/clock_split.tcl $(BLOCK_DIR)/clock_tree.tcl))
$(eval $(call stage_key,global_route,$(FLOW_OUT)/cts.key $(COMMON) $(LIB)/global_route.tcl $(LIB)/global_route_antenna.tcl $(LIB)/global_route_diodes.tcl $(LIB)/sram_inputs.tcl $(LIB)/sram_outputs.tcl $(LIB)/clock_attach.tcl $(LIB)/clock_ndr.tcl $(BLOCK_DIR)/global_route.tcl))
$(eval $(call stage_key,detail_route,$(FLOW_OUT)/global_route.key $(COMMON) $(LIB)/detail_route.tcl $(LIB)/clock_ndr.tcl))
ROUTE_REPAIR_SCRIPTS := $(LIB)/route_repair_start.tcl eco/rounds.sh eco/misses.tcl eco/eco.tcl eco/common.tcl eco/fixes.tcl \
    eco/antenna.tcl eco/compare.tcl eco/extract.tcl $(LIB)/clock_ndr.tcl
$(eval $(call stage_key,route_repair,$(FLOW_OUT)/detail_route.key $(COMMON) $(ROUTE_REPAIR_SCRIPTS)))
$(eval $(call stage_key,final,$(FLOW_OUT)/route_repair.key $(COMMON) $(LIB)/final.tcl))
$(eval $(call stage_key,gds,$(FLOW_OUT)/final.key $(LIB)/gds.py))

# stages
$(FLOW_VIEWS)/stamp: $(FLOW_OUT)/views.key
	tclsh $(LIB)/views.tcl $(FLOW_VIEWS) $(MACROS)
	touch $@

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.key $(FLOW_VIEWS)/stamp
	$(YOSYS) $(LIB)/synth.tcl -l $(FLOW_OUT)/logs/synth.log

$(FLOW_OUT)/2_1_floorplan.odb: $(FLOW_OUT)/floorplan.key $(FLOW_OUT)/1_synth.v
	$(OPENROAD) $(LIB)/floorplan.tcl -log $(FLOW_OUT)/logs/floorplan.log

$(FLOW_OUT)/2_2_pdn.odb: $(FLOW_OUT)/pdn.key $(FLOW_OUT)/2_1_floorplan.odb
	$(OPENROAD) $(LIB)/pdn.tcl -log $(FLOW_OUT)/logs/pdn.log

$(FLOW_OUT)/3_1_global_place.odb: $(FLOW_OUT)/global_place.key $(FLOW_OUT)/2_2_pdn.odb
	$(OPENROAD) $(LIB)/global_place.tcl -log $(FLOW_OUT)/logs/global_place.log

$(FLOW_OUT)/3_2_scan.odb: $(FLOW_OUT)/scan.key $(FLOW_OUT)/3_1_global_place.odb
	$(OPENROAD) $(LIB)/scan_stitch.tcl -log $(FLOW_OUT)/logs/scan.log

$(FLOW_OUT)/3_3_resize.odb: $(FLOW_OUT)/resize.key $(FLOW_OUT)/3_2_scan.odb
	$(OPENROAD) $(LIB)/resize.tcl -log $(FLOW_OUT)/logs/resize.log

$(FLOW_OUT)/3_4_detail_place.odb: $(FLOW_OUT)/detail_place.key $(FLOW_OUT)/3_3_resize.odb
	$(OPENROAD) $(LIB)/detail_place.tcl -log $(FLOW_OUT)/logs/detail_place.log

$(FLOW_OUT)/4_1_cts_trunk.odb: $(FLOW_OUT)/cts_trunk.key $(FLOW_OUT)/3_4_detail_place.odb
	$(OPENROAD) $(LIB)/cts_trunk.tcl -log $(FLOW_OUT)/logs/cts_trunk.log

$(FLOW_OUT)/4_2_cts.odb: $(FLOW_OUT)/cts.key $(FLOW_OUT)/4_1_cts_trunk.odb
	$(OPENROAD) $(LIB)/cts.tcl -log $(FLOW_OUT)/logs/cts.log

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_OUT)/global_route.key $(FLOW_OUT)/4_2_cts.odb
	$(OPENROAD) $(LIB)/global_route.tcl -log $(FLOW_OUT)/logs/global_route.log
	$(OPENROAD) $(LIB)/global_route_antenna.tcl -log $(FLOW_OUT)/logs/global_route_antenna.log
	$(OPENROAD) $(LIB)/global_route_diodes.tcl -log $(FLOW_OUT)/logs/global_route_diodes.log

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/detail_route.key $(FLOW_OUT)/5_1_global_route.odb
	$(OPENROAD) $(LIB)/detail_route.tcl -log $(FLOW_OUT)/logs/detail_route.log

# route repair
# The routed database is extracted with the kit's rules and timed with its Liberty. When a pin is over its
# slew or capacitance limit, an endpoint fails or a net breaks the antenna ratio, the ECO's round
# (eco/eco.tcl) runs on it with the kit as installed, reroutes only the nets it changes and repairs the
# nets over the antenna ratio in its antenna rounds. Each round's result is extracted and judged again,
# and another round follows while a miss remains, up to three (eco/rounds.sh). A database without misses
# passes unchanged.
ROUTE_REPAIR_OUT := $(FLOW_OUT)/route_repair
ROUTE_REPAIR_ENV = ECO_THREADS=8 KIT_UPDATE_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
    KIT_UPDATE_RCX=$(PDK_ROOT)/sky130A/libs.tech/openlane KIT_UPDATE_CAP_SCALE=1.0 ECO_CHANGE_LIMIT_PCT=5

$(FLOW_OUT)/5_3_route_repair.odb: $(FLOW_OUT)/route_repair.key $(FLOW_OUT)/5_2_route.odb
	rm -rf $(ROUTE_REPAIR_OUT)
	mkdir -p $(ROUTE_REPAIR_OUT)/logs
	ECO_OUT=$(ROUTE_REPAIR_OUT) $(OPENROAD) $(LIB)/route_repair_start.tcl -log $(ROUTE_REPAIR_OUT)/logs/start.log
	$(ROUTE_REPAIR_ENV) eco/rounds.sh $(ROUTE_REPAIR_OUT)/rounds $(ROUTE_REPAIR_OUT)/start.odb misses 3
	if [ "$$(cat $(ROUTE_REPAIR_OUT)/rounds/result)" = $(ROUTE_REPAIR_OUT)/start.odb ]; then \
	    cp $(FLOW_OUT)/5_2_route.odb $@.tmp; else cp "$$(cat $(ROUTE_REPAIR_OUT)/rounds/result)" $@.tmp; fi
	mv $@.tmp $@

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/final.key $(FLOW_OUT)/5_3_route_repair.odb
	$(OPENROAD) $(LIB)/final.tcl -log $(FLOW_OUT)/logs/final.log

# The stream holds the kit's cell and SRAM layouts, read in place.
STREAM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(MACROS),$(FLOW_VIEWS)/$(m).lef)
STREAM_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach m,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/gds.key $(FLOW_OUT)/6_final.odb
	$(PYTHON_EXE) $(LIB)/gds.py $(BLOCK) $(FLOW_OUT)/6_final.def $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FLOW_OUT)/6_final.tmp.gds "$(STREAM_LEFS)" "$(STREAM_GDS)" > $(FLOW_OUT)/logs/gds.log
	mv $(FLOW_OUT)/6_final.tmp.gds $@

# picture of the final layout for the run records
.PHONY: picture
picture: $(FLOW_OUT)/6_final.odb
	$(PYTHON_EXE) $(LIB)/layout_picture.py $(FLOW_OUT)/6_final.def $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    runs/layout.png "$(STREAM_LEFS)"

# checks on a stage database
# The check fails on a constraint that matches nothing, an unconstrained endpoint, a macro out of place
# and a supply pin off the grid.
STAGE_CHECK_DB ?= $(FLOW_OUT)/3_2_scan.odb
.PHONY: stage-check stage-check-bad
stage-check: $(STAGE_CHECK_DB)
	CHECK_STAGE_DB=$(STAGE_CHECK_DB) $(OPENROAD) $(LIB)/check_stage.tcl -log $(FLOW_OUT)/logs/stage_check.log

# The bad database has a macro past the core edge and a cell off the supply, and the bad SDC names a port
# that does not exist; the check must fail on each.
stage-check-bad: $(STAGE_CHECK_DB)
	BAD_SOURCE=$(STAGE_CHECK_DB) BAD_TARGET=$(FLOW_OUT)/stage_check_bad.odb $(OPENROAD) scripts/make_bad_stage_db.tcl > $(FLOW_OUT)/logs/stage_check_bad_make.log 2>&1
	! CHECK_STAGE_DB=$(FLOW_OUT)/stage_check_bad.odb $(OPENROAD) $(LIB)/check_stage.tcl -log $(FLOW_OUT)/logs/stage_check_bad.log > /dev/null 2>&1
	grep -q "lies outside the core" $(FLOW_OUT)/logs/stage_check_bad.log
	grep -q "is not on a supply net" $(FLOW_OUT)/logs/stage_check_bad.log
	sed '$$a set_input_delay 1.0 -clock clk_core [get_ports no_such_port]' $(BLOCK_DIR)/func.sdc > $(FLOW_OUT)/stage_check_bad.sdc
	! CHECK_STAGE_SDC=$(FLOW_OUT)/stage_check_bad.sdc CHECK_STAGE_DB=$(STAGE_CHECK_DB) $(OPENROAD) $(LIB)/check_stage.tcl -log $(FLOW_OUT)/logs/stage_check_bad_sdc.log > /dev/null 2>&1
	grep -q "func SDC: .*not found" $(FLOW_OUT)/logs/stage_check_bad_sdc.log
	@echo "stage check failed on the bad database as expected"

# sign-off
SIGNOFF := signoff run signoff/$(BLOCK).toml
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-frozen signoff-eco signoff-function signoff-early

# the whole sign-off, from a clean checkout: the frozen build through GDS, then its sign-off and the
# project's checks, and beside them the kit-update ECO on that database, then its own sign-off and checks
# The checks run whatever the verdicts. The target fails when any sign-off run or check fails.
signoff:
	rm -f $(SIGNOFF_STATUS)/*.status
	$(MAKE) $(FLOW_OUT)/6_final.gds power-sources-check
	$(MAKE) -j 2 signoff-frozen signoff-eco
	@for status in $(SIGNOFF_STATUS)/*.status; do echo "$$(basename $$status .status): exit $$(cat $$status)"; done
	@! grep -qv '^0$$' $(SIGNOFF_STATUS)/*.status

SIGNOFF_STATUS := build/signoff-status

$(SIGNOFF_STATUS):
	mkdir -p $@

# The frozen build's sign-off runs with the ECO round beside it, so the two share the cores.
signoff-frozen: | $(SIGNOFF_STATUS)
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/signoff_frozen.status
	$(MAKE) -k checks checks-bad rcx-timing; echo $$? > $(SIGNOFF_STATUS)/checks_frozen.status

# The ECO database's own sign-off, then every project check on it. The checks of RTL and netlist read the
# same files as the frozen build's; those of a database read the ECO's.
ECO_CHECKS = CHECKS_OUT=build/checks-eco CHECK_PLACED_DB=$(ECO_OUT)/6_final.odb CHECK_CTS_DB=$(ECO_OUT)/6_final.odb \
    CHECK_ROUTED_DB=$(ECO_OUT)/6_final.odb CHECK_SCAN_DB=$(ECO_OUT)/6_final.odb \
    CLOCK_TARGETS_RULES=$(KIT_UPDATE_RCX)/rules.openrcx.sky130A.max.calibre

signoff-eco: | $(SIGNOFF_STATUS)
	$(MAKE) eco; echo $$? > $(SIGNOFF_STATUS)/eco.status
	signoff run signoff/$(BLOCK)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); echo $$? > $(SIGNOFF_STATUS)/signoff_eco.status
	$(MAKE) -k $(ECO_CHECKS) checks checks-bad eco-check eco-check-bad kit-update-bad; \
	    echo $$? > $(SIGNOFF_STATUS)/checks_eco.status

signoff-function:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# feed points for the drop analysis
# The committed table is written from the grid, and the sign-off run stops if the grid has moved.
POWER_TOML := signoff/$(BLOCK).power.toml
.PHONY: power-sources power-sources-check
power-sources: $(FLOW_OUT)/2_2_pdn.odb
	POWER_DB=$< POWER_TOML=$(POWER_TOML) $(OPENROAD) scripts/power_sources.tcl
power-sources-check: $(FLOW_OUT)/2_2_pdn.odb
	POWER_DB=$< POWER_TOML=$(FLOW_OUT)/power.toml $(OPENROAD) scripts/power_sources.tcl
	cmp $(FLOW_OUT)/power.toml $(POWER_TOML)

signoff-early: $(FLOW_OUT)/3_2_scan.odb
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(FLOW_OUT)/3_2_scan.odb

# continuous integration: function, the flow through global placement, early constraints and the
# floorplan targets
.PHONY: ci
ci: signoff-function
	$(MAKE) check-bench_faults check-bench_faults-bad
	$(MAKE) scan
	$(MAKE) stage-check stage-check-bad
	$(MAKE) signoff-early
	$(MAKE) check-floorplan_targets-ci check-floorplan_targets-bad-ci

-include mk/checks.mk
-include mk/views.mk
-include mk/eco.mk
