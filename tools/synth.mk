# A revision is built in BUILD from the sources under SOURCE_PREFIX (empty for the checkout).
BUILD ?= build
SOURCE_PREFIX ?=
SYNTH_DIR := $(BUILD)/synth
SYNTH_DESIGN := $(SOURCE_PREFIX)design.json
SYNTH_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(SYNTH_DESIGN))
SYNTH_FILES := $(addprefix $(SOURCE_PREFIX),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SYNTH_DESIGN)))
SYNTH_SDC := constraints/l1pf.sdc
SYNTH_THREADS ?= 4

# SS LIBRARIES, LVT FIRST
ASAP7_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SYNTH_VTS := L R SL
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# SLVT share of standard cells, from the specification
SLVT_MAX_PCT := 28

.PHONY: synth FORCE

synth: $(SYNTH_DIR)/vt_mix.rpt

# The stamp changes only when an input's content or the tool's version changes, so the stage
# is not redone after a checkout that merely touches files. It is written under the shell's
# process number, since two builds may check it at once.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$.new; \
	{ gatesyn --version; sha256sum $(SYNTH_DESIGN) $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth.mk; \
	  echo $(SYNTH_LIBS); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_DIR)/$(SYNTH_TOP).v: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(SYNTH_TOP) at SS, $(SYNTH_THREADS) threads"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SYNTH_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log || true

# Vt mix of the standard cells; the stage fails above the SLVT cap.
$(SYNTH_DIR)/vt_mix.rpt: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@awk -v cap=$(SLVT_MAX_PCT) ' \
	  $$3 ~ /_ASAP7_75t_L$$/ { lvt += $$1 } \
	  $$3 ~ /_ASAP7_75t_R$$/ { rvt += $$1 } \
	  $$3 ~ /_ASAP7_75t_SL$$/ { slvt += $$1 } \
	  $$3 == "fakeregfile_128x64" { macros += $$1 } \
	  END { total = lvt + rvt + slvt; if (!total) { print "no standard cells counted"; exit 1 } \
	    printf "standard cells %d\nmacros %d\nLVT %d %.1f%%\nRVT %d %.1f%%\nSLVT %d %.1f%%\n", \
	      total, macros, lvt, 100 * lvt / total, rvt, 100 * rvt / total, slvt, 100 * slvt / total; \
	    if (100 * slvt / total > cap) { printf "SLVT share above %d%%\n", cap; exit 1 } }' \
	  $(SYNTH_DIR)/cells.rpt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
