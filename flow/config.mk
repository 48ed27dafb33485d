L1PF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
L1PF_FLOW := $(L1PF_ROOT)/flow

# DESIGN
export DESIGN_NAME     = l1pf
export DESIGN_NICKNAME = l1pf
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(L1PF_ROOT)/build/synth/l1pf.v
export SDC_FILE            = $(L1PF_ROOT)/constraints/l1pf.sdc
export L1PF_SDC_FILE       = $(SDC_FILE)

# LIBRARIES
# The first threshold voltage named gives the flops and the clock buffers.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export L1PF_MACRO     = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(L1PF_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(L1PF_MACRO).lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after reading the design settings, so it is
# overridden here. DFFHQx4 has no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# The register file has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# The synthesized netlist has 9,389 um2 of cells once every flop is a scan flop, and
# the twelve macros 3,371 um2, 12,760 um2 in all. At 50% the core needs 25,520 um2,
# which at 2:1 is 225.9 x 113.0 um. The width is rounded up to the 0.432 um grid that
# both the placement sites and the M5 tracks keep (523 steps, 225.936 um), and the
# height to the 0.27 um row pitch (419 rows, 113.13 um), for 49.9%. The die adds a
# 2.16 um ring (8 rows) for the pins and the edge of the grid. The outline is fixed
# from here on, and the floorplan step reports how far the netlist has moved from it.
export DIE_AREA  = 0 0 230.256 117.45
export CORE_AREA = 2.16 2.16 228.096 115.29

export MACRO_PLACEMENT_TCL = $(L1PF_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.5
export MACRO_ROWS_HALO_Y   = 1.08
export IO_CONSTRAINTS      = $(L1PF_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = $(L1PF_FLOW)/scan_swap.tcl
export PDN_TCL             = $(L1PF_FLOW)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(L1PF_FLOW)/scan_stitch.tcl

# CLOCK TREE
# Timing repair runs in the post-tree hook, after the constraints are read
# again with the tree in place, so that port budgets follow the tree.
export PRE_CTS_TCL            = $(L1PF_FLOW)/cts.tcl
export POST_CTS_TCL           = $(L1PF_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The constraints are in ps, so the hold margin is too. At global route the flow read
# hold a median 11.5 ps (at most 20.7 ps) more optimistic than sign-off at the 81
# endpoints that sign-off found under 10 ps. With 15 ps the same netlist routed with
# 4.2 ps of hold at the fast corner in sign-off's extraction, for 1,400 more hold buffers.
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0.0

# ROUTING
# Signals stay on M1 to M7. M8 and M9 carry only the supply grid.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(L1PF_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(L1PF_FLOW)/route.tcl

# TIMING ECO
# The ECO times hold with the router's own extraction, which read the endpoints under
# 20 ps between 2.7 ps more pessimistic and 3.7 ps more optimistic than sign-off's
# extraction of the same layout. Its margin of 5 ps covers that.
export L1PF_ECO_HOLD_MARGIN = 5

# RUN
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
