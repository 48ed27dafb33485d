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

# CLOCK TREE
# Hold repair is mostly padding on the scan chains' shift paths. With the base's settings the
# final revision's routed layout held 59.7% of the core, above its floorplan target of 54%
# +/- 5. The delay cells (HB1xp67 to HB4xp67), which the platform's *xp* pattern bars along
# with the weak gates, are freed for it, and the hold margin is 10 ps in place of 15: the
# routed layout then holds 58.6%, with 7.9 ps of hold at the fast corner after the timing ECO.
override DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS
export HOLD_SLACK_MARGIN = 10

# The final revision's tree hook holds the port buffers before the repair of the tree stage.
export POST_CTS_TCL = $(L1PF_FLOW)/final_post_cts.tcl
