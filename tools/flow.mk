FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
REVISION ?= base
FLOW_RESULTS := $(BUILD)/flow/l1pf
FLOW_WORK := $(BUILD)/flow/work
FLOW_NETLIST := $(BUILD)/synth/l1pf.v
FLOW_SDC := constraints/l1pf.sdc
FLOW_THREADS ?= 8
FLOW_ECO = $(FLOW_RESULTS)/eco

# REVISIONS
# The final revision adds settings of its own to the base's and takes its floorplan from the
# base's routed layout. FLOW_BASE_STAGE=2_floorplan takes it from the base's floorplan database
# instead, which holds the same outline, rows, pins, register files, keep-outs and grid.
ifeq ($(REVISION),final_eco1)
FLOW_CONFIG := $(CURDIR)/flow/config_final.mk
FLOW_SETTINGS := flow/config.mk flow/config_final.mk
else ifeq ($(REVISION),final)
FLOW_CONFIG := $(CURDIR)/flow/config_final.mk
FLOW_SETTINGS := flow/config.mk flow/config_final.mk
FLOW_BASE_STAGE ?= final
FLOW_BASE_DEF := build/flow/l1pf/$(FLOW_BASE_STAGE).def
FLOW_BASE_FLOORPLAN := $(FLOW_RESULTS)/base_floorplan.def
FLOW_FLOORPLAN_INPUTS := $(FLOW_BASE_FLOORPLAN) flow/final_supply.tcl flow/final_macros.tcl \
  flow/final_grid.tcl
FLOW_CTS_HOOKS := flow/final_post_cts.tcl
else
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_SETTINGS := flow/config.mk
FLOW_FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
endif

LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
FLOW_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeregfile_128x64.lef

ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) RESULTS_DIR=$(abspath $(1)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) SDC_FILE=$(abspath $(FLOW_SDC)) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST))
ORFS = $(call ORFS_IN,$(FLOW_RESULTS))
ifeq ($(REVISION),final_eco1)
ORFS_ECO = $(call ORFS_IN,$(FLOW_ECO)) FLOW_VARIANT=eco \
  L1PF_ECO_INPUT=$(abspath $(FLOW_ECO1_START)) L1PF_ECO_PATCH=$(abspath $(FLOW_ECO1_PATCH))
else
ORFS_ECO = $(call ORFS_IN,$(FLOW_ECO)) FLOW_VARIANT=eco \
  L1PF_ECO_INPUT=$(abspath $(FLOW_RESULTS))/6_final.odb
endif

.PHONY: flow flow-floorplan flow-place flow-cts flow-route flow-finish flow-eco flow-def flow-gds \
  flow-placed-def flow-floorplan-def FORCE

ifeq ($(REVISION),final_eco1)
flow: flow-eco flow-def flow-gds
else
flow: flow-finish flow-eco flow-def flow-gds
endif

# INPUT STAMPS
# A stamp is rewritten only when the content of a stage's inputs changes, so a checkout
# that only touches files redoes nothing. A missing input stops the stage. The new stamp is
# written under the shell's process number, because the final revision's build checks the
# base's stamps while a build of the base may be doing the same.
define flow_stamp
$(FLOW_RESULTS)/$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; \
	{ $(LAYPNR) -version; sha256sum $(2); } > $$$$new || { rm -f $$$$new; echo "$(1): input missing"; exit 1; }; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call flow_stamp,floorplan,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_FLOORPLAN_INPUTS) \
  flow/scan_swap.tcl tools/flow.mk))
$(eval $(call flow_stamp,place,$(FLOW_SETTINGS) flow/scan_stitch.tcl))
$(eval $(call flow_stamp,cts,$(FLOW_SETTINGS) flow/cts.tcl flow/post_cts.tcl $(FLOW_CTS_HOOKS)))
$(eval $(call flow_stamp,route,$(FLOW_SETTINGS) flow/global_route.tcl flow/route.tcl))
$(eval $(call flow_stamp,eco,$(FLOW_SETTINGS) flow/eco.tcl))

# STAGES
# Each stage leaves its database in build/flow/l1pf (2_floorplan, 3_place, 4_cts, 5_route,
# 6_final), and in build/final/flow/l1pf for the final revision. The synthesis step of the
# flow only copies the netlist and the constraints.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/floorplan.inputs
	rm -f $(FLOW_RESULTS)/[2-6]_*
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
ifeq ($(REVISION),final)
	$(ORFS) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	$(ORFS) run RUN_SCRIPT=$(abspath flow/final_grid.tcl) RUN_LOG_NAME_STEM=2_4_floorplan_pdn
	test -s $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc
else
	$(ORFS) do-floorplan
endif

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/place.inputs
	rm -f $(FLOW_RESULTS)/[3-6]_*
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/cts.inputs
	rm -f $(FLOW_RESULTS)/[4-6]_*
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/route.inputs
	rm -f $(FLOW_RESULTS)/[5-6]_*
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish

flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb flow-placed-def
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-finish: $(FLOW_RESULTS)/6_final.odb

# Restart from a stage and run on to FLOW_UNTIL: make flow-from-place FLOW_UNTIL=place.
FLOW_UNTIL ?= finish
flow-from-%:
	rm -f $(FLOW_RESULTS)/$*.inputs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-$(FLOW_UNTIL)

# BASE FLOORPLAN OF THE FINAL REVISION
# The base flow is run first, up to the routed DEF that sign-off reads, or only up to its
# floorplan. Its outline, rows, pins, register files, keep-outs and supply grid are kept in
# base_floorplan.def, from which the final floorplan starts. The grid step of the final flow
# then only connects the new cells.
ifeq ($(REVISION),final)
$(FLOW_BASE_DEF): FORCE
	@$(MAKE) --no-print-directory REVISION=base $@

$(eval $(call flow_stamp,base,$(FLOW_BASE_DEF) flow/base_floorplan.tcl))

$(FLOW_RESULTS)/base.inputs: $(FLOW_BASE_DEF)

$(FLOW_BASE_FLOORPLAN): $(FLOW_RESULTS)/base.inputs
	mkdir -p $(FLOW_WORK)
	L1PF_LEFS="$(FLOW_LEFS)" L1PF_BASE_DEF=$(FLOW_BASE_DEF) L1PF_FLOORPLAN_DEF=$@ \
	  $(LAYPNR) -exit -no_init flow/base_floorplan.tcl > $(FLOW_WORK)/base_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/base_floorplan.log; exit 1; }
	@grep FLW $(FLOW_WORK)/base_floorplan.log

$(FLOW_RESULTS)/floorplan.inputs: $(FLOW_BASE_FLOORPLAN)
endif

# DEF AND GDS FOR SIGN-OFF
# OpenROAD and sign-off cannot read the router's own database, so every stage that is
# handed on is written as DEF as well.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	mkdir -p $(FLOW_WORK)
	echo "read_db $<" > $(FLOW_WORK)/write_def_$*.tcl
	echo "write_def $@" >> $(FLOW_WORK)/write_def_$*.tcl
	$(LAYPNR) -exit -no_init $(FLOW_WORK)/write_def_$*.tcl > $(FLOW_WORK)/write_def_$*.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/write_def_$*.log; exit 1; }

flow-placed-def: $(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/3_3_place_gp.def

flow-floorplan-def: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/placed.def: $(FLOW_RESULTS)/3_place.def
	cp $< $@

# PLACED NETLIST
# Tap cells have no function and no Liberty view, so they are left out of the netlist.
$(FLOW_RESULTS)/placed.v: $(FLOW_RESULTS)/3_place.odb
	mkdir -p $(FLOW_WORK)
	echo "read_db $<" > $(FLOW_WORK)/write_verilog_placed.tcl
	echo "write_verilog -remove_cells {TAPCELL*} $@" >> $(FLOW_WORK)/write_verilog_placed.tcl
	$(LAYPNR) -exit -no_init $(FLOW_WORK)/write_verilog_placed.tcl > $(FLOW_WORK)/write_verilog_placed.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/write_verilog_placed.log; exit 1; }

flow-def: $(FLOW_RESULTS)/final.def

$(FLOW_RESULTS)/final.def: $(FLOW_ECO)/6_final.def
	cp $< $@

flow-gds: $(FLOW_RESULTS)/final.gds

$(FLOW_RESULTS)/final.gds: $(FLOW_ECO)/6_final.gds
	cp $< $@

# TIMING ECO
# Hold misses left on the routed database are repaired at extracted parasitics in a
# variant of its own (build/flow/l1pf/eco), which then gets the flow's final report and
# GDS. The final.def and final.gds that sign-off reads are copied from it.
flow-eco: $(FLOW_ECO)/6_final.def $(FLOW_ECO)/6_final.gds

ifneq ($(REVISION),final_eco1)
$(FLOW_ECO)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/eco.inputs
	rm -rf $(FLOW_ECO)
	mkdir -p $(FLOW_ECO)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	test -s $@
endif

$(FLOW_ECO)/6_final.def: $(FLOW_ECO)/6_1_fill.odb
	$(ORFS_ECO) do-6_report

$(FLOW_ECO)/6_final.gds: $(FLOW_ECO)/6_final.def
	$(ORFS_ECO) do-gds


# FUNCTIONAL ECO
# The first functional ECO of the final revision starts from the final revision's routed
# database after its timing ECO and lays nothing out again. flow/eco1.tcl applies the logic
# patch, places only the new cells, routes the changed nets and fills, in a variant of its
# own (build/final_eco1/flow/l1pf/eco), which then gets the flow's final report and GDS like
# the timing ECO.
ifeq ($(REVISION),final_eco1)
$(eval $(call flow_stamp,eco1,$(FLOW_SETTINGS) flow/eco1.tcl $(FLOW_ECO1_PATCH)))

$(FLOW_ECO)/6_1_fill.odb: $(FLOW_ECO1_START) $(FLOW_RESULTS)/eco1.inputs
	rm -rf $(FLOW_ECO)
	mkdir -p $(FLOW_ECO)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1
	test -s $@
endif
