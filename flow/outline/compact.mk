# -----------------------------------------------------------------------------
# compact.mk : figures of the compact derivative's outline (make OUTLINE=compact)
# -----------------------------------------------------------------------------

# 65% starting utilization at an aspect of 1.8 (Specification, section 8.2), in a build folder of its own.

CONFIG_NAME       := peridot_dcc_compact
BUILD_ROOT        := build/compact
BUILD_DIR         ?= build/compact/flow
FINAL_DIR         ?= build/compact/final
REPAIR_PATCH      :=

# Core and bands, um; the die adds CORE_MARGIN on every side
CORE_WIDTH        := 260.928
CORE_HEIGHT       := 144.720
CORE_MARGIN       := 2.16
FIFO_DATA_GAP     := 4.0
# Channel A's PHY pins from the west die edge, channel B's mirrored from the east edge
PHY_PIN_SPAN      := 10.0 125.0
# Power grid strap pitches, um: M5 and M6, then M7 to M9
GRID_PITCHES      := 5.4 10.8
PLACE_DENSITY     ?= 0.70

# Floorplan check: utilization band in percent and die area band in um2 (the limits of the outline)
UTILIZATION_BAND  := 65 67
DIE_AREA_BAND     := 0 39700

# Threads of every stage and of detailed routing; the derivative's runs repeat at these counts, and its
# records were made at them
THREADS           ?= 8
ROUTE_THREADS     ?= 12

# Tree balancing delays an early clock gate or leaf buffer only when it is early by 28 ps or more, about one
# BUFx2 delay cell on this tree (20 to 36 ps); with every early unit delayed, core_clk's registers ended at
# 279.2 to 376.4 ps, and with this setting at 285.4 to 359.8 ps (trials on the first tree, flow/cts.tcl)
CLOCK_BALANCE_DELAY_ERROR := 28.0

# A functional setup session follows the shift session at global route (flow/route_setup.tcl): the shift
# session's fresh route and hold buffers took core_clk at SS from +10.2 ps after the functional repair to
# -49.3 ps on the global-route estimate (run G7)
ROUTE_SETUP_SESSION := 1

# The post-route repair runs a second session with the shift constraints (flow/repair.mk): after the first,
# sign-off found 7 shift hold misses at FF between ring_clk and core_clk and at ring_rst_n, up to -3.1 ps
# (run S22)
REPAIR_SHIFT_SESSION := 1
