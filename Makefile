SHELL := /bin/bash
export TMPDIR := /tmp

# REVISIONS
# The base revision is built from the checkout into build/. The final revision is built into
# build/final/ from build/final/src, a copy of the checkout's sources with the patches of
# eco/final applied. The targets ending in -final below run their namesake on it.
REVISION ?= base
ifeq ($(REVISION),final)
BUILD := build/final
SOURCE_PREFIX := build/final/src/
SIGNOFF_CONFIG := signoff/l1pf_final.toml
ifeq ($(wildcard $(SOURCE_PREFIX)design.json),)
$(error the final sources are not prepared: run make with a target ending in -final)
endif
else ifeq ($(REVISION),final_eco1)
BUILD := build/final_eco1
SOURCE_PREFIX := build/final_eco1/src/
SIGNOFF_CONFIG := signoff/l1pf_final_eco1.toml
FLOW_ECO1_START := build/final/flow/l1pf/eco/6_final.odb
FLOW_ECO1_START_NETLIST := build/final/flow/l1pf/eco/6_final.v
FLOW_ECO1_START_DEF := build/final/flow/l1pf/final.def
FLOW_ECO1_PATCH := $(BUILD)/flow/l1pf/patch.tcl
ifeq ($(wildcard $(SOURCE_PREFIX)design.json),)
$(error the ECO sources are not prepared: run make with a target ending in -eco1)
endif
else
BUILD := build
SOURCE_PREFIX :=
SIGNOFF_CONFIG := signoff/l1pf.toml
endif

SIGNOFF_THREADS ?= 8
ASAP7_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: all ci ci-base ci-final ci-function ci-early ci-floorplan ci-equivalence signoff \
  signoff-run own-checks scan-test clock-report vt-share picture handoff final-sources \
  ir-single-feed clean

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

# FINAL REVISION SOURCES
# The copy is made again whenever the content of a source or a patch changes. Patches apply in
# name order and must apply exactly, so a reject stops the build. With no patch in eco/final
# the copy equals the base sources.
FINAL_SOURCES := build/final/src
FINAL_COPIED := rtl tb models design.json
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch))

build/final/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(FINAL_COPIED) -type f | sort) $(FINAL_PATCHES) scripts/final_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy's own design.json names its files from inside the copy, for synthesis and the
# simulators. build/final/design.json names them from the checkout, for the sign-off command.
build/final/design.json: build/final/sources.sha256
	rm -rf $(FINAL_SOURCES) $@
	mkdir -p $(FINAL_SOURCES)
	cp -r $(FINAL_COPIED) $(FINAL_SOURCES)/
	@[ -n "$(FINAL_PATCHES)" ] || echo "final sources: no patch in eco/final, so they equal the base's"
	@for file in $(FINAL_PATCHES); do \
	  echo "final sources: $$file"; \
	  patch -d $(FINAL_SOURCES) -p1 --batch --forward --fuzz=0 --reject-file=- \
	    --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	python3 scripts/final_design.py $(FINAL_SOURCES)/design.json $@

final-sources: build/final/design.json

# ECO SOURCES
# The first functional ECO of the final revision: the final sources with the patches of
# eco/final_eco1 applied after those of eco/final, in build/final_eco1/src.
ECO1_SOURCES := build/final_eco1/src
ECO1_PATCHES := $(FINAL_PATCHES) $(sort $(wildcard eco/final_eco1/*.patch))

build/final_eco1/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $$(find $(FINAL_COPIED) -type f | sort) $(ECO1_PATCHES) scripts/final_design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/final_eco1/design.json: build/final_eco1/sources.sha256
	rm -rf $(ECO1_SOURCES) $@
	mkdir -p $(ECO1_SOURCES)
	cp -r $(FINAL_COPIED) $(ECO1_SOURCES)/
	@for file in $(ECO1_PATCHES); do \
	  echo "ECO sources: $$file"; \
	  patch -d $(ECO1_SOURCES) -p1 --batch --forward --fuzz=0 --reject-file=- \
	    --no-backup-if-mismatch -i $(CURDIR)/$$file || exit 1; \
	done
	python3 scripts/final_design.py $(ECO1_SOURCES)/design.json $@

eco1-sources: build/final_eco1/design.json

# make synth-eco1 is make synth on the ECO's sources, and so on for each of these targets.
# make flow-eco1 runs only the ECO stage on the final revision's routed database.
ECO1_TARGETS := synth ci-function flow signoff-run own-checks
.PHONY: eco1-sources $(addsuffix -eco1,$(ECO1_TARGETS))

$(addsuffix -eco1,$(ECO1_TARGETS)): %-eco1: eco1-sources
	@$(MAKE) --no-print-directory REVISION=final_eco1 $*

# make flow-final is make flow on the final revision, and so on for each of these targets.
FINAL_TARGETS := synth flow flow-floorplan flow-place flow-cts flow-route flow-placed-def \
  ci-function ci-early ci-floorplan ci-equivalence signoff-run own-checks reset-x scan-test \
  clock-report vt-share picture
.PHONY: $(addsuffix -final,$(FINAL_TARGETS))

$(addsuffix -final,$(FINAL_TARGETS)): %-final: final-sources
	@$(MAKE) --no-print-directory REVISION=final $*

# CONTINUOUS INTEGRATION
# Five lanes run side by side on the fifteen threads of the CI machine, and every step is given
# its thread counts, so that a run repeats.
#
#   lane            steps                                                          threads
#   base            synth, floorplan, placement, early check, floorplan check,     3
#                   equivalence of the placed netlist
#   final           the same for the final revision                                3
#   base-function   lock, design, bench, coverage, mutants                         5
#   final-function  lock, design                                                   1
#   eco1-function   lock, design, bench, coverage, mutants on the sources of       3
#                   eco/final_eco1
#
# The final floorplan is read from the base's floorplan DEF, which holds the outline, pins,
# register files, rows, keep-outs and grid of the routed base, so the base is not routed here
# and the final layout waits only for the base floorplan. The floorplan check of the final
# revision compares with that DEF, and make signoff still compares with the routed base.
#
# The final revision's released bench starts all its runs from one process, which the simulator
# takes 17 to 29 minutes to convert, longer than the aim for the whole of CI, so its bench,
# coverage and mutants run only in make signoff. The ECO bench runs every run of the final
# bench, on the ECO's sources, with each run in a process of its own; it builds in about five
# minutes and runs here with its coverage and mutants. Both source copies are made before the
# lanes start, since two lanes read the final one. Each step runs even when an earlier one
# fails, and the last line counts them.
CI_LANES := base final base-function final-function eco1-function
CI_SOURCES := final-sources eco1-sources
CI_BASE_FLOORPLAN := synth flow-floorplan-def
CI_BASE_CHECKS := flow-place ci-early ci-floorplan ci-equivalence
CI_BASE_FLAGS := SYNTH_THREADS=3 FLOW_THREADS=3 SIGNOFF_THREADS=3 EQ_THREADS=3
CI_FINAL_SYNTH := synth
CI_FINAL_CHECKS := flow-place ci-early ci-floorplan ci-equivalence
CI_FINAL_FLAGS := REVISION=final FLOW_BASE_STAGE=2_floorplan SYNTH_THREADS=3 FLOW_THREADS=3 \
  SIGNOFF_THREADS=3 EQ_THREADS=3
CI_BASE_FUNCTION_FLAGS := SIGNOFF_THREADS=5 CI_FUNCTION_CHECKS=lock,design,bench,coverage,mutants
CI_FINAL_FUNCTION_FLAGS := REVISION=final SIGNOFF_THREADS=1 CI_FUNCTION_CHECKS=lock,design
CI_ECO1_FUNCTION_FLAGS := REVISION=final_eco1 SIGNOFF_THREADS=3 \
  CI_FUNCTION_CHECKS=lock,design,bench,coverage,mutants
CI_BASE_MARK := build/ci/base-floorplan
CI_WAIT_S := 1800

.PHONY: ci-sources $(addprefix ci-,$(CI_LANES))

# $(1) is the list of steps and $(2) the variables they run with.
define ci_run
for step in $(1); do \
  echo "=== $$step$(if $(strip $(2)), $(strip $(2)))"; \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(2) $$step; then passed=$$((passed + 1)); result=passed; \
  else failed=$$((failed + 1)); missed="$$missed $$step"; result=failed; fi; \
  echo "=== $$step $$result in $$(($$(date +%s) - start)) s"; \
done
endef

define ci_count
[ -z "$$missed" ] || echo "$@ failed:$$missed"; \
echo "$$passed passed, $$failed failed"
endef

CI_LOGS := $(addprefix build/ci/,$(addsuffix .log,sources $(CI_LANES)))

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-sources > build/ci/sources.log 2>&1; \
	for lane in $(CI_LANES); do \
	  $(MAKE) --no-print-directory ci-$$lane > build/ci/$$lane.log 2>&1 & \
	done; \
	wait; \
	cat $(CI_LOGS); \
	echo "=== ci took $$(($$(date +%s) - start)) s"; \
	for log in $(CI_LOGS); do tail -n 1 $$log 2>/dev/null || echo "$$log is missing"; done | \
	awk '/^[0-9]+ passed, [0-9]+ failed$$/ { passed += $$1; failed += $$3; next } { failed++ } \
	  END { printf "%d passed, %d failed\n", passed, failed; exit failed > 0 }'

ci-sources:
	@passed=0; failed=0; missed=""; \
	$(call ci_run,$(CI_SOURCES),); \
	$(ci_count)

# The mark holds the number of base floorplan steps that failed.
ci-base:
	@passed=0; failed=0; missed=""; \
	$(call ci_run,$(CI_BASE_FLOORPLAN),$(CI_BASE_FLAGS)); \
	mkdir -p $(dir $(CI_BASE_MARK)); echo $$failed > $(CI_BASE_MARK); \
	$(call ci_run,$(CI_BASE_CHECKS),$(CI_BASE_FLAGS)); \
	$(ci_count)

ci-final:
	@passed=0; failed=0; missed=""; \
	$(call ci_run,$(CI_FINAL_SYNTH),$(CI_FINAL_FLAGS)); \
	waited=0; \
	while [ ! -s $(CI_BASE_MARK) ] && [ $$waited -lt $(CI_WAIT_S) ]; do sleep 5; waited=$$((waited + 5)); done; \
	if [ "$$(cat $(CI_BASE_MARK) 2>/dev/null)" = 0 ]; then \
	  $(call ci_run,$(CI_FINAL_CHECKS),$(CI_FINAL_FLAGS)); \
	else \
	  for step in $(CI_FINAL_CHECKS); do \
	    echo "=== $$step: not run, the base floorplan is missing"; failed=$$((failed + 1)); missed="$$missed $$step"; \
	  done; \
	fi; \
	$(ci_count)

ci-base-function: CI_FUNCTION_FLAGS = $(CI_BASE_FUNCTION_FLAGS)
ci-final-function: CI_FUNCTION_FLAGS = $(CI_FINAL_FUNCTION_FLAGS)
ci-eco1-function: CI_FUNCTION_FLAGS = $(CI_ECO1_FUNCTION_FLAGS)
ci-base-function ci-final-function ci-eco1-function:
	@passed=0; failed=0; missed=""; \
	$(call ci_run,ci-function,$(CI_FUNCTION_FLAGS)); \
	$(ci_count)

# Mutants joined once every bench run passed, and coverage at RTL freeze.
# The final revision's floorplan check compares with the base DEF that its floorplan came from.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
ifeq ($(REVISION),final)
FLOORPLAN_CHECK_FLAGS := --utilization-target 54 --base $(FLOW_BASE_DEF)
else
FLOORPLAN_CHECK_FLAGS :=
endif

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/ci-function

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/placed.def -j $(SIGNOFF_THREADS) \
	  --out $(BUILD)/signoff/ci-early

ci-floorplan: flow-place $(FLOW_RESULTS)/2_floorplan.def
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def --global-def $(FLOW_RESULTS)/3_3_place_gp.def \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def $(FLOORPLAN_CHECK_FLAGS) --self-test

ci-equivalence: flow-place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FLOW_RESULTS)/placed.v

# SIGN-OFF
# The whole rebuild from a clean checkout: synthesis, layout to GDS, the command with the
# release bars and our own checks, for the base, the final revision and the ECO in turn. The
# levels run one after another, because side by side their simulator builds ran out of memory.
# Each step runs even when an earlier one fails, and the last line counts them.
SIGNOFF_STEPS := flow signoff-run own-checks flow-final signoff-run-final own-checks-final \
  flow-eco1 signoff-run-eco1 own-checks-eco1
SIGNOFF_FLAGS ?= --release

signoff:
	@passed=0; failed=0; missed=""; \
	$(call ci_run,$(SIGNOFF_STEPS),); \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run: flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

ifeq ($(REVISION),final_eco1)
# The ECO places cells but lays nothing out again, so its own routed DEF is checked against the
# targets, with the zone densities of the final revision's global placement, which it keeps.
own-checks: flow reset-x scan-test clock-report vt-share
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/final.def --global-def build/final/flow/l1pf/3_3_place_gp.def \
	  --floorplan-def build/final/flow/l1pf/2_floorplan.def --routed-def $(FLOW_RESULTS)/final.def \
	  --utilization-target 54 --base build/flow/l1pf/final.def
else
own-checks: flow-placed-def $(FLOW_RESULTS)/2_floorplan.def reset-x scan-test clock-report vt-share
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def --global-def $(FLOW_RESULTS)/3_3_place_gp.def \
	  --floorplan-def $(FLOW_RESULTS)/2_floorplan.def --routed-def $(ROUTED_RESULTS)/6_final.def \
	  $(FLOORPLAN_CHECK_FLAGS)
endif

# The checks read the routed results as they stand and never start the flow. A missing
# file fails the check. They run on the three processors given here.
CHECK_CPUS ?= 0-2
CLOCK_DIR := $(BUILD)/clocks

# The own checks read the layout that sign-off reads, the one after the ECO stage.
ROUTED_RESULTS := $(FLOW_RESULTS)/eco
ifeq ($(REVISION),final_eco1)
ROUTED_SDC := $(ROUTED_RESULTS)/6_1_fill.sdc
else
ROUTED_SDC := $(FLOW_RESULTS)/6_final.sdc
endif

scan-test:
	taskset -c $(CHECK_CPUS) python3 scripts/scan_shift_test.py $(ROUTED_RESULTS)/6_final.v \
	  --work $(BUILD)/scan $(SCAN_TEST_FLAGS)

clock-report:
	@mkdir -p $(CLOCK_DIR)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_RESULTS=$(ROUTED_RESULTS) CLOCK_SDC=$(ROUTED_SDC) \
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
	python3 scripts/vt_share.py $(ROUTED_RESULTS)/6_final.v $(VT_SHARE_FLAGS)

# FUNCTIONAL ECO PATCH
# The patch's gates are mapped again only from masters that the layout may use.
PATCH_DONT_USE := $(shell sed -n 's/^override DONT_USE_CELLS = //p' flow/config.mk)
# The logic patch of the ECO is derived from the ECO's synthesized netlist and the netlist of
# the start database. It is derived again whenever either netlist or the script changes.
ifeq ($(REVISION),final_eco1)
$(eval $(call flow_stamp,patch,$(FLOW_NETLIST) $(FLOW_ECO1_START_NETLIST) $(FLOW_ECO1_START_DEF) \
  scripts/functional_patch.py flow/config.mk))

$(FLOW_RESULTS)/patch.inputs: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(FLOW_ECO1_PATCH): $(FLOW_RESULTS)/patch.inputs
	python3 scripts/functional_patch.py $(FLOW_ECO1_START_NETLIST) $(FLOW_NETLIST) --liberty $(SYNTH_LIBS) \
	  --def $(FLOW_ECO1_START_DEF) --prefix eco1_ --tcl $@ --removed $(FLOW_RESULTS)/patch_removed.txt \
	  --dont-use "$(PATCH_DONT_USE)" \
	  > $(FLOW_RESULTS)/patch.log 2>&1 || { tail -20 $(FLOW_RESULTS)/patch.log; exit 1; }
	@grep -E "^(endpoints|substitution|patch|check):" $(FLOW_RESULTS)/patch.log

$(FLOW_RESULTS)/eco1.inputs: $(FLOW_ECO1_PATCH)
endif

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
