# Receive partition flow settings
#
# DONT_USE_CELLS is given on make's command line by the project's Makefile,
# because the platform overwrites any value set here.

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = fce_rx
export DESIGN_NICKNAME = fce_rx
HOOK_DIR ?= $(FLOW_DIR)/fce_rx

# synthesis, from the partition's own sources
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/designs/fce_rx.json'))['files']))")))
export SDC_FILE = $(ROOT)/constraints/fce_rx/func.sdc
export SYNTH_HIERARCHICAL = 1
KIT_MACROS = fakeram_256x64 fakeram7_256x32 fakeram_32x46

# Floorplan, pins, macros and power grid. Synthesis runs without the size
# settings, and the floorplan stops without them.
-include $(HOOK_DIR)/floorplan.mk
export FCE_FLOORPLAN_TCL = $(HOOK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HOOK_DIR)/macro_place.tcl
export IO_CONSTRAINTS = $(HOOK_DIR)/pins.tcl
export PDN_TCL = $(HOOK_DIR)/pdn.tcl

# The macro placer runs after the hook and stops (MPL-0006) where a macro and
# its halo are taller than the core, so keep the halo small.
export MACRO_PLACE_HALO ?= 2 2

# placement
export PLACE_DENSITY ?= 0.62

# routing, signals to M6 and supply pins on M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Leaf buffers of the gated clock trees within 10 um of the centre of their
# sinks, leaf nets no wider than 40 um in the gated trees and 75 um in the
# ports' own (flow/clock_leaves.tcl). At 100 um, a leaf net of the core
# clock's own tree 78 um wide gave 63.8 ps of clock slew at the typical
# corner, against 60 ps, in the first run of release 1.2. A split at 60 um
# halved nine nets and cost 240 more hold buffers after the tree, at 75 um
# three nets and 132.
export FCE_CLOCK_LEAF_REACH = 10
export FCE_CLOCK_GATED_SPAN = 40
export FCE_CLOCK_SPLIT_SPAN = 75

# Repair setup with 15 ps to spare, 5 ps above the flow's, because the
# inverse transform's first delay line lost 15 ps from the global-route
# estimate to sign-off in the first run of release 1.2.
export SETUP_SLACK_MARGIN = 15

# Clock each memory up to two delay buffers (about 45 ps at the fast
# corner) ahead of the end of its delay chain, where its inputs keep 60 ps
# of setup slack. In run routed-5 the chain clocked the coefficient
# memories 44 ps after the configuration registers that write them, and
# the memories' 50 ps input hold took 637 hold buffers. The inverse
# transform's stage 6 memory has 1.7 ps of setup slack after the tree
# and stays.
export FCE_MACRO_CLOCK_LEAD = 2
export FCE_MACRO_LEAD_SETUP = 60
# The coefficient memories 1, 2, 4 and 5 hang on a leaf buffer below their
# delay chain, and in run routed-7 they stayed where the tree put them:
# let the gates climb the tree's leaf buffers as well.
export FCE_MACRO_LEAD_CELLS = *delaybuf_* clkbuf_leaf_*

# Each scan chain leaves through a hold buffer (flow/scan_insert.tcl). The
# chain ends sit on the clock's ungated branch, clocked up to 110 ps before
# the top's reference register, and the timing view gives the top their
# late clock-to-output: in run routed-4 flat timing read hold -0.05 ps at the
# top's scan_out[8] where the top's own run read +83.8 ps. The cell adds
# about 30 ps at the slow corner to a path with over 370 ps of setup slack.
export FCE_SCAN_OUT_CELL = HB4xp67_ASAP7_75t_L

# global route
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export FCE_ROUTE_SLEW_MARGIN = 25

# Repair the scan shift links apart from the other paths, to 10 ps after
# the tree and 13 ps after global routing. On a rebuild of run routed-5
# (scripts/hold_gap.tcl), the links that the global-route estimate held by
# under 25 ps lost at most 7.8 ps to extraction, so 13 ps leaves the 5 ps
# aimed at. The other paths keep the flow's 15 ps (HOLD_SLACK_MARGIN),
# against a loss of 9.5 ps at the 99.9th percentile and 11.2 ps at worst.
export FCE_SCAN_HOLD_MARGIN = 10
export FCE_ROUTE_SCAN_HOLD_MARGIN = 13

# Repair the scan links that cross from one clock branch to another to 20 ps
# after that (flow/post_global_route.tcl): in run routed-8 one such link, at
# 90 ps of skew between its branches, lost 12.9 ps from this stage's
# estimate to sign-off and held by +0.06 ps.
export FCE_ROUTE_CROSS_LINK_MARGIN = 20

