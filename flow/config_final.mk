include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The final revision keeps every setting of the base but these.

# NETLIST
export SYNTH_NETLIST_FILES = $(L1PF_ROOT)/build/final/synth/l1pf.v

# FLOORPLAN
# Outline, rows, pins, register files, keep-outs and supply grid are read from the base's
# routed layout (base_floorplan.def, written by the flow), so the outline settings are cleared.
# The reader takes a supply net's wires and pins only when the net and its port are already in
# the design, which the hook before the floorplan sees to. The flow's own grid step is replaced
# by flow/final_grid.tcl, which connects the cells to that grid.
export DIE_AREA            =
export CORE_AREA           =
export FLOORPLAN_DEF       = $(L1PF_ROOT)/build/final/flow/l1pf/base_floorplan.def
export PRE_FLOORPLAN_TCL   = $(L1PF_FLOW)/final_supply.tcl
export IO_CONSTRAINTS      =
export MACRO_PLACEMENT_TCL = $(L1PF_FLOW)/final_macros.tcl
