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

# Both levels to GDS and the hand-off views
.PHONY: all
all: handoff

# =============================================================================
# Hand-off views
# =============================================================================

HANDOFF = $(BUILD_ROOT)/handoff

.PHONY: handoff
handoff: rank-final rank-views top-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mrs_top $(HANDOFF)/mrs_rank
	for file in final.gds final.v final.spef final.def; do \
	  cp $(TOP_BUILD)/$$file $(HANDOFF)/mrs_top/mrs_top.$${file#final.}; \
	  cp $(RANK_BUILD)/$$file $(HANDOFF)/mrs_rank/mrs_rank.$${file#final.}; \
	done
	cp $(RANK_VIEWS)/mrs_rank.lef $(RANK_VIEWS)/mrs_rank_*.lib $(HANDOFF)/mrs_rank/
	cp constraints/mrs_top.sdc $(HANDOFF)/mrs_top/
	cp constraints/mrs_rank.sdc $(HANDOFF)/mrs_rank/
	cp constraints/mrs_top.offsets.tsv constraints/mrs_rank.offsets.tsv $(HANDOFF)/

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
	$(MAKE) rank-scan top-scan SCAN_RANK_DB=$(RANK_BUILD)/final.odb SCAN_TOP_DB=$(TOP_BUILD)/final.odb
	$(MAKE) rank-targets top-targets flat-timing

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
