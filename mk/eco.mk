ECO_OUT ?= $(FLOW_OUT)_eco
ECO_START ?= $(FLOW_OUT)/6_final.odb
ECO_THREADS ?= 6
KIT_UPDATE_OUT ?= build/kit_update

# the kit update
# It removes the cells that setup.tcl lists as banned and raises met1 to met4 capacitance per unit length
# by 12%. The ECO may change under 5% of the standard cells.
KIT_UPDATE_CAP_SCALE := 1.12
ECO_CHANGE_LIMIT_PCT := 5
KIT_UPDATE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_UPDATE_LIB := $(KIT_UPDATE_OUT)/lib
KIT_UPDATE_RCX := $(KIT_UPDATE_OUT)/rcx
KIT_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_UPDATE_BANNED = $(shell printf 'source $(BLOCK_DIR)/setup.tcl\nputs [join $$banned_cells]\n' | tclsh)

.PHONY: kit-update kit-update-bad eco eco-check eco-check-bad

kit-update: $(KIT_UPDATE_LIB)/checked $(KIT_UPDATE_RCX)/checked

$(KIT_UPDATE_OUT)/logs $(ECO_OUT)/logs:
	mkdir -p $@

# Liberty without the banned cells, and the lists of removed and offered cells
$(KIT_UPDATE_LIB)/checked: scripts/kit_update_liberty.py scripts/check_kit_update_liberty.sh $(BLOCK_DIR)/setup.tcl \
    | $(KIT_UPDATE_OUT)/logs
	$(CHECK_RUN) KIT_UPDATE_LIBERTY 600 $(KIT_UPDATE_OUT)/logs/liberty.log python3 scripts/kit_update_liberty.py \
	    --banned "$(KIT_UPDATE_BANNED)" --out $(KIT_UPDATE_LIB) \
	    $(foreach corner,$(KIT_UPDATE_CORNERS),$(KIT_CELL_LIBS)/sky130_fd_sc_hd__$(corner).lib)
	$(CHECK_RUN) KIT_UPDATE_LIBERTY 600 $(KIT_UPDATE_OUT)/logs/liberty_check.log \
	    scripts/check_kit_update_liberty.sh $(KIT_UPDATE_LIB)
	touch $@

# extraction rules for every RC corner, from the same scaling as check-rcx_rules
define kit_update_rcx
	$(CHECK_RUN) RCX_RULES 120 $(KIT_UPDATE_OUT)/logs/rcx_$(1).log python3 scripts/scale_rcx_rules.py \
	    --rules $(KIT_RCX_RULES).$(1).calibre --tech-lef $(CHECK_TECH_LEF) --factor $(KIT_UPDATE_CAP_SCALE) \
	    --out $(KIT_UPDATE_RCX)/rules.openrcx.sky130A.$(1).calibre
endef

$(KIT_UPDATE_RCX)/checked: scripts/scale_rcx_rules.py scripts/kit_update_rcx_compare.py scripts/check_kit_update_rcx.sh \
    | $(KIT_UPDATE_OUT)/logs
	mkdir -p $(KIT_UPDATE_RCX)
	$(call kit_update_rcx,max)
	$(call kit_update_rcx,nom)
	$(call kit_update_rcx,min)
	$(CHECK_RUN) KIT_UPDATE_RCX 300 $(KIT_UPDATE_OUT)/logs/rcx_check.log \
	    scripts/check_kit_update_rcx.sh $(KIT_UPDATE_RCX) $(KIT_UPDATE_CAP_SCALE)
	touch $@

# The bad inputs are the kit's own typical Liberty in place of the filtered one, and minimum-RC rules
# scaled by 1.10.
KIT_UPDATE_BAD := $(KIT_UPDATE_OUT)/bad

kit-update-bad: kit-update
	rm -rf $(KIT_UPDATE_BAD)
	mkdir -p $(KIT_UPDATE_BAD)/lib $(KIT_UPDATE_BAD)/rcx
	cp $(KIT_UPDATE_LIB)/*.lib $(KIT_UPDATE_LIB)/*.txt $(KIT_UPDATE_BAD)/lib/
	cp $(KIT_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT_UPDATE_BAD)/lib/
	$(EXPECT_FAIL) "banned cells still offered" $(CHECK_RUN) KIT_UPDATE_LIBERTY 600 $(KIT_UPDATE_OUT)/logs/liberty_bad.log \
	    scripts/check_kit_update_liberty.sh $(KIT_UPDATE_BAD)/lib
	cp $(KIT_UPDATE_RCX)/rules.* $(KIT_UPDATE_BAD)/rcx/
	python3 scripts/scale_rcx_rules.py --rules $(KIT_RCX_RULES).min.calibre --tech-lef $(CHECK_TECH_LEF) --factor 1.10 \
	    --out $(KIT_UPDATE_BAD)/rcx/rules.openrcx.sky130A.min.calibre > $(KIT_UPDATE_OUT)/logs/rcx_bad_scale.log
	$(EXPECT_FAIL) "capacitance scaled by" $(CHECK_RUN) KIT_UPDATE_RCX 300 $(KIT_UPDATE_OUT)/logs/rcx_bad.log \
	    scripts/check_kit_update_rcx.sh $(KIT_UPDATE_BAD)/rcx $(KIT_UPDATE_CAP_SCALE)
	@echo "both kit update checks failed on their bad inputs as expected"

# ECO on the signed database
# The signed database is read where it lies and never rebuilt from here, so the rounds follow its digest
# instead of the flow's stage keys. The first round always runs; each round's result is extracted with the
# update's rules and judged, and another round follows while a miss remains, up to three (eco/rounds.sh).
# The last round's database, its extraction and the snapshots of the first start and the last result are
# copied to the ECO's folder, which sign-off and the checks read.
ECO_ENV = ECO_THREADS=$(ECO_THREADS) KIT_UPDATE_LIB=$(KIT_UPDATE_LIB) KIT_UPDATE_RCX=$(KIT_UPDATE_RCX) \
    KIT_UPDATE_CAP_SCALE=$(KIT_UPDATE_CAP_SCALE) ECO_CHANGE_LIMIT_PCT=$(ECO_CHANGE_LIMIT_PCT)
ECO_RUN = ECO_START=$(ECO_START) ECO_OUT=$(ECO_OUT) $(ECO_ENV) $(OPENROAD)
ECO_EXTRACT_SCRIPTS := eco/common.tcl eco/compare.tcl $(COMMON)
ECO_SCRIPTS := $(ECO_EXTRACT_SCRIPTS) eco/fixes.tcl eco/antenna.tcl $(LIB)/clock_ndr.tcl eco/rounds.sh eco/misses.tcl

eco: $(ECO_OUT)/6_final.gds $(ECO_OUT)/final/ss.spef

$(ECO_OUT)/start.key: FORCE | $(ECO_OUT)/logs
	@test -f $(ECO_START) || { echo "missing $(ECO_START)"; exit 1; }
	@sha256sum $(ECO_START) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: start database changed"; fi

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/start.key eco/eco.tcl eco/extract.tcl $(ECO_SCRIPTS) $(KIT_UPDATE_LIB)/checked \
    $(KIT_UPDATE_RCX)/checked
	rm -rf $(ECO_OUT)/final $(ECO_OUT)/6_final.*
	$(ECO_ENV) eco/rounds.sh $(ECO_OUT)/rounds $(ECO_START) always 3
	result=$$(cat $(ECO_OUT)/rounds/result); judged=$$(cat $(ECO_OUT)/rounds/judged); round=$$(dirname $$result); \
	    cp $(ECO_OUT)/rounds/round1/start.snapshot $(ECO_OUT)/start.snapshot && \
	    cp $$round/final.snapshot $$round/6_final.def $$round/6_final.v $(ECO_OUT)/ && \
	    cp $$round/logs/eco.log $(ECO_OUT)/logs/eco.log && \
	    mkdir -p $(ECO_OUT)/final && cp $$judged/start/ss.spef $$judged/start/ff.spef $(ECO_OUT)/final/ && \
	    cp $$judged/logs/extract.log $(ECO_OUT)/logs/extract_final.log && \
	    cp $$result $(ECO_OUT)/6_final.odb.tmp && mv $(ECO_OUT)/6_final.odb.tmp $(ECO_OUT)/6_final.odb
	touch $(ECO_OUT)/final/ss.spef

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb $(LIB)/gds.py
	$(PYTHON_EXE) $(LIB)/gds.py $(BLOCK) $(ECO_OUT)/6_final.def $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	    $(ECO_OUT)/6_final.tmp.gds "$(STREAM_LEFS)" "$(STREAM_GDS)" > $(ECO_OUT)/logs/gds.log
	mv $(ECO_OUT)/6_final.tmp.gds $@

# timing of the ECO database on its own extraction: the rounds write it beside the database
$(ECO_OUT)/final/ss.spef: $(ECO_OUT)/6_final.odb
	test -f $@

# comparison with the start, which eco.tcl also makes before it writes the database
ECO_COMPARE = $(CHECK_RUN) ECO_COMPARE 300 $(ECO_OUT)/logs/$(1).log tclsh eco/compare.tcl $(ECO_OUT)/start.snapshot \
    $(2) $(ECO_CHANGE_LIMIT_PCT)

eco-check:
	$(call ECO_COMPARE,compare,$(ECO_OUT)/final.snapshot)

# The bad snapshots are copies of the start with one standard cell turned into buf_16, one macro moved by
# 1 um, and every 19th standard cell moved by one site.
ECO_BAD := $(ECO_OUT)/bad

eco-check-bad:
	mkdir -p $(ECO_BAD)
	awk '$$1 == "inst" && $$NF == "cell" && !done {$$3 = "sky130_fd_sc_hd__buf_16"; done = 1} 1' \
	    $(ECO_OUT)/start.snapshot > $(ECO_BAD)/banned.snapshot
	$(EXPECT_FAIL) "banned cells in the final design" $(call ECO_COMPARE,compare_banned,$(ECO_BAD)/banned.snapshot)
	awk '$$1 == "inst" && $$NF == "macro" && !done {$$4 += 1000; done = 1} 1' \
	    $(ECO_OUT)/start.snapshot > $(ECO_BAD)/macro.snapshot
	$(EXPECT_FAIL) "macros" $(call ECO_COMPARE,compare_macro,$(ECO_BAD)/macro.snapshot)
	awk '$$1 == "inst" && $$NF == "cell" && ++count % 19 == 0 {$$4 += 460} 1' \
	    $(ECO_OUT)/start.snapshot > $(ECO_BAD)/moved.snapshot
	$(EXPECT_FAIL) "standard cells changed" $(call ECO_COMPARE,compare_moved,$(ECO_BAD)/moved.snapshot)
	@echo "the ECO comparison failed on each bad snapshot as expected"

# hand-off views of the ECO database
# The same targets as the signed database's, on the ECO's database and stream, with the updated kit's
# Liberty and extraction rules; the macros keep their typical view at both corners.
ECO_HANDOFF = HANDOFF_OUT=$(ECO_OUT)/handoff HANDOFF_DB=$(ECO_OUT)/6_final.odb HANDOFF_GDS_SOURCE=$(ECO_OUT)/6_final.gds \
    HANDOFF_LIBS_ss="$(KIT_UPDATE_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(MACROS),$(FLOW_VIEWS)/$(m).lib)" \
    HANDOFF_LIBS_ff="$(KIT_UPDATE_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach m,$(MACROS),$(FLOW_VIEWS)/$(m).lib)" \
    HANDOFF_RCX_RULES_ss=$(KIT_UPDATE_RCX)/rules.openrcx.sky130A.max.calibre \
    HANDOFF_RCX_RULES_ff=$(KIT_UPDATE_RCX)/rules.openrcx.sky130A.min.calibre

.PHONY: handoff-eco handoff-eco-bad
handoff-eco: kit-update
	$(MAKE) $(ECO_HANDOFF) handoff

handoff-eco-bad: kit-update
	$(MAKE) $(ECO_HANDOFF) handoff-bad

# antenna rounds on a bad database
# The ECO database with its SRAM output buffer moved away from the macro, so that the read-data net breaks
# the antenna ratio. The check passes when check_antennas finds that net before the rounds and no net after
# them; ECO_ANTENNA_ROUNDS=0 skips the rounds, which must then fail it.
ECO_ANTENNA_OUT ?= $(ECO_OUT)/antenna_bad
ECO_ANTENNA_RUN = ECO_ANTENNA_OUT=$(ECO_ANTENNA_OUT) $(if $(ECO_ANTENNA_ROUNDS),ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)) $(ECO_RUN)

.PHONY: eco-antenna-bad
eco-antenna-bad: $(ECO_ANTENNA_OUT)/bad.odb
	$(CHECK_RUN) ECO_ANTENNA 10800 $(ECO_ANTENNA_OUT)/repair.log env ECO_ANTENNA_STEP=repair $(ECO_ANTENNA_RUN) eco/antenna_bad.tcl

$(ECO_ANTENNA_OUT)/bad.odb: $(ECO_OUT)/6_final.odb eco/antenna_bad.tcl eco/antenna.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_ANTENNA_OUT)
	ECO_ANTENNA_STEP=bad $(ECO_ANTENNA_RUN) eco/antenna_bad.tcl -log $(ECO_ANTENNA_OUT)/bad.log
