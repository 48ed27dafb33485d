SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/l1pf.toml
SIGNOFF_THREADS ?= 8
ASAP7_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: all ci ci-function ci-early ci-floorplan ci-equivalence signoff signoff-run own-checks \
  scan-test clock-report vt-share picture handoff ir-single-feed clean

all: flow

include tools/synth.mk
include tools/equivalence.mk
include tools/flow.mk
-include tools/bench.mk
-include tools/reset_x.mk
include tools/handoff.mk
include tools/timing.mk

# The layout starts from the netlist of the current sources.
$(FLOW_RESULTS)/floorplan.inputs: $(SYNTH_DIR)/$(SYNTH_TOP).v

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

# Mutants joined once every bench run passed, and coverage at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci-function

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci-early

ci-floorplan: flow-place
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def \
	  --global-def $(FLOW_RESULTS)/3_3_place_gp.def --self-test

ci-equivalence: flow-place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FLOW_RESULTS)/placed.v

# SIGN-OFF
# The whole rebuild from a clean checkout: synthesis, layout to GDS, the command and our own checks.
signoff: flow signoff-run own-checks

signoff-run: flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)

own-checks: flow-placed-def reset-x scan-test clock-report vt-share
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def --global-def $(FLOW_RESULTS)/3_3_place_gp.def

# The checks read the routed results as they stand and never start the flow. A missing
# file fails the check. They run on the three processors given here.
CHECK_CPUS ?= 0-2
CLOCK_DIR := build/clocks

# The own checks read the layout that sign-off reads, the one after the ECO stage.
FINAL_RESULTS := $(FLOW_RESULTS)/eco

scan-test:
	taskset -c $(CHECK_CPUS) python3 scripts/scan_shift_test.py $(FINAL_RESULTS)/6_final.v $(SCAN_TEST_FLAGS)

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_RESULTS=$(FINAL_RESULTS) CLOCK_SDC=$(FLOW_RESULTS)/6_final.sdc \
	    taskset -c $(CHECK_CPUS) \
	    $(OPENROAD) -no_init -no_splash -exit scripts/report_clocks.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 & \
	done; wait; \
	status=0; \
	for corner in slow fast; do \
	  sed -n '/^clock /,$$p' $(CLOCK_DIR)/$$corner.log; \
	  grep -q '^CLOCK_REPORT PASS' $(CLOCK_DIR)/$$corner.log || { echo "clock-report failed at $$corner, see $(CLOCK_DIR)/$$corner.log"; status=1; }; \
	done; \
	exit $$status

vt-share:
	python3 scripts/vt_share.py $(FINAL_RESULTS)/6_final.v $(VT_SHARE_FLAGS)

# PICTURE
FLOW_PICTURE_STAGE ?= placed
picture: $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).def
	python3 scripts/layout_picture.py $< $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).png --lef $(PICTURE_LEFS)

clean:
	rm -rf build/*

# SUPPLY FEED
# The static drop of the routed block fed at one point a bump instead of a 16 um pad, for the
# integration notes. The variant configuration is written into build/ from the committed one.
ir-single-feed: flow
	@mkdir -p build/ir-single
	python3 scripts/feed_variant.py $(SIGNOFF_CONFIG) build/ir-single/l1pf.toml
	signoff run build/ir-single/l1pf.toml --only ir -j $(SIGNOFF_THREADS) --out build/signoff/ir-single
