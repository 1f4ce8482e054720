# Partition floorplan size

# Standard cells of the latest synthesis of each level, macros left out.
# The mean area is taken per synthesized cell from the partition after
# global placement, with the floorplan's repair and the buffers of the
# timing-driven placement (6,190 um2 for 43,613 cells), because utilization
# is held on the placed design.
FCE_RX_CELLS ?= 32751
FCE_TOP_CELLS ?= 48448
FCE_CELL_UM2 ?= 0.142

# Scan: the swap to SDFHx1 adds 0.0729 um2 to each DFFHQNx1 (1.35 against
# 1.08 um wide), counted on the flops of the same syntheses.
FCE_RX_FLOPS ?= 4138
FCE_TOP_FLOPS ?= 7461
FCE_SCAN_UM2 = 0.0729

# Macro area from the kit LEFs
#   partition  8 fakeram_256x64    16.720 x 42.000   5617.920
#              4 fakeram7_256x32    8.360 x 42.000   1404.480
#              1 fakeram_32x46      6.080 x 11.200     68.096
#                                                    7090.496
#   top        7 fakeram_256x64    16.720 x 42.000   4915.680
#              1 fakeram7_128x64   16.720 x 21.600    361.152
#              2 fakeregfile_64x64  8.360 x 28.000    468.160
#              1 fakeregfile_32x46  6.080 x 16.800    102.144
#                                                    5847.136
FCE_RX_MACRO_UM2 = 7090.496
FCE_TOP_MACRO_UM2 = 5847.136

# Utilization, cells and macros over the core. The top's own region is the
# west strip, which is sized at a lower figure for the forward transform's
# wiring between the macro columns.
FCE_RX_UTILIZATION = 0.53
FCE_TOP_UTILIZATION = 0.50

# Top geometry around the partitions
# The partitions stack north to south with 10 um channels and 2 um to the
# die edges, and a 5 um strip of rows runs along the east edge. The top
# should be 1.7 times as wide as it is high.
FCE_TOP_CHANNEL = 10.000
FCE_TOP_EDGE = 2.000
FCE_TOP_EAST = 5.000
FCE_TOP_ASPECT = 1.70

# Margins of the partition
# Two rows in y keep the followpin rails on the core edge inside the die,
# and 1.08 um in x keeps the first cells clear of the pins.
FCE_RX_MARGIN_Y = 0.540
FCE_RX_MARGIN_X = 1.080

# Solve for the partition's core height
# With a core height h, the partition core is A / h wide, four partitions
# and their channels set the top's height, and the west strip is the top's
# own area over that height. Bisection finds the h (in whole rows) at which
# the top is FCE_TOP_ASPECT times as wide as high.
FCE_RX_AREA := $(shell awk 'BEGIN { printf "%.1f", ($(FCE_RX_CELLS) * $(FCE_CELL_UM2) + $(FCE_RX_FLOPS) * $(FCE_SCAN_UM2) + $(FCE_RX_MACRO_UM2)) / $(FCE_RX_UTILIZATION) }')
FCE_TOP_WEST_AREA := $(shell awk 'BEGIN { printf "%.1f", ($(FCE_TOP_CELLS) * $(FCE_CELL_UM2) + $(FCE_TOP_FLOPS) * $(FCE_SCAN_UM2) + $(FCE_TOP_MACRO_UM2)) / $(FCE_TOP_UTILIZATION) }')
FCE_RX_CORE_HEIGHT := $(shell awk 'function excess(h,  top_h, west, width) { \
    top_h = 4 * (h + 2 * $(FCE_RX_MARGIN_Y)) + 3 * $(FCE_TOP_CHANNEL) + 2 * $(FCE_TOP_EDGE); \
    west = $(FCE_TOP_WEST_AREA) / top_h; \
    width = west + $(FCE_RX_AREA) / h + 2 * $(FCE_RX_MARGIN_X) + $(FCE_TOP_EAST); \
    return width - $(FCE_TOP_ASPECT) * top_h } \
  BEGIN { low = 20; high = 200; \
    for (i = 0; i < 60; i++) { mid = (low + high) / 2; if (excess(mid) > 0) low = mid; else high = mid } \
    printf "%.3f", int(mid / 0.27 + 0.5) * 0.27 }')

# Round the core width up to 0.432 um, a multiple of the site (0.054 um) and
# of the M5 pitch (0.048 um), so that both edges stay on the grid.
FCE_RX_CORE_WIDTH := $(shell awk 'BEGIN { steps = $(FCE_RX_AREA) / $(FCE_RX_CORE_HEIGHT) / 0.432; \
  if (steps > int(steps)) steps = int(steps) + 1; printf "%.3f", steps * 0.432 }')
FCE_RX_WIDTH := $(shell awk 'BEGIN { printf "%.3f", $(FCE_RX_CORE_WIDTH) + 2 * $(FCE_RX_MARGIN_X) }')
FCE_RX_HEIGHT := $(shell awk 'BEGIN { printf "%.3f", $(FCE_RX_CORE_HEIGHT) + 2 * $(FCE_RX_MARGIN_Y) }')

export DIE_AREA = 0 0 $(FCE_RX_WIDTH) $(FCE_RX_HEIGHT)
export CORE_AREA = $(FCE_RX_MARGIN_X) $(FCE_RX_MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.3f %.3f", $(FCE_RX_WIDTH) - $(FCE_RX_MARGIN_X), $(FCE_RX_HEIGHT) - $(FCE_RX_MARGIN_Y) }')

# Placement density
# Cells fill about 40% of the rows that the macros leave free. A target of
# 0.55 keeps the multiply-accumulate and the inverse transform compact and
# leaves room at the macro pins for the hold buffers.
export PLACE_DENSITY = 0.55

# Macro keep-out
# The tap step cuts the rows 2 um around every macro, which keeps cells out
# of the macro pins' reach. The macros are placed by script, and the macro
# placer that the flow runs after it only checks them, with each macro and
# its halo inside the core.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2

# Settings that the floorplan scripts and the floorplan check read
export FCE_RX_UTILIZATION FCE_TOP_ASPECT FCE_TOP_CHANNEL FCE_TOP_EAST
