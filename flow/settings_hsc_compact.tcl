# Ortanique-HSC compact derivative settings

# Outline
# A 3:2 die whose core holds the synthesized cells and the eight macros at 60%: 597 rows of 5,322 sites,
# about 10 um inside the die (specification, section Compact derivative)
set die_width 2468.40
set die_height 1645.6
set core_x0 10.12
set core_y0 10.88
set core_x1 2458.24
set core_y1 1634.72
set start_utilization 0.60

# Macro rows
# Release 1.4's three rows in the smaller core, the horizontal channels in proportion to the demand that
# release 1.4's global route measured through them; the channel between rows a and b takes the rest (72 um)
set macro_channel 40.0
set channel_bc 104.0
set south_band 68.46
set edge_gap 40.0
# Lane 2's state macro at the west end of row c, so that the south band under the APB pins holds only its
# neighbour read port (11 pins), and lane 1's buffer beside lane 1's state macro in row b
set row_c_order {planes1 planes2 state2}

# Capture registers in strips that leave room for wires between two strips in a 72 um channel
set capture_depth 16.0

# Placement
# Release 1.4's cells with two sites of padding need a density of 0.50 over the compact free area, more
# outside the capped channels
set place_density 0.58
# The channels' density cap takes the place of release 1.4's cap at the south band's west mouth
set mouth_density ""
set channel_density 45

