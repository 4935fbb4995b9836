# ==============================================================================
# antenna_gds.mk  Antenna ratios of the GDS by the kit's deck, made strict
# ==============================================================================
# The router's antenna check leaves out the metal and gates inside the SRAMs,
# and the kit's antenna deck counts a gate as protected when its net holds a
# driver or diode at any metal. This check runs the kit's deck on the whole
# GDS, with the macros' layouts, edited at run time in the build folder so
# that a driver or diode protects a gate only from the metal layer that joins
# them: the diode flag of rules Ant.b and Ant.e is never set, and a layer's
# ratio counts only while the gate's net up to that layer holds no diode or
# driver. Every marker fails the check.

# Included by the Makefile, which sets these. They are repeated here so that
# the file also runs on its own against a finished build folder.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       ?= build/zydeco_psq
OWN         ?= build/own
PDK_ROOT    ?= /opt/pdk

export PDK_ROOT

.PHONY: check-antenna-gds check-antenna-gds-case

KIT_ANTENNA     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK    := $(BUILD)/antenna/strict.drc
ANTENNA_GDS     ?= $(BUILD)/final/final.gds
ANTENNA_TOP     ?= zydeco_psq
ANTENNA_WORK    ?= $(OWN)/antenna
ANTENNA_THREADS ?= 4

# Each of the three edits must take, on four lines of the kit's deck.
$(ANTENNA_DECK): $(KIT_ANTENNA)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_ANTENNA)'|" $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" -eq 4
	grep -q "put('has_diode', 0)" $@.tmp
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.tmp
	mv $@.tmp $@

check-antenna-gds: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_WORK)
	test -f $(ANTENNA_GDS)
	rm -f $(ANTENNA_WORK)/antenna.lyrdb
	klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) \
	    > $(ANTENNA_WORK)/klayout.log 2>&1 || { tail -5 $(ANTENNA_WORK)/klayout.log; exit 1; }
	python3 scripts/antenna_report.py $(ANTENNA_WORK)/antenna.lyrdb | tee $(ANTENNA_WORK)/antenna.rpt

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------
# A checkpoint SRAM's B_ADDR[7] with a 120 um Metal2 wire must fail the check
# at Metal2, and the same wire with a diode at its far end must pass it.
ANTENNA_CASE_WORK ?= $(OWN)/antenna_case

check-antenna-gds-case: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_CASE_WORK)
	for diode in 0 1; do \
	    klayout -zz -r tests/cases/antenna_sram_wire.py -rd output=$(ANTENNA_CASE_WORK)/sram_wire_$$diode.gds \
	        -rd diode=$$diode > $(ANTENNA_CASE_WORK)/sram_wire_$$diode.log 2>&1 \
	        || { tail -3 $(ANTENNA_CASE_WORK)/sram_wire_$$diode.log; exit 1; }; \
	done
	! $(MAKE) --no-print-directory -f flow/antenna_gds.mk check-antenna-gds BUILD=$(BUILD) ANTENNA_TOP=antenna_case \
	    ANTENNA_GDS=$(ANTENNA_CASE_WORK)/sram_wire_0.gds ANTENNA_WORK=$(ANTENNA_CASE_WORK)/wire ANTENNA_THREADS=2 \
	    > $(ANTENNA_CASE_WORK)/check_wire.log 2>&1
	grep "^gate at .*: Ant.b_Metal2 first, cumulative metal ratio 23[0-9]\.[0-9]," $(ANTENNA_CASE_WORK)/check_wire.log
	grep "^FAIL  antenna ratios on the GDS  2 gates" $(ANTENNA_CASE_WORK)/check_wire.log
	$(MAKE) --no-print-directory -f flow/antenna_gds.mk check-antenna-gds BUILD=$(BUILD) ANTENNA_TOP=antenna_case \
	    ANTENNA_GDS=$(ANTENNA_CASE_WORK)/sram_wire_1.gds ANTENNA_WORK=$(ANTENNA_CASE_WORK)/diode ANTENNA_THREADS=2 \
	    > $(ANTENNA_CASE_WORK)/check_diode.log 2>&1
	grep "^PASS  antenna ratios on the GDS  0 gates" $(ANTENNA_CASE_WORK)/check_diode.log
	@echo "check-antenna-gds fails on the bare wire and passes with its diode"
