# Hand-off views of each revision and of the final revision's first functional ECO, one folder
# each, from the routed database after the ECO stage. Point HANDOFF_RESULTS_base,
# HANDOFF_RESULTS_final or HANDOFF_RESULTS_final_eco1 at other flow results to take the views
# from there.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RESULTS_base ?= $(FLOW_RESULTS)
HANDOFF_RESULTS_final ?= build/final/flow/l1pf
HANDOFF_RESULTS_final_eco1 ?= build/final_eco1/flow/l1pf
HANDOFF_REVISIONS := base final final_eco1

handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/l1pf,.odb .def .gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: handoff handoff-base handoff-final handoff-final_eco1 handoff-pins

handoff: handoff-base handoff-final handoff-final_eco1 handoff-pins

handoff-base: $(call handoff_views,base)
	ls -l $(HANDOFF_DIR)/base

# The final revision's and the ECO's views are built only from results that their own flows
# have left. The pins of each are compared with the base's.
ifneq ($(wildcard $(HANDOFF_RESULTS_final)/eco/6_final.odb),)
handoff-final: $(call handoff_views,final)
	ls -l $(HANDOFF_DIR)/final
else
handoff-final:
	@echo "$@: the final revision has no results in $(HANDOFF_RESULTS_final)"; exit 1
endif

ifneq ($(wildcard $(HANDOFF_RESULTS_final_eco1)/eco/6_final.odb),)
handoff-final_eco1: $(call handoff_views,final_eco1)
	ls -l $(HANDOFF_DIR)/final_eco1
else
handoff-final_eco1:
	@echo "$@: the ECO has no results in $(HANDOFF_RESULTS_final_eco1)"; exit 1
endif

handoff-pins: $(HANDOFF_DIR)/base/l1pf.lef $(HANDOFF_DIR)/final/l1pf.lef $(HANDOFF_DIR)/final_eco1/l1pf.lef
	set -o pipefail; { echo "final against base"; \
	  python3 scripts/check_lef_pins.py $(HANDOFF_DIR)/base/l1pf.lef $(HANDOFF_DIR)/final/l1pf.lef --self-test && \
	  echo "ECO against base" && \
	  python3 scripts/check_lef_pins.py $(HANDOFF_DIR)/base/l1pf.lef $(HANDOFF_DIR)/final_eco1/l1pf.lef; } \
	  | tee $(HANDOFF_DIR)/lef_pins.txt

# The report step of the ECO stage writes its database and netlist beside the DEF.
$(FLOW_ECO)/6_final.odb $(FLOW_ECO)/6_final.v: $(FLOW_ECO)/6_final.def ;

# COPIES
define handoff_copies
$(HANDOFF_DIR)/$(1)/l1pf.odb: $(HANDOFF_RESULTS_$(1))/eco/6_final.odb
$(HANDOFF_DIR)/$(1)/l1pf.v: $(HANDOFF_RESULTS_$(1))/eco/6_final.v
$(HANDOFF_DIR)/$(1)/l1pf.gds: $(HANDOFF_RESULTS_$(1))/final.gds
$(HANDOFF_DIR)/$(1)/l1pf.odb $(HANDOFF_DIR)/$(1)/l1pf.v $(HANDOFF_DIR)/$(1)/l1pf.gds:
	mkdir -p $$(@D)
	cp $$< $$@
endef

# CORNER SESSIONS
# One session a corner writes its SPEF and Liberty. The slow one also writes the LEF and
# DEF, ahead of its extraction.
define handoff_corner
$(HANDOFF_DIR)/$(1)/l1pf_$(2).lib $(HANDOFF_DIR)/$(1)/l1pf_$(2).spef \
  $(if $(filter slow,$(2)),$(HANDOFF_DIR)/$(1)/l1pf.lef $(HANDOFF_DIR)/$(1)/l1pf.def) &: \
  $(HANDOFF_RESULTS_$(1))/eco/6_final.odb scripts/handoff.tcl constraints/l1pf.sdc
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	FLOW_HOME=$(FLOW_HOME) L1PF_DB=$(HANDOFF_RESULTS_$(1))/eco/6_final.odb L1PF_CORNER=$(2) \
	  L1PF_REVISION=$(1) L1PF_OUT=$(HANDOFF_DIR)/$(1) \
	  $(LAYPNR) -exit -no_init scripts/handoff.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
endef

# MODE SESSIONS
define handoff_mode
$(HANDOFF_DIR)/$(1)/l1pf_$(2).sdc: $(HANDOFF_RESULTS_$(1))/eco/6_final.odb $(HANDOFF_DIR)/$(1)/l1pf_slow.spef \
  scripts/handoff_sdc.tcl constraints/l1pf.sdc
	FLOW_HOME=$(FLOW_HOME) L1PF_DB=$(HANDOFF_RESULTS_$(1))/eco/6_final.odb \
	  L1PF_SPEF=$(HANDOFF_DIR)/$(1)/l1pf_slow.spef L1PF_MODE=$(2) L1PF_OUT=$(HANDOFF_DIR)/$(1) \
	  $(LAYPNR) -exit -no_init scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_copies,$(revision))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))) \
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(revision),$(mode)))))
