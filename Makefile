# ------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of Sakai-PBM
# ------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath .)
BUILD   := $(ROOT)/build
PYTHON  ?= python3
THREADS ?= 8

export ROOT BUILD PYTHON THREADS

.PHONY: all test test-signoff
all: test

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/sakai_pbm.toml
SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

test: test-signoff bench-directed ci-flow

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CHECKS) --out $(BUILD)/signoff/test

include model/model.mk
include model/murphi/murphi.mk
include tb/bench.mk
include tb/directed.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include scripts/checks.mk
