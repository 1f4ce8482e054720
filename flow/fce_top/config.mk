# Top-level flow settings
#
# DONT_USE_CELLS is given on make's command line by the project's Makefile,
# because the platform overwrites any value set here.

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = fce_top
export DESIGN_NICKNAME = fce_top
HOOK_DIR ?= $(FLOW_DIR)/fce_top

# sources, as the design description lists them
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")))

# Synthesise hierarchically and keep the broadcast as its own module, so that
# its pair and partition registers keep their names and are not merged. The
# front end names each module after its instance.
export SDC_FILE = $(ROOT)/constraints/fce_top/func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_KEEP_MODULES = spectrum_broadcast$$fce_top.u_spectrum_broadcast
export SYNTH_BLACKBOXES = fce_rx

# Keep every module, because the size threshold needs an area for each black
# box and the partition has none until its own run has written its views.
export SYNTH_MINIMUM_KEEP_SIZE =
KIT_MACROS = fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46

# The partition's RTL is read too, so synthesis needs the libraries of its
# macros to leave them as black boxes.
export ADDITIONAL_LIBS += $(foreach macro,fakeram7_256x32 fakeram_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# partition views from its own run
FCE_RX_VIEWS ?= $(WORK_HOME)/results/asap7/fce_rx/base
BLOCK_LEFS = $(FCE_RX_VIEWS)/fce_rx.lef
BLOCK_SLOW_LIBS = $(FCE_RX_VIEWS)/fce_rx_slow.lib
BLOCK_FAST_LIBS = $(FCE_RX_VIEWS)/fce_rx_fast.lib
export ADDITIONAL_GDS = $(FCE_RX_VIEWS)/6_final.gds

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

# After global placement, the scan stitch and then every port buffer that
# the placer took more than 30 um from its pin back to the pin
export POST_GLOBAL_PLACE_TCL = $(HOOK_DIR)/post_global_place.tcl
export FCE_PORT_BUFFER_REACH = 30

# Repair hold with 15 ps to spare, as in the partition. With 10 ps, run
# routed-1 missed hold at the fast corner by 5.8 ps after routing, on 25
# paths from the packet parser into the configuration distribution.
export HOLD_SLACK_MARGIN = 15

# The top's own repair after the clock tree. It clocks each memory up to
# four delay buffers earlier than the registers that write it, in place of
# four or five hold buffers on every memory input, and repairs the scan
# shift links to 10 ps on their own. On run routed-2's placement this took
# the tree stage's hold buffers from 6,852 to 3,918 at the same setup slack.
export POST_CTS_TCL = $(HOOK_DIR)/post_cts.tcl
export FCE_MACRO_CLOCK_LEAD = 4
export FCE_SCAN_HOLD_MARGIN = 10

# Hang each clock gate on the register tree where a net of it within 60 um
# matches, within 8 ps at the fast corner, the arrival that sets the gate's
# registers level with the free ones, with up to four of the builder's
# delay buffers added (flow/clock_gate_taps.tcl). In run routed-7 the gated
# and free registers parted at the root, and the paths between them took
# 1,712 hold buffers. Within 40 um, the gate of the fast transform's
# stage 7 (649 registers) found no net.
export FCE_GATE_TAP_CORNER = fast
export FCE_GATE_TAP_TOLERANCE = 8
export FCE_GATE_TAP_REACH = 60
export FCE_GATE_TAP_BUFFERS = 4

# Repair hold to 20 ps after global routing. On a rebuild of run routed-5
# (scripts/hold_gap.tcl), the endpoints other than scan inputs that the
# global-route estimate held by under 40 ps lost 11.1 ps to extraction at
# the 99th percentile and 14.6 ps at the 99.9th, so 20 ps leaves the 5 ps
# aimed at on all but a few. The 30 ps of release 1.1 left every such
# endpoint at +16.9 ps or more at sign-off. The scan shift links are left
# out of that repair and repaired alone to 12 ps once it is done. Stitched
# along the tree, each link joins flops of one leaf or of neighbouring
# leaves, so its wire is short and moves little once extracted.
export PRE_GLOBAL_ROUTE_TCL = $(HOOK_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export FCE_ROUTE_HOLD_SLACK_MARGIN = 20
export FCE_ROUTE_SCAN_HOLD_MARGIN = 12

# routing, signals to M7, and M8 and M9 for the power mesh alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
