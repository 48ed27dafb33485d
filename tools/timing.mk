# Timing reports at one corner on the placed or routed database, by the router's timer:
# make timing-place, make timing-route (TIMING_CORNER=slow or fast).
TIMING_CORNER ?= slow
TIMING_DIR := build/timing
TIMING_THREADS ?= 4

.PHONY: timing-place timing-route

timing-place: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(TIMING_DIR)/place-$(TIMING_CORNER)
	FLOW_HOME=$(FLOW_HOME) L1PF_DB=$< L1PF_CORNER=$(TIMING_CORNER) L1PF_OUT=$(TIMING_DIR)/place-$(TIMING_CORNER) \
	  $(LAYPNR) -exit -no_init -threads $(TIMING_THREADS) scripts/report_timing.tcl \
	  > $(TIMING_DIR)/place-$(TIMING_CORNER)/log 2>&1 || { tail -20 $(TIMING_DIR)/place-$(TIMING_CORNER)/log; exit 1; }
	@cat $(TIMING_DIR)/place-$(TIMING_CORNER)/summary.txt $(TIMING_DIR)/place-$(TIMING_CORNER)/stage_slack.txt

timing-route: $(FLOW_ECO)/6_final.odb
	@mkdir -p $(TIMING_DIR)/route-$(TIMING_CORNER)
	FLOW_HOME=$(FLOW_HOME) L1PF_DB=$< L1PF_SPEF=$(FLOW_ECO)/6_final.spef L1PF_CORNER=$(TIMING_CORNER) \
	  L1PF_OUT=$(TIMING_DIR)/route-$(TIMING_CORNER) \
	  $(LAYPNR) -exit -no_init -threads $(TIMING_THREADS) scripts/report_timing.tcl \
	  > $(TIMING_DIR)/route-$(TIMING_CORNER)/log 2>&1 || { tail -20 $(TIMING_DIR)/route-$(TIMING_CORNER)/log; exit 1; }
	@cat $(TIMING_DIR)/route-$(TIMING_CORNER)/summary.txt $(TIMING_DIR)/route-$(TIMING_CORNER)/stage_slack.txt
