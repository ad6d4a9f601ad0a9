# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff

# Flow stages
include flow/flow.mk

# Every result of the flow so far: both levels through placement, the
# partition's views and the top's global route
.PHONY: all
all: rank-place rank-views top-place top-global-route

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
