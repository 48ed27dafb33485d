SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/l1pf.toml
SIGNOFF_THREADS ?= 8
ASAP7_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: all ci ci-function ci-early ci-floorplan ci-equivalence signoff signoff-run own-checks \
  picture handoff clean

all: flow

include tools/synth.mk
include tools/eqcheck.mk
include tools/flow.mk
-include tools/bench.mk
-include tools/reset_x.mk

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-function synth flow-place ci-early ci-floorplan ci-equivalence

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci-function

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci-early

ci-floorplan: flow-place
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def \
	  --global-def $(FLOW_RESULTS)/3_3_place_gp.def --self-test

ci-equivalence: flow-place
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(FLOW_RESULTS)/placed.v

# SIGN-OFF
# The whole rebuild from a clean checkout: synthesis, layout to GDS, the command and our own checks.
signoff: flow signoff-run own-checks

signoff-run: flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

own-checks:
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def --global-def $(FLOW_RESULTS)/3_3_place_gp.def

# PICTURE
picture: $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).def
	python3 scripts/layout_picture.py $< $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).png --lef $(PICTURE_LEFS)

clean:
	rm -rf build/*
