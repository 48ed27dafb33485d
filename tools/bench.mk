# Testbench runs in Verilator and in Poppy, from the repository root.
#   make -f tools/bench.mk bench
#   make -f tools/bench.mk bench-poppy

BENCH_DIR    ?= build/bench
BENCH_TOP    ?= l1pf_tb
BENCH_THREADS ?= 3
PERIOD_NS    ?= 1.111

# RTL and bench lists come from design.json when the integrator has written it.
DESIGN_JSON := design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
TB_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
TESTS        := $(shell python3 -c "import json; print(' '.join(a.split('=',1)[1] for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
else
RTL_FILES    := rtl/l1pf_pkg.sv $(filter-out rtl/l1pf_pkg.sv,$(wildcard rtl/*.sv))
TB_FILES     := tb/l1pf_model.sv tb/l1pf_tb.sv
TESTS        := workload latency stride pair spatial blocked scale credit reset regs
endif
MODEL_FILES  := $(wildcard models/*.v)
SOURCES      := $(RTL_FILES) $(MODEL_FILES) $(TB_FILES)

VERILATOR_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) -Itb \
                   --output-split 20000 --output-split-cfuncs 2000 -CFLAGS -O0 \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

.PHONY: bench bench-poppy bench-clean

# VERILATOR
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator $(VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/verilator $(SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator/build.log; exit 1)

bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for test in $(TESTS); do \
	  log=$(BENCH_DIR)/$$test.log; \
	  timeout 120 $(BENCH_DIR)/verilator/V$(BENCH_TOP) +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$test"; \
	  else \
	    echo "FAIL  $$test (exit $$status, see $$log)"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# POPPY
bench-poppy: $(SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for test in $(TESTS); do \
	  log=$(BENCH_DIR)/poppy-$$test.log; \
	  timeout 600 poppy sim -f $(BENCH_DIR)/poppy/files.f -I tb --top $(BENCH_TOP) --threads 1 \
	    --build-threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy/cache \
	    +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass  $$test"; \
	  else \
	    echo "FAIL  $$test (exit $$status, see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

bench-clean:
	rm -rf $(BENCH_DIR)

# Tool-neutral name for the rest of the project.
.PHONY: bench-simulator
bench-simulator: bench-poppy
