# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff

# Flow stages, scan simulation and target checks
include flow/flow.mk
include flow/scan.mk
include flow/targets.mk
include flow/pictures.mk

# Both levels to GDS and the hand-off views
.PHONY: all
all: handoff

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF         = $(BUILD_ROOT)/handoff
TOP_VIEWS       = $(TOP_BUILD)/views
HANDOFF_THREADS ?= 2
HANDOFF_MODES   = func shift

# $(1) level, $(2) build folder. The top is read on the partition's views
# of its routed layout.
handoff_session = MRS_LEVEL=$(1) MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(2) MRS_THREADS=$(HANDOFF_THREADS) \
  MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) openroad -no_init -threads $(HANDOFF_THREADS) -exit

# Top abstract and one Liberty view a mode and corner, each in its own
# session
TOP_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow typical fast,$(TOP_VIEWS)/mrs_top_$(mode)_$(corner).lib))
RANK_LIBS = $(foreach corner,slow typical fast,$(RANK_VIEWS)/mrs_rank_$(corner).lib)
$(eval $(call digest,$(TOP_VIEWS).digest,$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(COMMON_TCL) \
  flow/views_top.tcl constraints/mrs_top.sdc $(RANK_LIBS)))
$(TOP_VIEWS)/mrs_top.lef: $(TOP_VIEWS).digest
	for mode in $(HANDOFF_MODES); do \
	  for corner in slow fast typical; do \
	    SIGNOFF_MODE=$$mode MRS_CORNER=$$corner MRS_VIEW_DIR=$(abspath $(TOP_VIEWS)) \
	      $(call handoff_session,mrs_top,$(TOP_BUILD)) flow/views_top.tcl \
	      > $(TOP_BUILD)/logs/views_final_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
$(TOP_LIBS): $(TOP_VIEWS)/mrs_top.lef

# Constraints of each mode with the port budgets resolved on the final
# layout. $(1) level, $(2) build folder, $(3) mode, $(4) further inputs
define handoff_sdc
$(eval $(call digest,$(2)/sdc_$(3).digest,$(2)/final.odb $(2)/final.spef $(COMMON_TCL) flow/handoff_sdc.tcl \
  constraints/$(1).sdc $(4)))
$(2)/sdc/$(1)_$(3).sdc: $(2)/sdc_$(3).digest
	SIGNOFF_MODE=$(3) MRS_HANDOFF_SDC=$$@ $(call handoff_session,$(1),$(2)) flow/handoff_sdc.tcl \
	  > $(2)/logs/sdc_$(3).log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mrs_rank,$(RANK_BUILD),$(mode))))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,mrs_top,$(TOP_BUILD),$(mode),$(RANK_LIBS))))

HANDOFF_INPUTS = $(foreach level,mrs_rank mrs_top,$(foreach stage,final.gds final.v final.spef,$(BUILD_ROOT)/$(level)/$(stage))) \
  $(RANK_VIEWS)/mrs_rank.lef $(TOP_VIEWS)/mrs_top.lef \
  $(foreach mode,$(HANDOFF_MODES),$(RANK_BUILD)/sdc/mrs_rank_$(mode).sdc $(TOP_BUILD)/sdc/mrs_top_$(mode).sdc)

.PHONY: handoff handoff-check handoff-fault

# One SPEF a level: the kit has one RC set, so the slow, typical and fast
# extractions are the same file
handoff: $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF) $(HANDOFF).check
	mkdir -p $(HANDOFF)/mrs_rank $(HANDOFF)/mrs_top
	for level in mrs_rank mrs_top; do \
	  for view in gds v spef; do \
	    cp $(BUILD_ROOT)/$$level/final.$$view $(HANDOFF)/$$level/$$level.$$view; \
	  done; \
	  cp constraints/$$level.offsets.tsv $(HANDOFF)/; \
	done
	cp $(RANK_VIEWS)/mrs_rank.lef $(RANK_LIBS) $(RANK_BUILD)/sdc/mrs_rank_*.sdc $(HANDOFF)/mrs_rank/
	cp $(TOP_VIEWS)/mrs_top.lef $(TOP_LIBS) $(TOP_BUILD)/sdc/mrs_top_*.sdc $(HANDOFF)/mrs_top/
	cp flow/handoff.rst $(HANDOFF)/README.rst
	scripts/check_views.sh $(HANDOFF) $(HANDOFF).check

handoff-check:
	scripts/check_views.sh $(HANDOFF) $(HANDOFF).check

# The check on a copy with the top's functional slow Liberty cut short and
# the partition's GDS removed: it must fail on exactly those two views
HANDOFF_FAULT = $(BUILD_ROOT)/handoff_fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT) $(HANDOFF_FAULT).check
	cp -rs $(abspath $(HANDOFF)) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/mrs_top/mrs_top_func_slow.lib $(HANDOFF_FAULT)/mrs_rank/mrs_rank.gds
	head -c 200000 $(HANDOFF)/mrs_top/mrs_top_func_slow.lib > $(HANDOFF_FAULT)/mrs_top/mrs_top_func_slow.lib
	! scripts/check_views.sh $(HANDOFF_FAULT) $(HANDOFF_FAULT).check > $(HANDOFF_FAULT).log 2>&1
	cat $(HANDOFF_FAULT).log
	test "$$(grep -c '^FAIL' $(HANDOFF_FAULT).log)" -gt 0
	test -z "$$(grep '^FAIL' $(HANDOFF_FAULT).log | grep -vE '^FAIL (mrs_rank\.gds|mrs_rank_gds_read|mrs_rank_gds|mrs_top_lib_func_slow) ')"
	grep -q '^FAIL mrs_rank_gds_read ' $(HANDOFF_FAULT).log
	grep -q '^FAIL mrs_top_lib_func_slow ' $(HANDOFF_FAULT).log

# =============================================================================
# Pin tables of the integration notes
# =============================================================================

# PIN_TOP_RUN and PIN_RANK_RUN name the runs whose final databases they are
PIN_TOP_RUN  ?= top-route-11
PIN_RANK_RUN ?= rank-route-7
pin_table = openroad -no_init -threads 1 -exit scripts/pin_table.tcl

.PHONY: pin-tables
pin-tables: $(TOP_BUILD)/final.odb $(RANK_BUILD)/final.odb
	PIN_ODB=$(TOP_BUILD)/final.odb PIN_OUT=doc/pins_mrs_top.inc PIN_RUN=$(PIN_TOP_RUN) \
	  PIN_TABLES="2 10" $(pin_table)
	PIN_ODB=$(RANK_BUILD)/final.odb PIN_OUT=doc/pins_mrs_rank.inc PIN_RUN=$(PIN_RANK_RUN) \
	  PIN_TABLES="3 4" $(pin_table)

# =============================================================================
# Sign-off
# =============================================================================

# The partition first: the top's run reads the partition's verdict
.PHONY: signoff rank-signoff top-signoff
rank-signoff: rank-final rank-views
	$(SIGNOFF) run signoff/mrs_rank.toml

top-signoff: top-final rank-signoff
	$(SIGNOFF) run signoff/mrs_top.toml

signoff: rank-signoff top-signoff
	$(MAKE) rank-scan top-scan top-scan-latch SCAN_RANK_DB=$(RANK_BUILD)/final.odb SCAN_TOP_DB=$(TOP_BUILD)/final.odb
	$(MAKE) -k rank-targets top-targets flat-timing rank-check top-check \
	  RANK_CHECK_DB=$(RANK_BUILD)/final.odb TOP_CHECK_DB=$(TOP_BUILD)/final.odb

# Models
.PHONY: model
model:
	$(MAKE) -C model

# Function
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/mrs_top.toml --only lock,design,bench

.PHONY: xcheck xcheck-fault
xcheck:
	scripts/reset_xcheck.sh build/xcheck

# The same check on a copy whose write-buffer credit count has lost its reset
# value: it must fail.
xcheck-fault:
	rm -rf build/xcheck_fault
	mkdir -p build/xcheck_fault
	cp -r rtl build/xcheck_fault/rtl
	sed -i '/wbuf_count  <= 2.d2;/d' build/xcheck_fault/rtl/mrs_top_command.sv
	! cmp -s rtl/mrs_top_command.sv build/xcheck_fault/rtl/mrs_top_command.sv
	! scripts/reset_xcheck.sh build/xcheck_fault/run build/xcheck_fault/rtl

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
