# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff

# Flow stages
include flow/flow.mk

# Models
.PHONY: model
model:
	$(MAKE) -C model

# Function
.PHONY: bench
bench:
	$(SIGNOFF) run signoff/mrs_top.toml --only lock,design,bench

.PHONY: xcheck
xcheck:
	scripts/reset_xcheck.sh build/xcheck

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
