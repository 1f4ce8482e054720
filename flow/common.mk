# Flow settings shared by both levels

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(ROOT)/flow
RTL_DIR ?= $(ROOT)/rtl

# kit and work area
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/kit/asap7
export WORK_HOME ?= $(ROOT)/build/flow
export FLOW_VARIANT ?= base
# Every stage runs on twelve threads, a fixed count so that a rerun repeats.
# The levels run one after the other (the top reads the routed partition's
# views), and twelve leave room for the partition's sign-off run beside the
# top's flow on the machine's fifteen cores.
export NUM_CORES = 12
export OR_SEED = 7301

# sources
RTL_PACKAGES = $(RTL_DIR)/fce_pkg.sv $(RTL_DIR)/fce_twiddle_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# Let synthesis map the rotators' twiddle tables (512 constants each) to
# logic. They are read-only, so the limit that guards against a RAM built of
# flops does not apply to them.
export SYNTH_MEMORY_MAX_BITS = 8192

# kit macros, one typical view each
KIT_MACRO_LEFS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
KIT_MACRO_LIBS = $(foreach macro,$(KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(KIT_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Map for the slow corner, and give the flow both corners with the macros'
# views in each, because the stock flow repairs one corner only.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS) $(BLOCK_FAST_LIBS)

# typical libraries, for the partition's third timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(KIT_MACRO_LIBS)

# Give the flow LVT, RVT and SLVT with the speed script. The project's
# Makefile keeps SLVT out of synthesis, so that only the repair steps use it
# and the share stays under the limit of 35%. LVT comes first, so flops, ties,
# hold buffers and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map adders in ABC with the rest of the logic. With the kit's full and half
# adder cells a complex multiplier kept 171 ps of slack before wires, against
# 272 ps without them.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan repair
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/pre_floorplan.tcl

# After the floorplan, the level's own hook (FCE_FLOORPLAN_TCL), the macro
# clock gates' size and the swap to scan flops; after global placement, the
# scan stitch.
export FCE_FLOW_DIR = $(FLOW_DIR)
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl

# Every flop but the synchronisers' joins the chain of its clock: bit 0 the
# core clock's, bit 1 the sample clock's.
export SCAN_CHAINS = core_clk:0 sample_clk:1
export SCAN_EXCLUDE = *meta_stage* *sync_stage*

# Once the tree is built, each chain is stitched again along it, latest
# branch first by the clock arrival at this corner (fce_scan::restitch)
export FCE_SCAN_ARRIVAL_CORNER = fast
export FCE_SCAN_LINK_REACH = 20
export FCE_SCAN_LINK_CELL = BUFx2_ASAP7_75t_L

# The metrics reports after each stage take time and feed nothing.
export SKIP_REPORT_METRICS = 1

# clock tree wire estimate
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl

# Keep leaf clusters small. With the builder's default clusters, leaves of
# 15 flops on one BUFx24 across a wide cluster reached 104 ps of clock slew
# at the typical corner, against 60 ps.
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20

# Time the port budgets from the built tree, so the flow repairs after the
# constraints are read again in the hook.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FCE_FLOW_SDC = $(SDC_FILE)
# Repair setup with 10 ps to spare: in run routed-1 the flow's final report
# read -0.4 ps at the partition where sign-off read -6.5 ps.
export SETUP_SLACK_MARGIN ?= 10

# Repair hold with 15 ps to spare, after the tree and after global routing.
# On a rebuild of run routed-5 (scripts/hold_gap.tcl), the partition's
# endpoints that the global-route estimate held by under 25 ps lost 9.5 ps
# to extraction at the 99.9th percentile, and the 5 ps aimed at takes the
# rest. The top repairs to its own margin after global routing.
export HOLD_SLACK_MARGIN ?= 15

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
