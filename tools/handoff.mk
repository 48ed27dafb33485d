# Hand-off views from the routed block: GDS, LEF, Liberty per corner, netlist, SPEF, SDC.
HANDOFF_DIR := build/handoff
HANDOFF_DB := $(FLOW_RESULTS)/eco/6_final.odb
HANDOFF_SPEF := $(FLOW_RESULTS)/eco/6_final.spef

.PHONY: handoff

# Each corner's view is written in a session of its own, so no view takes another corner's arcs.
handoff: $(FLOW_RESULTS)/final.gds
	mkdir -p $(HANDOFF_DIR)
	for corner in slow typical fast; do \
	  L1PF_DB=$(HANDOFF_DB) L1PF_SPEF=$(HANDOFF_SPEF) L1PF_CORNER=$$corner L1PF_OUT=$(HANDOFF_DIR) \
	    $(LAYPNR) -exit -no_init scripts/handoff.tcl > $(HANDOFF_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/final.gds $(HANDOFF_DIR)/l1pf.gds
	cp $(FLOW_RESULTS)/eco/6_final.v $(HANDOFF_DIR)/l1pf.v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/l1pf.spef
	cp constraints/l1pf.sdc $(HANDOFF_DIR)/l1pf.sdc
	ls -l $(HANDOFF_DIR)
