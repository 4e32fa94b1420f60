# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_L

# FLOORPLAN
export CORE_UTILIZATION = 53
# Scan flops, the tree, hold and repair buffers and the taps grew the cells and taps from 9,023 um2 at
# synthesis to 11,018 um2 on the first 833 ps layout, which has an SLVT tree and about half the hold
# buffers of the 870 ps one (the growth was 1.262 there).
export CELL_GROWTH = 1.230
export CORE_ASPECT = 1.3
# The floorplan check's tolerance. Height steps of 2.16 um move the aspect by 1.3%, and a tighter slack
# left no height at which the core holds 53%.
export ASPECT_SLACK = 0.01
# Four north macros and a history pair for each of the two engines.
export PLANNED_MACROS = 8
export CORE_MARGIN = 2.16
export MACRO_HALO = 2
export WEST_COLUMN = 24
export EAST_COLUMN = 20
export LOOKUP_CHANNEL = 20
export CHUNK_CHANNEL = 20
export HISTORY_CHANNEL = 18
export MIN_MACRO_CHANNEL = 18
export TAP_DISTANCE = 25

# POWER GRID
export GRID_STRAP_PITCH = 5.4
export GRID_MESH_PITCH = 10.8
export GRID_MESH_WIDTH = 1.6

# SCAN
# Chains per clock domain, numbered in this order from scan_in[0]; the constraints group the scan ports alike.
export SCAN_CHAINS = clk_core:29 clk_cxl:2 pclk:1
export RESET_PORTS = rst_core_n rst_cxl_n presetn

# PLACEMENT
export PLACE_DENSITY = 0.62
# Gates between a port and the registers that the port columns hold, and how far beyond the
# interface's pins a column reaches.
export PORT_DEPTH = 3
export PORT_REACH = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
