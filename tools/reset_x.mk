# Four-state reset simulation in Poppy: no control output is unknown once reset has acted.
#   make -f tools/reset_x.mk reset-x

# The sources are those under SOURCE_PREFIX (empty for the checkout), the results go to BUILD.
SOURCE_PREFIX ?=
RESET_X_DIR := $(or $(BUILD),build)/reset_x
DESIGN_JSON := $(SOURCE_PREFIX)design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES   := $(addprefix $(SOURCE_PREFIX),$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
else
RTL_FILES   := rtl/l1pf_pkg.sv $(filter-out rtl/l1pf_pkg.sv,$(wildcard rtl/*.sv))
endif
RESET_X_SOURCES := $(RTL_FILES) $(wildcard $(SOURCE_PREFIX)models/*.v) $(SOURCE_PREFIX)tb/l1pf_reset_x_tb.sv

.PHONY: reset-x

reset-x: $(RESET_X_SOURCES)
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(RESET_X_SOURCES) > $(RESET_X_DIR)/files.f
	@status=0; timeout 600 poppy sim -f $(RESET_X_DIR)/files.f --top l1pf_reset_x_tb --threads 1 \
	  --build-threads 3 > $(RESET_X_DIR)/reset_x.log 2>&1 || status=$$?; \
	tail -3 $(RESET_X_DIR)/reset_x.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESET_X PASS' $(RESET_X_DIR)/reset_x.log; then \
	  echo "reset-x failed (exit $$status), see $(RESET_X_DIR)/reset_x.log"; exit 1; \
	fi
