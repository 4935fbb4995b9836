# ==============================================================================
# handoff.mk  Hand-off views, pinout and power figures
# ==============================================================================

# Included by the Makefile, which sets these. They are repeated here so that
# the file also runs on its own against a finished build folder.
BUILD       ?= build/zydeco_psq
NUM_CORES   ?= 4
FLOW_HOME   ?= /opt/orfs/flow
PDK_ROOT    ?= /opt/pdk
OWN         ?= build/own
OPENROAD    ?= openroad -no_init -threads $(NUM_CORES) -exit
stamp       ?= $(1)

export FLOW_HOME PDK_ROOT
export FLOW_DIR := $(CURDIR)/flow

.PHONY: handoff pinout check-pinout check-pinout-case

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Every view comes from the final database and the committed constraints.
# Liberty models are of the func mode, one session a corner.
HANDOFF         := $(BUILD)/handoff
HANDOFF_ODB     := $(BUILD)/final/final.odb
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift mbist

HANDOFF_VIEWS := $(HANDOFF)/zydeco_psq.gds $(HANDOFF)/zydeco_psq.lef \
                 $(HANDOFF)/zydeco_psq.v $(HANDOFF)/zydeco_psq.pg.v $(HANDOFF)/pinout.rst \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/zydeco_psq_$(corner).spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/zydeco_psq_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/zydeco_psq_$(mode).sdc)

handoff: $(HANDOFF)/SHA256SUMS

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS
	cat $@

$(HANDOFF)/zydeco_psq.gds: $(BUILD)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/zydeco_psq.lef $(HANDOFF)/zydeco_psq.v $(HANDOFF)/zydeco_psq.pg.v &: $(HANDOFF_ODB) \
        $(call stamp,flow/handoff_views.tcl flow/libraries.tcl)
	mkdir -p $(HANDOFF)/logs
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) $(OPENROAD) flow/handoff_views.tcl \
	    > $(HANDOFF)/logs/views.log 2>&1 || { tail -5 $(HANDOFF)/logs/views.log; exit 1; }

# Extraction writes every corner from one nominal run.
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/zydeco_psq_$(corner).spef)

$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) $(call stamp,flow/extract.tcl)
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/logs
	EXTRACT_ODB=$(HANDOFF_ODB) EXTRACT_DIR=$(HANDOFF)/spef EXTRACT_CORNERS="$(HANDOFF_CORNERS)" \
	    $(OPENROAD) flow/extract.tcl > $(HANDOFF)/logs/extract.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/extract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	    mv $(HANDOFF)/spef/$$corner.spef $(HANDOFF)/spef/zydeco_psq_$$corner.spef || exit 1; \
	done

$(HANDOFF)/lib/zydeco_psq_%.lib: $(HANDOFF)/spef/zydeco_psq_%.spef $(HANDOFF_ODB) \
        $(call stamp,flow/handoff_model.tcl constraints/func.sdc constraints/common.sdc)
	mkdir -p $(@D) $(HANDOFF)/logs
	CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_MODE_SDC=constraints/func.sdc HANDOFF_SPEF=$< \
	    HANDOFF_LIB=$@ $(OPENROAD) flow/handoff_model.tcl > $(HANDOFF)/logs/model_$*.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/model_$*.log; exit 1; }

$(HANDOFF)/sdc/zydeco_psq_%.sdc: $(HANDOFF_ODB) \
        $(call stamp,flow/handoff_sdc.tcl constraints/%.sdc constraints/common.sdc)
	mkdir -p $(@D) $(HANDOFF)/logs
	MODE=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$@ $(OPENROAD) flow/handoff_sdc.tcl \
	    > $(HANDOFF)/logs/sdc_$*.log 2>&1 || { tail -5 $(HANDOFF)/logs/sdc_$*.log; exit 1; }

$(HANDOFF)/pinout.rst: $(HANDOFF_ODB) $(call stamp,scripts/pinout.tcl)
	mkdir -p $(@D) $(HANDOFF)/logs
	PINOUT_ODB=$(HANDOFF_ODB) PINOUT_FILE=$@ $(OPENROAD) scripts/pinout.tcl \
	    > $(HANDOFF)/logs/pinout.log 2>&1 || { tail -5 $(HANDOFF)/logs/pinout.log; exit 1; }

# ------------------------------------------------------------------------------
# Pinout
# ------------------------------------------------------------------------------
# The committed pad list is regenerated from a database and must match it
# line for line.
PINOUT_ODB  ?= $(BUILD)/final/final.odb
PINOUT_DOC  ?= doc/pinout.rst
PINOUT_WORK ?= $(OWN)/pinout

pinout:
	mkdir -p $(PINOUT_WORK)
	test -f $(PINOUT_ODB)
	PINOUT_ODB=$(PINOUT_ODB) PINOUT_FILE=$(PINOUT_DOC) $(OPENROAD) scripts/pinout.tcl \
	    > $(PINOUT_WORK)/pinout.log 2>&1 || { tail -5 $(PINOUT_WORK)/pinout.log; exit 1; }

check-pinout:
	mkdir -p $(PINOUT_WORK)
	test -f $(PINOUT_ODB)
	test -f $(PINOUT_DOC)
	PINOUT_ODB=$(PINOUT_ODB) PINOUT_FILE=$(PINOUT_WORK)/pinout.rst $(OPENROAD) scripts/pinout.tcl \
	    > $(PINOUT_WORK)/pinout.log 2>&1 || { tail -5 $(PINOUT_WORK)/pinout.log; exit 1; }
	if diff -u $(PINOUT_DOC) $(PINOUT_WORK)/pinout.rst > $(PINOUT_WORK)/pinout.diff; then \
	    echo "PASS  $(PINOUT_DOC) matches $(PINOUT_ODB)"; \
	else \
	    cat $(PINOUT_WORK)/pinout.diff; \
	    echo "FAIL  $(PINOUT_DOC) differs from $(PINOUT_ODB) in $$(grep -c '^[-+][^-+]' $(PINOUT_WORK)/pinout.diff) lines"; \
	    exit 1; \
	fi

# Two output pads swapped in a copy of the database must fail the check,
# and the difference must name both. A chain whose scan input is moved to
# another pad must stop the pad list from being written.
PINOUT_CASE_BASE ?= $(PINOUT_ODB)
PINOUT_CASE_WORK ?= $(OWN)/cases/pinout

check-pinout-case:
	mkdir -p $(PINOUT_CASE_WORK)
	CASE_BASE=$(PINOUT_CASE_BASE) CASE_ODB=$(PINOUT_CASE_WORK)/pinout_swapped_pads.odb \
	    $(OPENROAD) tests/cases/pinout_swapped_pads.tcl > $(PINOUT_CASE_WORK)/pinout_swapped_pads.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pinout \
	    PINOUT_ODB=$(PINOUT_CASE_WORK)/pinout_swapped_pads.odb PINOUT_WORK=$(PINOUT_CASE_WORK)/check \
	    > $(PINOUT_CASE_WORK)/check_pinout.log 2>&1
	grep "^FAIL  .* differs from .* in 4 lines" $(PINOUT_CASE_WORK)/check_pinout.log
	grep -q "^+36 .*g_vec_out\[4\]\.u_pad .*vec_out\[4\] .*830\.0 .*scan out, chain 4" $(PINOUT_CASE_WORK)/check_pinout.log
	grep -q "^+37 .*g_vec_out\[3\]\.u_pad .*vec_out\[3\] .*923\.0 .*scan out, chain 3" $(PINOUT_CASE_WORK)/check_pinout.log
	CASE_BASE=$(PINOUT_CASE_BASE) CASE_ODB=$(PINOUT_CASE_WORK)/pinout_scan_in_moved.odb \
	    $(OPENROAD) tests/cases/pinout_scan_in_moved.tcl > $(PINOUT_CASE_WORK)/pinout_scan_in_moved.log 2>&1
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pinout \
	    PINOUT_ODB=$(PINOUT_CASE_WORK)/pinout_scan_in_moved.odb PINOUT_WORK=$(PINOUT_CASE_WORK)/scan \
	    > $(PINOUT_CASE_WORK)/check_scan_in.log 2>&1
	grep "^Chain 8: ret_in\[8\] reaches no scan data pin on ret_clk" $(PINOUT_CASE_WORK)/check_scan_in.log
	@echo "check-pinout fails on two swapped pads and on a moved scan input"

# ------------------------------------------------------------------------------
# Figures of the power report
# ------------------------------------------------------------------------------
# Tables for the power report from sign-off runs and the own checks on their
# databases, each entry a sign-off run folder and its own-check folder.
POWER_RUNS ?= build/signoff/run007:build/own/run007 build/signoff/run008:build/own/run008
POWER_FILE ?= $(OWN)/power_figures.rst

.PHONY: power-figures

power-figures:
	mkdir -p $(dir $(POWER_FILE))
	POWER_RUNS="$(POWER_RUNS)" POWER_FILE=$(POWER_FILE) $(OPENROAD) scripts/power_figures.tcl \
	    > $(OWN)/power_figures.log 2>&1 || { tail -5 $(OWN)/power_figures.log; exit 1; }
	cat $(POWER_FILE)
