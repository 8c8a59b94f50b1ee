# -----------------------------------------------------------------------------
# standard.mk : figures of the standard outline (make OUTLINE=standard)
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze at 56% starting utilization (Specification, section 8).

CONFIG_NAME       := peridot_dcc
BUILD_ROOT        := build
BUILD_DIR         ?= build/flow
FINAL_DIR         ?= build/final
REPAIR_PATCH      :=

# Core and bands, um; the die adds CORE_MARGIN on every side
CORE_WIDTH        := 280.800
CORE_HEIGHT       := 155.520
CORE_MARGIN       := 2.16
FIFO_DATA_GAP     := 6.0
# Channel A's PHY pins from the west die edge, channel B's mirrored from the east edge
PHY_PIN_SPAN      := 10.0 125.0
# Power grid strap pitches, um: M5 and M6, then M7 to M9
GRID_PITCHES      := 5.4 10.8
PLACE_DENSITY     ?= 0.62
# Global placement with a lower density step bound (the script gives the reason)
PLACE_SCRIPT      := flow/outline/standard_place.tcl
# Macro taps trimmed one leaf step at a time with every tap re-measured after detailed placement, since on
# release 1.6's tree the taps stage of flow/macro_tap_trim.tcl left two taps outside their limits
TAP_TRIM_SCRIPT   := flow/outline/standard_tap_trim.tcl

# Floorplan check: utilization band in percent and die area band in um2 (the limits of the outline)
UTILIZATION_BAND  := 54 58
DIE_AREA_BAND     := 45550 45600

# Threads of every stage and of detailed routing; the outline's runs repeat at these counts, and its records
# were made at them
THREADS           ?= 4
ROUTE_THREADS     ?= 12
