# ==============================================================================
# Makefile  Synthesis and layout stages of zydeco_psq
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

BUILD       ?= build/zydeco_psq
NUM_CORES   ?= 4
SDC_FILE    ?= constraints/func.sdc
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk

export FLOW_HOME PDK_ROOT SDC_FILE
export BUILD    := $(BUILD)
export FLOW_DIR := $(CURDIR)/flow

.DEFAULT_GOAL := synth

OPENROAD    := openroad -no_init -threads $(NUM_CORES) -exit
RTL_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# A stage is redone when the content of an input changes, not its date. Each
# source file stands for itself through a digest that is rewritten only when
# the content changes.
STAMPS := $(BUILD)/stamps
stamp   = $(patsubst %,$(STAMPS)/%.sha1,$(1))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

FORCE:

FLOW_COMMON := $(call stamp,flow/settings.tcl flow/libraries.tcl flow/common.tcl)
SDC_FILES   := $(call stamp,$(SDC_FILE) constraints/common.sdc)

# Stamps are kept between runs.
.PRECIOUS: $(STAMPS)/%.sha1

.PHONY: FORCE synth floorplan scan pdn global_place place cts route eco final gds report image image-final \
        check-floorplan check-floorplan-cases ci-flow ci clean-layout

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_WORK := $(abspath $(BUILD))/synth
SYNTH_OUT  := $(SYNTH_WORK)/results/ihp-sg13g2/zydeco_psq/base/1_2_yosys.v

synth: $(BUILD)/synth/1_synth.v

$(BUILD)/synth/1_synth.v: $(call stamp,$(RTL_FILES) flow/config.mk) $(SDC_FILES)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(SYNTH_WORK) NUM_CORES=$(NUM_CORES) synth
	cp $(SYNTH_OUT) $@

# ------------------------------------------------------------------------------
# Layout stages, one database each
# ------------------------------------------------------------------------------
floorplan:    $(BUILD)/floorplan/2_floorplan.odb
scan:         $(BUILD)/scan/3_scan.odb
pdn:          $(BUILD)/pdn/4_pdn.odb
global_place: $(BUILD)/place/5_1_global_place.odb
place:        $(BUILD)/place/5_place.odb $(BUILD)/reports/place.png

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/synth/1_synth.v $(call stamp,flow/floorplan.tcl) $(FLOW_COMMON)
	mkdir -p $(@D) $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log

$(BUILD)/scan/3_scan.odb: $(BUILD)/floorplan/2_floorplan.odb $(call stamp,flow/scan.tcl) $(FLOW_COMMON)
	mkdir -p $(@D) $(BUILD)/logs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log

$(BUILD)/pdn/4_pdn.odb: $(BUILD)/scan/3_scan.odb $(call stamp,flow/pdn.tcl) $(FLOW_COMMON)
	mkdir -p $(@D) $(BUILD)/logs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/4_pdn.log

$(BUILD)/place/5_1_global_place.odb: $(BUILD)/pdn/4_pdn.odb \
        $(call stamp,flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl) $(SDC_FILES) $(FLOW_COMMON)
	mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(BUILD)/logs/5_1_global_place.log

$(BUILD)/place/5_place.odb: $(BUILD)/place/5_1_global_place.odb \
        $(call stamp,flow/place.tcl flow/report_place.tcl) $(SDC_FILES) $(FLOW_COMMON)
	mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/5_place.log

# ------------------------------------------------------------------------------
# Picture of the placed chip
# ------------------------------------------------------------------------------
image: $(BUILD)/reports/place.png

$(BUILD)/reports/place.png: $(BUILD)/place/5_place.odb $(call stamp,flow/layout_shapes.tcl flow/layout_image.py)
	$(OPENROAD) flow/layout_shapes.tcl > $(BUILD)/logs/layout_shapes.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/layout_image.py \
	    -rd shape_file=$(BUILD)/reports/place_shapes.txt -rd png_file=$@

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------
# Utilization is judged on the placed database, and a routed CHECK_ODB
# reports its own figure beside it.
CHECK_ODB  ?= $(BUILD)/place/5_place.odb
PLACED_ODB ?= $(BUILD)/place/5_place.odb
SETTINGS   ?= flow/settings.tcl

check-floorplan: $(CHECK_ODB) $(PLACED_ODB)
	mkdir -p $(BUILD)/logs
	CHECK_ODB=$(CHECK_ODB) PLACED_ODB=$(PLACED_ODB) SETTINGS=$(SETTINGS) $(OPENROAD) flow/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/logs/check_floorplan.log

# Each case must make the check fail.
CASES     := $(BUILD)/cases
CASE_BASE ?= $(BUILD)/place/5_place.odb

check-floorplan-cases: $(CASE_BASE)
	mkdir -p $(CASES)
	CHECK_ODB=$(CASE_BASE) CASE_ODB=$(CASES)/notch_cell.odb $(OPENROAD) tests/cases/notch_cell.tcl \
	    > $(CASES)/notch_cell.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CASES)/notch_cell.odb \
	    > $(CASES)/notch_cell_check.log 2>&1
	grep "^FAIL  no cell in the notch" $(CASES)/notch_cell_check.log
	CHECK_ODB=$(CASE_BASE) CASE_ODB=$(CASES)/notch_wire.odb $(OPENROAD) tests/cases/notch_wire.tcl \
	    > $(CASES)/notch_wire.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CASES)/notch_wire.odb \
	    > $(CASES)/notch_wire_check.log 2>&1
	grep "^FAIL  no wire or strap in the notch *3 wire " $(CASES)/notch_wire_check.log
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CASE_BASE) \
	    SETTINGS=tests/cases/wrong_layer_settings.tcl > $(CASES)/wrong_layer_check.log 2>&1
	grep "^FAIL  signal layers within Metal1-Metal5" $(CASES)/wrong_layer_check.log
	CHECK_ODB=$(CASE_BASE) CASE_ODB=$(CASES)/spare_group_removed.odb $(OPENROAD) tests/cases/spare_group_removed.tcl \
	    > $(CASES)/spare_group_removed.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CASES)/spare_group_removed.odb \
	    > $(CASES)/spare_group_removed_check.log 2>&1
	grep "^FAIL  spare groups complete .* missing" $(CASES)/spare_group_removed_check.log
	grep "^FAIL  spare coverage within 200 um" $(CASES)/spare_group_removed_check.log
	CHECK_ODB=$(CASE_BASE) CASE_ODB=$(CASES)/revision_alternate_removed.odb \
	    $(OPENROAD) tests/cases/revision_alternate_removed.tcl > $(CASES)/revision_alternate_removed.log 2>&1
	! $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(CASES)/revision_alternate_removed.odb \
	    > $(CASES)/revision_alternate_removed_check.log 2>&1
	grep "^FAIL  revision pairs present .*bit 5 no u_alternate" $(CASES)/revision_alternate_removed_check.log
	@echo "check-floorplan fails on every case"

# ------------------------------------------------------------------------------
# Synthesis through detailed placement for continuous integration
# ------------------------------------------------------------------------------
ci-flow: $(BUILD)/place/5_place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD)/place/5_place.odb

# The test command: the function checks of sign-off with coverage, the flow
# through detailed placement with its floorplan check and failing cases, the
# scan shift and four-state simulations, and the early sign-off of the placed
# database. Global placement leaves cells overlapping the notch's edge until
# legalization, so the check reads the legal database.
SIGNOFF         := signoff run signoff/zydeco_psq.toml -j $(NUM_CORES)
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	$(SIGNOFF) --only $(FUNCTION_CHECKS) --out build/signoff/ci_function
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory check-floorplan-cases CASE_BASE=$(BUILD)/place/5_place.odb
	$(MAKE) --no-print-directory sim-scan SCAN_ODB=$(BUILD)/place/5_place.odb
	$(MAKE) --no-print-directory sim-four-state
	$(MAKE) --no-print-directory check-antenna-gds-case
	$(SIGNOFF) --early $(BUILD)/place/5_place.odb --out build/signoff/ci_early

clean-layout:
	rm -rf $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	    $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/final $(BUILD)/reports $(BUILD)/logs

# ------------------------------------------------------------------------------
# Clock tree, routing and final database
# ------------------------------------------------------------------------------
# The tree is built and balanced at the slow corner alone, since with both
# corners loaded the arrivals mix them. Repair then loads both corners, and
# each report is taken one corner a session.
CORNERS     ?= slow fast
FLOW_LATE   := $(call stamp,flow/settings.tcl flow/corners.tcl flow/common.tcl)
export CORNERS

cts:   $(BUILD)/cts/6_cts.odb
route: $(BUILD)/route/7_route.odb
eco:   $(BUILD)/eco3/8_eco.odb
final: $(BUILD)/final/final.odb
gds:   $(BUILD)/final/final.gds

$(BUILD)/cts/6_cts.odb: $(BUILD)/place/5_place.odb $(SDC_FILES) $(FLOW_LATE) \
        $(call stamp,flow/cts.tcl flow/clock_balance.tcl flow/cts_repair.tcl flow/output_hold.tcl \
                     flow/report_timing.tcl)
	mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	CORNERS=slow $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_0_tree.log
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/6_1_cts.log
	CORNERS=fast $(OPENROAD) flow/output_hold.tcl 2>&1 | tee $(BUILD)/logs/6_2_output_hold.log
	$(MAKE) --no-print-directory report STAGE=cts

# Each corner's parasitics come from one nominal extraction with the
# capacitance scaled, as sign-off's do.
extract = EXTRACT_ODB=$(1) EXTRACT_DIR=$(2) EXTRACT_CORNERS="$(3)" $(OPENROAD) flow/extract.tcl \
              > $(BUILD)/logs/$(4).log 2>&1 || { tail -5 $(BUILD)/logs/$(4).log; exit 1; }

$(BUILD)/route/7_route.odb: $(BUILD)/cts/6_cts.odb $(call stamp,flow/route.tcl flow/macro_diodes.tcl flow/extract.tcl) \
        $(SDC_FILES) \
        $(FLOW_LATE)
	mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/7_route.log
	$(call extract,$@,$(@D),slow fast,7_1_extract)
	$(MAKE) --no-print-directory report STAGE=route

# An ECO round balances the clock trees again and repairs setup and slew on
# the slow corner's extracted parasitics, then hold in every mode with both
# corners loaded, each mode in a session of its own, then the outputs' hold
# at the fast corner alone, with a margin of 0.05 ns. The edited database
# is then routed again without repair of its own, on the routes of every
# net whose pins are unchanged. The second round starts from the first
# round's routed and extracted result, whose reroute moves the clocks of
# the nets that it changed.
ECO_HOLD_MARGIN ?= 0.05
# The decap placed by the last round's reroute adds to the capacitance of the
# nets routed beside it (run 019: 0.150 ns on a ten-stage path), so that
# round repairs setup to this margin instead of the 0.10 ns of settings.tcl.
ECO_DECAP_SETUP_MARGIN ?= 0.25
ECO_MODES       := func shift mbist
ECO_INPUTS      := $(SDC_FILES) $(FLOW_LATE) \
                   $(call stamp,flow/extract.tcl flow/eco.tcl flow/eco_hold.tcl flow/clock_balance.tcl \
                                flow/route.tcl flow/macro_diodes.tcl flow/net_pins.tcl $(patsubst %,constraints/%.sdc,$(ECO_MODES)))

# $(1) mode, $(2) corners, $(3) input, $(4) output, $(5) parasitics folder, $(6) log
eco_hold = HOLD_MODE=$(1) CORNERS="$(2)" HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_INPUT=$(3) HOLD_OUTPUT=$(4) \
               HOLD_SPEF_DIR=$(5) $(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(BUILD)/logs/$(6).log

# $(1) routed database, $(2) its parasitics folder, $(3) the round's folder,
# $(4) 1 to move leaf buffers and balance the clocks, 0 to repair only,
# $(5) 1 to place the decap before the reroute, with the wider setup margin
define eco_round
	mkdir -p $(3) $(BUILD)/logs $(BUILD)/reports
	ECO_ODB=$(1) ECO_SPEF_DIR=$(2) ECO_DIR=$(3) ECO_CLOCKS=$(4) CORNERS=slow \
	    $(if $(filter 1,$(5)),ECO_SETUP_MARGIN=$(ECO_DECAP_SETUP_MARGIN)) $(OPENROAD) flow/eco.tcl 2>&1 \
	    | tee $(BUILD)/logs/$(notdir $(3))_0_edits.log
	$(call eco_hold,func,slow fast,$(3)/8_0_edits.odb,$(3)/8_1_hold_func.odb,$(2),$(notdir $(3))_1_hold_func)
	$(call eco_hold,shift,slow fast,$(3)/8_1_hold_func.odb,$(3)/8_1_hold_shift.odb,$(2),$(notdir $(3))_1_hold_shift)
	$(call eco_hold,mbist,slow fast,$(3)/8_1_hold_shift.odb,$(3)/8_1_hold_mbist.odb,$(2),$(notdir $(3))_1_hold_mbist)
	$(call eco_hold,func,fast,$(3)/8_1_hold_mbist.odb,$(3)/8_1_outputs_func.odb,$(2),$(notdir $(3))_1_outputs_func)
	$(call eco_hold,shift,fast,$(3)/8_1_outputs_func.odb,$(3)/8_1_outputs_shift.odb,$(2),$(notdir $(3))_1_outputs_shift)
	ROUTE_INPUT=$(3)/8_1_outputs_shift.odb ROUTE_DIR=$(3) ROUTE_REPAIR=0 ROUTE_PINS=$(3)/routed_pins.txt \
	    ROUTE_DECAP=$(5) \
	    $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/logs/$(notdir $(3))_2_route.log
	cp $(3)/7_route.odb $(3)/8_eco.odb
	$(call extract,$(3)/8_eco.odb,$(3),slow fast,$(notdir $(3))_3_extract)
endef

$(BUILD)/eco/8_eco.odb: $(BUILD)/route/7_route.odb $(ECO_INPUTS)
	$(call eco_round,$<,$(BUILD)/route,$(@D),1,0)
	$(MAKE) --no-print-directory report STAGE=eco

$(BUILD)/eco2/8_eco.odb: $(BUILD)/eco/8_eco.odb $(ECO_INPUTS)
	$(call eco_round,$<,$(BUILD)/eco,$(@D),1,0)
	$(MAKE) --no-print-directory report STAGE=eco2

# The last round repairs what the second round's reroute left, and leaves
# the clock trees alone. Its reroute places the decap.
$(BUILD)/eco3/8_eco.odb: $(BUILD)/eco2/8_eco.odb $(ECO_INPUTS)
	$(call eco_round,$<,$(BUILD)/eco2,$(@D),0,1)
	$(MAKE) --no-print-directory report STAGE=eco3

$(BUILD)/final/final.odb: $(BUILD)/eco3/8_eco.odb $(call stamp,flow/final.tcl flow/extract.tcl) $(SDC_FILES) \
        $(FLOW_LATE)
	mkdir -p $(@D) $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/8_final.log
	$(call extract,$@,$(@D),slow typ fast,8_final_extract)
	$(MAKE) --no-print-directory report STAGE=final

# ------------------------------------------------------------------------------
# Timing report of a stage, one corner a session
# ------------------------------------------------------------------------------
STAGE ?= final

report:
	for corner in slow fast; do \
	    STAGE=$(STAGE) CORNERS=$$corner $(OPENROAD) flow/report_timing.tcl \
	        > $(BUILD)/logs/report_$(STAGE)_$$corner.log 2>&1 || exit 1; \
	done
	cat $(BUILD)/reports/$(STAGE)_slow.rpt $(BUILD)/reports/$(STAGE)_fast.rpt

# ------------------------------------------------------------------------------
# GDS with seal ring and fill
# ------------------------------------------------------------------------------
# The stream takes every cell from the kit's layouts, the kit's scripts add the
# seal ring and the metal fill to the top cell, and Activ and GatPoly fill
# come from a script of our own, since the kit's does not finish on a die this
# size. The kit's metal fill sits on a fixed grid that misses the gaps
# between rails and routed wires, so a finer pass of our own follows it.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_SCRIPTS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIZE     := $(shell sed -n 's/^set die_size *//p' flow/settings.tcl)

GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

ROW_ORIGIN := $(shell sed -n 's/^set core_origin *{[0-9.]* \([0-9.]*\)}/\1/p' flow/settings.tcl)
ROW_HEIGHT := $(shell sed -n 's/^set row_height *//p' flow/settings.tcl)

$(BUILD)/final/final.gds: $(BUILD)/final/final.odb $(call stamp,flow/gds.py flow/fill_front.py flow/fill_metal.py)
	klayout -zz -r flow/gds.py -rd top=zydeco_psq -rd def_file=$(BUILD)/final/final.def \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lef_files="$(abspath $(GDS_LEFS))" -rd gds_files="$(GDS_CELLS)" \
	    -rd output=$(BUILD)/final/stream.gds 2>&1 | tee $(BUILD)/logs/9_1_stream.log
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(BUILD)/final/stream.gds \
	    -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	    -rd output=$(BUILD)/final/sealed.gds 2>&1 | tee $(BUILD)/logs/9_2_sealring.log
	klayout -zz -r flow/fill_front.py -rd input=$(BUILD)/final/sealed.gds \
	    -rd output=$(BUILD)/final/front_fill.gds 2>&1 | tee $(BUILD)/logs/9_3_front_fill.log
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(BUILD)/final/kit_fill.gds \
	    $(BUILD)/final/front_fill.gds 2>&1 | tee $(BUILD)/logs/9_4_metal_fill.log
	klayout -zz -r flow/fill_metal.py -rd input=$(BUILD)/final/kit_fill.gds -rd output=$@ \
	    -rd row_origin=$(ROW_ORIGIN) -rd row_height=$(ROW_HEIGHT) 2>&1 | tee $(BUILD)/logs/9_5_fine_fill.log

# Picture of the routed chip, from its GDS
image-final: $(BUILD)/reports/final.png

$(BUILD)/reports/final.png: $(BUILD)/final/final.gds $(call stamp,flow/gds_image.py)
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/gds_image.py -rd gds_file=$< -rd png_file=$@ -rd size=1600

# ==============================================================================
# Own checks
# ==============================================================================
# Sign-off does not flush the scan chains, look for unknown outputs after
# reset, or measure clock skew, trunk widths and supply current density, so
# these targets do. Each fails on the bad inputs that check-own-cases runs.
OWN        ?= build/own
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELLS := RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: sim-scan sim-four-state check-clock check-trunk check-current check-own-cases

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# Verilator runs the netlist of a layout database in shift mode, with cell
# models from the kit's Liberty. SRAMs become empty modules, since no chain
# passes through them. The clock gate and the signal pads, which Liberty
# gives no function, are modelled in scripts/sim_cells.sv.
SCAN_ODB    ?= $(BUILD)/place/5_place.odb
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
SCAN_WORK   ?= $(OWN)/scan/$(basename $(notdir $(SCAN_ODB)))

$(OWN)/scan/cells.v $(OWN)/scan/stubs.v &:
	mkdir -p $(@D)
	yosys -q -l $(OWN)/scan/cells.log -p " \
	    read_liberty -ignore_miss_func $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	    read_liberty -lib $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
	    read_liberty -lib $(foreach sram,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib); \
	    delete =sg13g2_IOPadIn =sg13g2_IOPadOut16mA; \
	    write_verilog -noattr $(OWN)/scan/cells.v; \
	    write_verilog -noattr -blackboxes $(OWN)/scan/stubs.v"

sim-scan: $(OWN)/scan/stubs.v
	mkdir -p $(SCAN_WORK)
	NETLIST_ODB=$(SCAN_ODB) NETLIST_FILE=$(SCAN_WORK)/netlist.v $(OPENROAD) scripts/write_netlist.tcl \
	    > $(SCAN_WORK)/netlist.log 2>&1 || { tail -5 $(SCAN_WORK)/netlist.log; exit 1; }
	verilator --binary --timing --timescale 1ns/1ps -j $(NUM_CORES) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module scan_shift_tb -Mdir $(SCAN_WORK)/obj -o scan_shift \
	    $(OWN)/scan/cells.v $(OWN)/scan/stubs.v scripts/sim_cells.sv $(SCAN_WORK)/netlist.v \
	    scripts/scan_shift_tb.sv > $(SCAN_WORK)/build.log 2>&1 || { tail -20 $(SCAN_WORK)/build.log; exit 1; }
	$(SCAN_WORK)/obj/scan_shift \
	    +lengths=$$(awk '/^chain/ {printf "%s%d", (n++ ? "," : ""), $$4}' $(SCAN_REPORT)) \
	    2>&1 | tee $(SCAN_WORK)/shift.log

# ------------------------------------------------------------------------------
# Four-state simulation after reset
# ------------------------------------------------------------------------------
# Icarus runs a copy of the RTL with the kit's SRAM, pad and clock gate
# models. FOUR_STATE_PATCH names a patch that is applied to the copy first.
FOUR_STATE_PATCH ?=
FOUR_STATE_WORK  ?= $(OWN)/four_state
KIT_SIM_MODELS   := $(foreach sram,$(SRAM_CELLS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v) \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

sim-four-state:
	mkdir -p $(FOUR_STATE_WORK)
	tclsh scripts/four_state_sources.tcl $(FOUR_STATE_WORK)/source $(FOUR_STATE_PATCH)
	iverilog -g2012 -gsupported-assertions -s four_state_tb -o $(FOUR_STATE_WORK)/four_state.vvp \
	    $(addprefix $(FOUR_STATE_WORK)/source/,$(RTL_FILES)) $(KIT_SIM_MODELS) scripts/four_state_tb.sv \
	    > $(FOUR_STATE_WORK)/compile.log 2>&1 || { grep -v sorry $(FOUR_STATE_WORK)/compile.log; exit 1; }
	vvp -n $(FOUR_STATE_WORK)/four_state.vvp 2>&1 | tee $(FOUR_STATE_WORK)/run.log
	grep -q "^four-state: PASS" $(FOUR_STATE_WORK)/run.log

# ------------------------------------------------------------------------------
# Vector clock skew and insertion delay
# ------------------------------------------------------------------------------
# One session a corner. Parasitics come from CLOCK_SPEF_DIR/CORNER.spef if
# given (the flow's extraction at that corner), else from the one file
# CLOCK_SPEF, else from nominal extraction on a routed database, else from
# placement.
CLOCK_ODB      ?= $(BUILD)/cts/6_cts.odb
CLOCK_SPEF     ?=
CLOCK_SPEF_DIR ?=
CLOCK_WORK ?= $(OWN)/clock

check-clock:
	mkdir -p $(CLOCK_WORK)
	test -f $(CLOCK_ODB)
	status=0; \
	for corner in slow fast; do \
	    CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_DIR=$(CLOCK_SPEF_DIR) \
	    CLOCK_WORK=$(CLOCK_WORK) CORNERS=$$corner \
	        $(OPENROAD) scripts/check_clock.tcl \
	        > $(CLOCK_WORK)/$$corner.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL|Corner)|Error" $(CLOCK_WORK)/$$corner.log; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Vector clock trunk on the routed database
# ------------------------------------------------------------------------------
TRUNK_ODB  ?= $(BUILD)/final/final.odb
TRUNK_WORK ?= $(OWN)/trunk

check-trunk:
	mkdir -p $(TRUNK_WORK)
	test -f $(TRUNK_ODB)
	TRUNK_ODB=$(TRUNK_ODB) $(OPENROAD) scripts/check_trunk.tcl 2>&1 | tee $(TRUNK_WORK)/check_trunk.log

# ------------------------------------------------------------------------------
# Bank write registers under the vector domain reset
# ------------------------------------------------------------------------------
# Judged in function, with every bank host-owned as BANK_OWNER's reset leaves
# it.
BANK_ODB       ?= $(BUILD)/final/final.odb
BANK_SDC       ?= constraints/func.sdc
BANK_WORK      ?= $(OWN)/bank_write
BANK_CASE_BASE ?= $(BANK_ODB)

.PHONY: check-bank-write

check-bank-write:
	mkdir -p $(BANK_WORK)
	test -f $(BANK_ODB)
	BANK_ODB=$(BANK_ODB) BANK_SDC=$(BANK_SDC) $(OPENROAD) scripts/check_bank_write.tcl \
	    2>&1 | tee $(BANK_WORK)/check_bank_write.log

# ------------------------------------------------------------------------------
# Supply current density
# ------------------------------------------------------------------------------
# Reads the current of every grid resistor from a sign-off run's ir check,
# on the database that the run analysed.
CURRENT_DIR  ?= build/signoff/zydeco_psq
CURRENT_ODB  ?= $(CURRENT_DIR)/layout/final.odb
TECH_LEF     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CURRENT_WORK ?= $(OWN)/current

check-current:
	mkdir -p $(CURRENT_WORK)
	test -f $(CURRENT_ODB)
	CURRENT_DIR=$(CURRENT_DIR) CURRENT_ODB=$(CURRENT_ODB) TECH_LEF=$(TECH_LEF) \
	    $(OPENROAD) scripts/check_current.tcl 2>&1 | tee $(CURRENT_WORK)/check_current.log

# The pad connections and pad ring buses take each pad's current from a
# sign-off run's power check, on the database that the run analysed.
IO_CURRENT_DIR  ?= build/signoff/zydeco_psq
IO_CURRENT_ODB  ?= $(IO_CURRENT_DIR)/layout/final.odb
IO_LIBERTY      ?= $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
IO_CURRENT_WORK ?= $(OWN)/io_current

.PHONY: check-io-current

check-io-current:
	mkdir -p $(IO_CURRENT_WORK)
	test -f $(IO_CURRENT_ODB)
	IO_CURRENT_DIR=$(IO_CURRENT_DIR) IO_CURRENT_ODB=$(IO_CURRENT_ODB) TECH_LEF=$(TECH_LEF) IO_LIBERTY=$(IO_LIBERTY) \
	    $(OPENROAD) scripts/check_io_current.tcl 2>&1 | tee $(IO_CURRENT_WORK)/check_io_current.log

# ------------------------------------------------------------------------------
# Failing cases of the own checks
# ------------------------------------------------------------------------------
# Each check must fail on its bad input, for the fault that the input plants:
# a scan chain with two swapped scan inputs, a register left without reset,
# a clock without a tree and a sink hung on the pad, a trunk net without its
# rule, a trunk net with flip-flops routed at default width, a bank address
# register with a live reset, inverted bank write strobes, a grid segment
# over its current limit, and a pad ring segment over its current limit.
CASE_WORK        ?= $(OWN)/cases
CLOCK_CASE_BASE  ?= $(CLOCK_ODB)
TRUNK_CASE_BASE  ?= $(TRUNK_ODB)
CURRENT_CASE_ODB ?= $(BUILD)/place/5_place.odb
IO_CURRENT_CASE_ODB ?= $(BUILD)/place/5_place.odb

check-own-cases:
	mkdir -p $(CASE_WORK)
	CASE_BASE=$(SCAN_ODB) SCAN_REPORT=$(SCAN_REPORT) CASE_ODB=$(CASE_WORK)/scan_swapped_si.odb \
	    $(OPENROAD) tests/cases/scan_swapped_si.tcl > $(CASE_WORK)/scan_swapped_si.log 2>&1
	! $(MAKE) --no-print-directory sim-scan SCAN_ODB=$(CASE_WORK)/scan_swapped_si.odb \
	    SCAN_WORK=$(CASE_WORK)/scan > $(CASE_WORK)/sim_scan.log 2>&1
	grep "^FAIL  chain  3 " $(CASE_WORK)/sim_scan.log

	! $(MAKE) --no-print-directory sim-four-state FOUR_STATE_WORK=$(CASE_WORK)/four_state \
	    FOUR_STATE_PATCH=tests/cases/fail_seen_without_reset.patch > $(CASE_WORK)/sim_four_state.log 2>&1
	grep -m 1 "^FAIL .*: stat_fail$$" $(CASE_WORK)/sim_four_state.log

	! $(MAKE) --no-print-directory check-clock CLOCK_ODB=$(BUILD)/place/5_place.odb \
	    CLOCK_WORK=$(CASE_WORK)/clock_placed > $(CASE_WORK)/check_clock_placed.log 2>&1
	grep -m 1 "^FAIL  clock tree below the pad" $(CASE_WORK)/check_clock_placed.log
	CASE_BASE=$(CLOCK_CASE_BASE) CASE_ODB=$(CASE_WORK)/clock_sink_on_pad.odb \
	    $(OPENROAD) tests/cases/clock_sink_on_pad.tcl > $(CASE_WORK)/clock_sink_on_pad.log 2>&1
	! $(MAKE) --no-print-directory check-clock CLOCK_ODB=$(CASE_WORK)/clock_sink_on_pad.odb \
	    CLOCK_WORK=$(CASE_WORK)/clock_sink_on_pad > $(CASE_WORK)/check_clock_sink.log 2>&1
	grep -m 1 "^FAIL  clock tree below the pad *1 sinks" $(CASE_WORK)/check_clock_sink.log

	CASE_BASE=$(TRUNK_CASE_BASE) CASE_ODB=$(CASE_WORK)/trunk_without_ndr.odb \
	    $(OPENROAD) tests/cases/trunk_without_ndr.tcl > $(CASE_WORK)/trunk_without_ndr.log 2>&1
	! $(MAKE) --no-print-directory check-trunk TRUNK_ODB=$(CASE_WORK)/trunk_without_ndr.odb \
	    TRUNK_WORK=$(CASE_WORK)/trunk > $(CASE_WORK)/check_trunk.log 2>&1
	grep "^FAIL  non-default rule on every trunk net *1 without" $(CASE_WORK)/check_trunk.log
	CASE_BASE=$(TRUNK_CASE_BASE) CASE_ODB=$(CASE_WORK)/trunk_sink_narrow.odb \
	    $(OPENROAD) tests/cases/trunk_sink_narrow.tcl > $(CASE_WORK)/trunk_sink_narrow.log 2>&1
	! $(MAKE) --no-print-directory check-trunk TRUNK_ODB=$(CASE_WORK)/trunk_sink_narrow.odb \
	    TRUNK_WORK=$(CASE_WORK)/trunk_sink > $(CASE_WORK)/check_trunk_sink.log 2>&1
	grep "^FAIL  trunk wires at least twice minimum width *[1-9][0-9]* of " $(CASE_WORK)/check_trunk_sink.log

	CASE_BASE=$(BANK_CASE_BASE) CASE_ODB=$(CASE_WORK)/bank_address_reset.odb \
	    $(OPENROAD) tests/cases/bank_address_reset.tcl > $(CASE_WORK)/bank_address_reset.log 2>&1
	! $(MAKE) --no-print-directory check-bank-write BANK_ODB=$(CASE_WORK)/bank_address_reset.odb \
	    BANK_WORK=$(CASE_WORK)/bank_write > $(CASE_WORK)/check_bank_write.log 2>&1
	grep "^FAIL  bank 0 address and data registers no reset .* set 1 .*load_addr.*RESET_B" $(CASE_WORK)/check_bank_write.log
	CASE_BASE=$(BANK_CASE_BASE) CASE_ODB=$(CASE_WORK)/bank_strobe_inverted.odb \
	    $(OPENROAD) tests/cases/bank_strobe_inverted.tcl > $(CASE_WORK)/bank_strobe_inverted.log 2>&1
	! $(MAKE) --no-print-directory check-bank-write BANK_ODB=$(CASE_WORK)/bank_strobe_inverted.odb \
	    BANK_WORK=$(CASE_WORK)/bank_strobe > $(CASE_WORK)/check_bank_strobe.log 2>&1
	grep "^FAIL  bank 0 strobe reset only cancels the write .* high 2 .*load_write.*A_MEN" $(CASE_WORK)/check_bank_strobe.log

	! $(MAKE) --no-print-directory check-current CURRENT_DIR=tests/cases/current_over_limit \
	    CURRENT_ODB=$(CURRENT_CASE_ODB) CURRENT_WORK=$(CASE_WORK)/current > $(CASE_WORK)/check_current.log 2>&1
	grep "^FAIL  VDD TopMetal1 straps" $(CASE_WORK)/check_current.log

	! $(MAKE) --no-print-directory check-io-current IO_CURRENT_DIR=tests/cases/io_current_over_limit \
	    IO_CURRENT_ODB=$(IO_CURRENT_CASE_ODB) IO_CURRENT_WORK=$(CASE_WORK)/io_current > $(CASE_WORK)/check_io_current.log 2>&1
	grep "^FAIL  IOVSS ring u_pad_iovss_south_0 to u_pad_iovss_south_1 " $(CASE_WORK)/check_io_current.log
	@echo "every own check fails on its bad input"

# ==============================================================================
# Spare table and base layers
# ==============================================================================
# Both come from the final database, and make signoff builds them before
# sign-off compares them with their committed copies, doc/spares.rst and
# signoff/base_layers_digest.txt. The base layers of a release depend on
# the thread count and the tool versions, so both are written beside the
# list.
BASE_ODB    ?= $(BUILD)/final/final.odb
SPARE_TABLE := $(BUILD)/final/spares.rst
BASE_LIST   := $(BUILD)/final/base_layers.txt
BASE_DIGEST := $(BUILD)/final/base_layers_digest.txt
BASE_TOOLS  := $(BUILD)/final/base_layers_tools.txt

.PHONY: spare-table spare-table-doc base-layers base-layers-doc

spare-table: $(SPARE_TABLE)

$(SPARE_TABLE): $(BASE_ODB) $(call stamp,scripts/spare_table.tcl)
	mkdir -p $(@D) $(BUILD)/logs
	SPARE_ODB=$(BASE_ODB) SPARE_FILE=$@ $(OPENROAD) scripts/spare_table.tcl \
	    > $(BUILD)/logs/spare_table.log 2>&1 || { tail -3 $(BUILD)/logs/spare_table.log; exit 1; }
	tail -1 $(BUILD)/logs/spare_table.log

spare-table-doc: $(SPARE_TABLE)
	cp $< doc/spares.rst

base-layers: $(BASE_DIGEST) $(BASE_TOOLS)
	cat $^

$(BASE_LIST) $(BASE_DIGEST) &: $(BASE_ODB) $(call stamp,scripts/base_layers.tcl)
	mkdir -p $(@D) $(BUILD)/logs
	BASE_ODB=$(BASE_ODB) BASE_LIST=$(BASE_LIST) BASE_DIGEST=$(BASE_DIGEST) $(OPENROAD) scripts/base_layers.tcl \
	    > $(BUILD)/logs/base_layers.log 2>&1 || { tail -3 $(BUILD)/logs/base_layers.log; exit 1; }

$(BASE_TOOLS): FORCE
	mkdir -p $(@D)
	openroad=$$(openroad -version) && yosys=$$(yosys -V) && klayout=$$(klayout -v) && signoff=$$(signoff --version) \
	    && printf "%-9s %s\n" threads $(NUM_CORES) openroad $$openroad yosys "$$yosys" klayout "$$klayout" \
	                          signoff "$$signoff" > $@

base-layers-doc: $(BASE_DIGEST)
	cp $< signoff/base_layers_digest.txt

# Decap share of the free sites and its capacitance near each SRAM and
# clock-gate bank, for the run record
.PHONY: decap-report

decap-report: $(BASE_ODB)
	mkdir -p $(BUILD)/reports
	DECAP_ODB=$(BASE_ODB) $(OPENROAD) scripts/decap_report.tcl 2>&1 | tee $(BUILD)/reports/decap.rpt

# GDS layer digests
include flow/gds_layers.mk

# Antenna ratios of the GDS
include flow/antenna_gds.mk

# ==============================================================================
# Sign-off
# ==============================================================================
# Builds the GDS from the sources, runs sign-off with the strict antenna deck
# on the GDS beside it, then every other own check on the final database. Each check runs even when an earlier one fails, and the
# summary lists the verdict of each. Sign-off writes its figures to
# runs/signoff.csv.
FINAL_ODB   := $(BUILD)/final/final.odb
OWN_SUMMARY := $(OWN)/summary.txt

OWN_CHECKS := "check-floorplan CHECK_ODB=$(FINAL_ODB)" "sim-scan SCAN_ODB=$(FINAL_ODB)" sim-four-state \
              "check-clock CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF_DIR=$(BUILD)/final" check-trunk check-bank-write \
              check-current check-io-current check-pinout check-own-cases check-pinout-case \
              check-antenna-gds-case handoff

.PHONY: signoff own-checks

signoff: $(BUILD)/final/final.gds $(SPARE_TABLE) $(BASE_DIGEST) $(BASE_TOOLS) $(GDS_LAYERS_OUT)
	mkdir -p $(OWN)
	status=0; \
	: > $(OWN_SUMMARY); \
	{ $(MAKE) --no-print-directory check-antenna-gds > $(OWN)/check-antenna-gds.log 2>&1; \
	  echo $$? > $(OWN)/check-antenna-gds.status; } & antenna=$$!; \
	signoff run signoff/zydeco_psq.toml -j $(NUM_CORES) --record --out build/signoff/zydeco_psq \
	    > $(OWN)/signoff.log 2>&1 || status=1; \
	wait $$antenna; \
	if [ "$$(cat $(OWN)/check-antenna-gds.status)" = 0 ]; then \
	    echo "PASS  zydeco_psq  check-antenna-gds" | tee -a $(OWN_SUMMARY); \
	else \
	    echo "FAIL  zydeco_psq  check-antenna-gds" | tee -a $(OWN_SUMMARY); status=1; \
	fi; \
	$(MAKE) --no-print-directory own-checks CHECKS='$(OWN_CHECKS)' CHECK_LOGS=$(OWN) LEVEL=zydeco_psq || status=1; \
	echo "zydeco_psq: $$(tail -1 $(OWN)/signoff.log)" | tee -a $(OWN_SUMMARY); \
	exit $$status

# Runs each check of CHECKS with its log in CHECK_LOGS and a line in the
# summary.
own-checks:
	status=0; \
	for check in $(CHECKS); do \
	    name=$${check%% *}; \
	    if $(MAKE) --no-print-directory $$check > $(CHECK_LOGS)/$$name.log 2>&1; then \
	        echo "PASS  $(LEVEL)  $$check" | tee -a $(OWN_SUMMARY); \
	    else \
	        echo "FAIL  $(LEVEL)  $$check" | tee -a $(OWN_SUMMARY); status=1; \
	    fi; \
	done; \
	exit $$status

# Hand-off views, pinout and power figures
include flow/handoff.mk

