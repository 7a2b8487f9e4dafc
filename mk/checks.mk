CHECKS_OUT ?= build/checks
CHECK_RUN := scripts/run_check.sh
EXPECT_FAIL := scripts/expect_fail.sh
CHECK_OPENROAD := openroad -no_splash -exit
CHECK_NETLIST ?= $(FLOW_OUT)/1_synth.v
CHECK_FLOORPLAN_DB ?= $(FLOW_OUT)/2_1_floorplan.odb
CHECK_PLACED_DB ?= $(firstword $(wildcard $(FLOW_OUT)/3_4_detail_place.odb $(FLOW_OUT)/3_3_resize.odb \
    $(FLOW_OUT)/3_2_scan.odb $(FLOW_OUT)/2_2_pdn.odb) $(FLOW_OUT)/3_4_detail_place.odb)
CHECK_CTS_DB ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/4_2_cts.odb) $(FLOW_OUT)/4_2_cts.odb)
CHECK_ROUTED_DB ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/5_2_route.odb) $(FLOW_OUT)/5_2_route.odb)
CHECK_SCAN_DB ?= $(firstword $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/4_2_cts.odb \
    $(FLOW_OUT)/3_4_detail_place.odb $(FLOW_OUT)/3_3_resize.odb $(FLOW_OUT)/3_2_scan.odb) $(FLOW_OUT)/3_2_scan.odb)
CHECK_RCX_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

CHECK_NAMES := reset_x macro_inputs banned_cells floorplan_targets hold_share clock_report clock_targets rcx_rules scan_shift \
    shift_d_pins port0_read bench_faults

.PHONY: checks checks-bad $(addprefix check-,$(CHECK_NAMES)) $(addsuffix -bad,$(addprefix check-,$(CHECK_NAMES))) \
    check-floorplan_targets-ci check-floorplan_targets-bad-ci check-hold_share-fabricated rcx-timing

checks: $(addprefix check-,$(CHECK_NAMES))
checks-bad: $(addsuffix -bad,$(addprefix check-,$(CHECK_NAMES))) check-pending-bad

# open rows
# A miss whose check key (the check's name in lower case) stands in signoff/pending is printed as open and
# does not fail the target. The probe fails unless listed, and is listed as open once a row names it.
CHECK_PROBE := sh -c 'echo "PENDING_PROBE FAIL: probe miss"; exit 1'

check-pending-bad: | $(CHECKS_OUT)
	printf 'pending_probe probe row\n' > $(CHECKS_OUT)/pending_listed
	CHECK_PENDING=$(CHECKS_OUT)/pending_listed $(CHECK_RUN) PENDING_PROBE 10 $(CHECKS_OUT)/pending_listed.log $(CHECK_PROBE) \
	    | grep -q "PENDING_PROBE OPEN: listed"
	printf 'other_check other row\n' > $(CHECKS_OUT)/pending_unlisted
	! CHECK_PENDING=$(CHECKS_OUT)/pending_unlisted $(CHECK_RUN) PENDING_PROBE 10 $(CHECKS_OUT)/pending_unlisted.log \
	    $(CHECK_PROBE) > $(CHECKS_OUT)/pending_unlisted.out
	grep -q "PENDING_PROBE FAIL: probe miss" $(CHECKS_OUT)/pending_unlisted.out
	@echo "the probe was open when listed and failed when not"

$(CHECKS_OUT):
	mkdir -p $@

# reset
# The bad case drops the reset of CTRL from a copy of the register file.
CHECK_RESET_X_RTL := $(CHECKS_OUT)/reset_x_bad/core_regs.sv

check-reset_x: | $(CHECKS_OUT)
	$(CHECK_RUN) RESET_X 600 $(CHECKS_OUT)/reset_x.log scripts/check_reset_x.sh $(CHECKS_OUT)/reset_x $(RTL_FILES)

check-reset_x-bad: | $(CHECKS_OUT)
	mkdir -p $(dir $(CHECK_RESET_X_RTL))
	sed "/^      control <= '0;$$/d" rtl/core_regs.sv > $(CHECK_RESET_X_RTL)
	test $$(diff rtl/core_regs.sv $(CHECK_RESET_X_RTL) | grep -c '^<') -eq 1
	$(EXPECT_FAIL) "unknown outputs or reads" $(CHECK_RUN) RESET_X 600 $(CHECKS_OUT)/reset_x_bad.log \
	    scripts/check_reset_x.sh $(CHECKS_OUT)/reset_x_bad $(subst rtl/core_regs.sv,$(CHECK_RESET_X_RTL),$(RTL_FILES))

# registers into the SRAMs
check-macro_inputs: | $(CHECKS_OUT)
	CHECK_NETLIST=$(CHECK_NETLIST) $(CHECK_RUN) MACRO_INPUTS 300 $(CHECKS_OUT)/macro_inputs.log \
	    $(CHECK_OPENROAD) scripts/check_macro_inputs.tcl

check-macro_inputs-bad: | $(CHECKS_OUT)
	python3 scripts/make_bad_netlist.py async_flop $(CHECK_NETLIST) $(CHECKS_OUT)/macro_inputs_bad.v
	CHECK_NETLIST=$(CHECKS_OUT)/macro_inputs_bad.v $(EXPECT_FAIL) "asynchronous set or clear drive SRAM inputs" \
	    $(CHECK_RUN) MACRO_INPUTS 300 $(CHECKS_OUT)/macro_inputs_bad.log $(CHECK_OPENROAD) scripts/check_macro_inputs.tcl
	python3 scripts/make_bad_netlist.py async_cone $(CHECK_NETLIST) $(CHECKS_OUT)/macro_inputs_cone_bad.v
	CHECK_NETLIST=$(CHECKS_OUT)/macro_inputs_cone_bad.v $(EXPECT_FAIL) "lie in the enable or data cones" \
	    $(CHECK_RUN) MACRO_INPUTS 300 $(CHECKS_OUT)/macro_inputs_cone_bad.log $(CHECK_OPENROAD) scripts/check_macro_inputs.tcl

# banned and delay cells, on the netlist and on the placed and routed databases
check-banned_cells: | $(CHECKS_OUT)
	CHECK_DESIGN=$(CHECK_NETLIST) $(CHECK_RUN) BANNED_CELLS 300 $(CHECKS_OUT)/banned_cells.log \
	    $(CHECK_OPENROAD) scripts/check_banned_cells.tcl
	CHECK_DESIGN=$(CHECK_PLACED_DB) $(CHECK_RUN) BANNED_CELLS 300 $(CHECKS_OUT)/banned_cells_odb.log \
	    $(CHECK_OPENROAD) scripts/check_banned_cells.tcl
	CHECK_DESIGN=$(CHECK_ROUTED_DB) $(CHECK_RUN) BANNED_CELLS 300 $(CHECKS_OUT)/banned_cells_routed.log \
	    $(CHECK_OPENROAD) scripts/check_banned_cells.tcl

# The bad netlists carry one buf_16 and one clkdlybuf4s50_1 in place of a buf_2.
check-banned_cells-bad: | $(CHECKS_OUT)
	python3 scripts/make_bad_netlist.py banned_cell $(CHECK_NETLIST) $(CHECKS_OUT)/banned_cells_bad.v
	CHECK_DESIGN=$(CHECKS_OUT)/banned_cells_bad.v $(EXPECT_FAIL) "1 banned cells and 0 delay cells in" \
	    $(CHECK_RUN) BANNED_CELLS 300 $(CHECKS_OUT)/banned_cells_bad.log $(CHECK_OPENROAD) scripts/check_banned_cells.tcl
	python3 scripts/make_bad_netlist.py delay_cell $(CHECK_NETLIST) $(CHECKS_OUT)/delay_cells_bad.v
	CHECK_DESIGN=$(CHECKS_OUT)/delay_cells_bad.v $(EXPECT_FAIL) "0 banned cells and 1 delay cells in" \
	    $(CHECK_RUN) BANNED_CELLS 300 $(CHECKS_OUT)/delay_cells_bad.log $(CHECK_OPENROAD) scripts/check_banned_cells.tcl

# floorplan
# The CI builds the flow up to the scan stage, so its targets take that database.
define floorplan_check
	CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_DB=$(1) $(CHECK_RUN) FLOORPLAN_TARGETS 300 $(CHECKS_OUT)/floorplan.log \
	    $(CHECK_OPENROAD) scripts/check_floorplan.tcl
endef

define floorplan_check_bad
	BAD_KIND=rotate_macro BAD_SOURCE=$(1) BAD_TARGET=$(CHECKS_OUT)/floorplan_bad.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/floorplan_bad_make.log 2>&1
	CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_DB=$(CHECKS_OUT)/floorplan_bad.odb $(EXPECT_FAIL) "orientation" \
	    $(CHECK_RUN) FLOORPLAN_TARGETS 300 $(CHECKS_OUT)/floorplan_bad.log $(CHECK_OPENROAD) scripts/check_floorplan.tcl
endef

check-floorplan_targets: | $(CHECKS_OUT)
	$(call floorplan_check,$(CHECK_PLACED_DB))

check-floorplan_targets-bad: | $(CHECKS_OUT)
	$(call floorplan_check_bad,$(CHECK_PLACED_DB))

check-floorplan_targets-ci: | $(CHECKS_OUT)
	$(call floorplan_check,$(FLOW_OUT)/3_2_scan.odb)

check-floorplan_targets-bad-ci: | $(CHECKS_OUT)
	$(call floorplan_check_bad,$(FLOW_OUT)/3_2_scan.odb)

# hold buffers
# Until the tree exists, the fabricated cases add buffers named as the hold repair names them.
CHECK_HOLD_SOURCE ?= $(firstword $(wildcard $(CHECK_CTS_DB)) $(CHECK_PLACED_DB))

check-hold_share: | $(CHECKS_OUT)
	CHECK_DB=$(CHECK_CTS_DB) $(CHECK_RUN) HOLD_SHARE 300 $(CHECKS_OUT)/hold_share.log \
	    $(CHECK_OPENROAD) scripts/check_hold_share.tcl

check-hold_share-fabricated: | $(CHECKS_OUT)
	BAD_KIND=hold_buffers BAD_SHARE=0.03 BAD_SOURCE=$(CHECK_HOLD_SOURCE) BAD_TARGET=$(CHECKS_OUT)/hold_share_fabricated.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/hold_share_fabricated_make.log 2>&1
	CHECK_DB=$(CHECKS_OUT)/hold_share_fabricated.odb $(CHECK_RUN) HOLD_SHARE 300 $(CHECKS_OUT)/hold_share_fabricated.log \
	    $(CHECK_OPENROAD) scripts/check_hold_share.tcl

check-hold_share-bad: | $(CHECKS_OUT)
	BAD_KIND=hold_buffers BAD_SHARE=0.09 BAD_SOURCE=$(CHECK_HOLD_SOURCE) BAD_TARGET=$(CHECKS_OUT)/hold_share_bad.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/hold_share_bad_make.log 2>&1
	CHECK_DB=$(CHECKS_OUT)/hold_share_bad.odb $(EXPECT_FAIL) "of the cell area, limit 8%" \
	    $(CHECK_RUN) HOLD_SHARE 300 $(CHECKS_OUT)/hold_share_bad.log $(CHECK_OPENROAD) scripts/check_hold_share.tcl

# port-0 host reads
# The multicycle from the SRAMs to the host read capture rests on this check. The sign-off bench may not
# probe inside the design, so the check builds the bench with its own design copy.
check-port0_read: | $(CHECKS_OUT)
	$(CHECK_RUN) PORT0_READ 1800 $(CHECKS_OUT)/port0_read.log scripts/check_port0_read.sh $(CHECKS_OUT)/port0_read

# Each patch must fail the check with its own message. All of them run, and one that passes fails the target.
PORT0_READ_PATCHES := $(addprefix tests/cases/port0_,$(addsuffix .patch,capture_early capture_late second_access \
    spur_capture_early spur_capture_late spur_second_access gate_open))

check-port0_read-bad: | $(CHECKS_OUT)
	status=0; for patch in $(PORT0_READ_PATCHES); do \
	    name=$$(basename $$patch .patch); \
	    $(CHECK_RUN) PORT0_READ 1800 $(CHECKS_OUT)/port0_read_bad/$$name.log \
	        scripts/check_port0_read.sh $(CHECKS_OUT)/port0_read_bad/$$name $$patch || status=1; \
	done; exit $$status

# one-line RTL faults that the bench must see at the ports of chador_dif, each with the bench entry and case
# that see it. The bad case changes only a comment, which no entry can see.
BENCH_FAULT_ENTRY := "+test=saturation,notch_rails" notch_rails

check-bench_faults: | $(CHECKS_OUT)
	$(CHECK_RUN) BENCH_FAULT 900 $(CHECKS_OUT)/bench_faults/notch_low_rail.log scripts/check_bench_fault.sh \
	    $(CHECKS_OUT)/bench_faults/notch_low_rail tests/cases/fault_notch_low_rail.patch $(BENCH_FAULT_ENTRY)

check-bench_faults-bad: | $(CHECKS_OUT)
	$(EXPECT_FAIL) "the bench passed with fault_comment_only.patch" $(CHECK_RUN) BENCH_FAULT 900 \
	    $(CHECKS_OUT)/bench_faults/comment_only.log scripts/check_bench_fault.sh \
	    $(CHECKS_OUT)/bench_faults/comment_only tests/cases/fault_comment_only.patch $(BENCH_FAULT_ENTRY)

# clock trees
# The bad case clocks one ADC capture register through eight extra buffers.
check-clock_report: | $(CHECKS_OUT)
	CHECK_DB=$(CHECK_CTS_DB) $(CHECK_RUN) CLOCK_REPORT 300 $(CHECKS_OUT)/clock_report.log \
	    $(CHECK_OPENROAD) scripts/check_clock_report.tcl

check-clock_report-bad: | $(CHECKS_OUT)
	BAD_KIND=clock_detour BAD_SOURCE=$(CHECK_CTS_DB) BAD_TARGET=$(CHECKS_OUT)/clock_report_bad.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/clock_report_bad_make.log 2>&1
	CHECK_DB=$(CHECKS_OUT)/clock_report_bad.odb $(EXPECT_FAIL) "further from the mean clock arrival" \
	    $(CHECK_RUN) CLOCK_REPORT 300 $(CHECKS_OUT)/clock_report_bad.log $(CHECK_OPENROAD) scripts/check_clock_report.tcl

# clk_core's mean arrival and spread at ss on extracted wires, the delayed group aside (doc/plan.rst)
# The bad database clocks one register through eight clkbuf_1.
CLOCK_TARGETS_RULES ?= $(CHECK_RCX_RULES)
export CLOCK_MEAN_TARGET := 3.5
export CLOCK_SPREAD_TARGET := 0.5

check-clock_targets: | $(CHECKS_OUT)
	CHECK_DB=$(CHECK_ROUTED_DB) CHECK_RCX_RULES=$(CLOCK_TARGETS_RULES) CHECK_SPEF=$(CHECKS_OUT)/clock_targets.spef \
	    $(CHECK_RUN) CLOCK_TARGETS 900 $(CHECKS_OUT)/clock_targets.log \
	    $(CHECK_OPENROAD) scripts/check_clock_targets.tcl

check-clock_targets-bad: | $(CHECKS_OUT)
	BAD_KIND=clock_detour BAD_SOURCE=$(CHECK_ROUTED_DB) BAD_TARGET=$(CHECKS_OUT)/clock_targets_bad.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/clock_targets_bad_make.log 2>&1
	CHECK_DB=$(CHECKS_OUT)/clock_targets_bad.odb CHECK_RCX_RULES=$(CLOCK_TARGETS_RULES) \
	    CHECK_SPEF=$(CHECKS_OUT)/clock_targets_bad.spef $(EXPECT_FAIL) "spread" \
	    $(CHECK_RUN) CLOCK_TARGETS 900 $(CHECKS_OUT)/clock_targets_bad.log $(CHECK_OPENROAD) scripts/check_clock_targets.tcl

# extraction rules with 12% more capacitance on met1 to met4
CHECK_RCX_SCALED := $(CHECKS_OUT)/rcx/rcx_patterns_cap112.rules
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

check-rcx_rules: | $(CHECKS_OUT)
	mkdir -p $(dir $(CHECK_RCX_SCALED))
	$(CHECK_RUN) RCX_RULES 120 $(CHECKS_OUT)/rcx_rules.log \
	    python3 scripts/scale_rcx_rules.py --rules $(CHECK_RCX_RULES) --tech-lef $(CHECK_TECH_LEF) --out $(CHECK_RCX_SCALED)

check-rcx_rules-bad: | $(CHECKS_OUT)
	mkdir -p $(CHECKS_OUT)/rcx
	awk '/^Metal [2-5] /{skip=1} /^Metal [16] /{skip=0} !skip' $(CHECK_RCX_RULES) > $(CHECKS_OUT)/rcx/no_met1_met4.rules
	$(EXPECT_FAIL) "no capacitance table to scale" $(CHECK_RUN) RCX_RULES 120 $(CHECKS_OUT)/rcx_rules_bad.log \
	    python3 scripts/scale_rcx_rules.py --rules $(CHECKS_OUT)/rcx/no_met1_met4.rules --tech-lef $(CHECK_TECH_LEF) \
	    --out $(CHECKS_OUT)/rcx/no_met1_met4_scaled.rules

rcx-timing: check-rcx_rules
	CHECK_DB=$(CHECK_ROUTED_DB) RCX_RULES_SCALED=$(CHECK_RCX_SCALED) RCX_SPEF=$(CHECKS_OUT)/rcx/chador_dif_cap112.spef \
	    $(CHECK_RUN) RCX_TIMING 1800 $(CHECKS_OUT)/rcx_timing.log $(CHECK_OPENROAD) scripts/rcx_timing.tcl

# scan shift
check-scan_shift: | $(CHECKS_OUT)
	$(CHECK_RUN) SCAN_SHIFT 900 $(CHECKS_OUT)/scan_shift.log scripts/check_scan_shift.sh $(CHECKS_OUT)/scan_shift $(CHECK_SCAN_DB)

check-scan_shift-bad: | $(CHECKS_OUT)
	mkdir -p $(CHECKS_OUT)/scan_shift_bad
	NETLIST_DB=$(CHECK_SCAN_DB) NETLIST_OUT=$(CHECKS_OUT)/scan_shift_bad/scan.v \
	    $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_OUT)/scan_shift_bad/write_netlist.log 2>&1
	python3 scripts/make_bad_netlist.py cut_chain $(CHECKS_OUT)/scan_shift_bad/scan.v $(CHECKS_OUT)/scan_shift_bad/cut.v
	$(EXPECT_FAIL) "pattern not intact" $(CHECK_RUN) SCAN_SHIFT 900 $(CHECKS_OUT)/scan_shift_bad.log \
	    scripts/check_scan_shift.sh $(CHECKS_OUT)/scan_shift_bad $(CHECKS_OUT)/scan_shift_bad/cut.v
	python3 scripts/make_bad_netlist.py closed_gate $(CHECKS_OUT)/scan_shift_bad/scan.v $(CHECKS_OUT)/scan_shift_bad/closed.v
	$(EXPECT_FAIL) "pattern not intact" $(CHECK_RUN) SCAN_SHIFT 900 $(CHECKS_OUT)/scan_shift_bad_gate.log \
	    scripts/check_scan_shift.sh $(CHECKS_OUT)/scan_shift_bad_gate $(CHECKS_OUT)/scan_shift_bad/closed.v

# functional D pins in shift
# The shift SDC cuts hold to every functional D pin. This proves that each such pin is on a scan flop whose
# SCE comes from scan_en, and that the flop's next state does not depend on D while SCE is 1.
CHECK_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

define shift_d_pins_check
	CHECK_DB=$(1) CHECK_MASTERS=$(CHECKS_OUT)/$(2)_masters.txt $(CHECK_RUN) SHIFT_D_PINS 600 $(CHECKS_OUT)/$(2).log \
	    $(CHECK_OPENROAD) scripts/check_shift_d_pins.tcl
	$(CHECK_RUN) SHIFT_D_PINS 120 $(CHECKS_OUT)/$(2)_masters.log \
	    python3 scripts/shift_d_masters.py $(CHECK_SLOW_LIB) $(CHECKS_OUT)/$(2)_masters.txt
endef

check-shift_d_pins: | $(CHECKS_OUT)
	$(call shift_d_pins_check,$(CHECK_ROUTED_DB),shift_d_pins)

# The bad cases tie one flop's SCE low, and give the proof a plain flop with no scan input.
check-shift_d_pins-bad: | $(CHECKS_OUT)
	BAD_KIND=tied_scan_enable BAD_SOURCE=$(CHECK_ROUTED_DB) BAD_TARGET=$(CHECKS_OUT)/shift_d_pins_bad.odb \
	    $(CHECK_OPENROAD) scripts/make_bad_database.tcl > $(CHECKS_OUT)/shift_d_pins_bad_make.log 2>&1
	CHECK_DB=$(CHECKS_OUT)/shift_d_pins_bad.odb CHECK_MASTERS=$(CHECKS_OUT)/shift_d_pins_bad_masters.txt \
	    $(EXPECT_FAIL) "capture it in shift" $(CHECK_RUN) SHIFT_D_PINS 600 $(CHECKS_OUT)/shift_d_pins_bad.log \
	    $(CHECK_OPENROAD) scripts/check_shift_d_pins.tcl
	echo sky130_fd_sc_hd__dfxtp_1 > $(CHECKS_OUT)/shift_d_pins_plain_masters.txt
	$(EXPECT_FAIL) "capture D in shift" $(CHECK_RUN) SHIFT_D_PINS 120 $(CHECKS_OUT)/shift_d_pins_plain.log \
	    python3 scripts/shift_d_masters.py $(CHECK_SLOW_LIB) $(CHECKS_OUT)/shift_d_pins_plain_masters.txt
