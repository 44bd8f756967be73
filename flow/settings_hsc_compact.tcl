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
set utilization 0.60
set start_utilization $utilization

# Macro rows
# Release 1.4's three rows in the smaller core. The channel between rows a and b takes 86 um, 14 um more than
# the plan's share of the measured demand gave it, since lane 0's wires between its macros' ports and its
# logic east of them crowd its east mouth (run 036)
set macro_channel 40.0
set channel_bc 90.0
set south_band 68.46
set edge_gap 40.0
# Lane 2's state macro at the west end of row c, so that the south band under the APB pins holds only its
# neighbour read port (11 pins), and lane 1's buffer beside lane 1's state macro in row b
set row_c_order {planes1 planes2 state2}
# Lane 0's state macro turns its port 0 to the east, toward lane 0's logic, so that its address pins no
# longer cross the whole channel (run 036)
dict set macro_orient state0 MY

# Capture registers in strips that leave room for wires between two strips in a 72 um channel
set capture_depth 16.0

# Placement
# Release 1.4's cells with two sites of padding need a density of 0.50 over the compact free area, more
# outside the capped channels
set place_density 0.58
# The channels' density cap takes the place of release 1.4's cap at the south band's west mouth
set mouth_density ""
set channel_density 45
# Hold the east mouth of the channel between rows a and b, above lane 0's buffer east of its state macro, to 30%
# while the cells spread, as release 1.4 held the south band's west mouth (run 036)
set density_caps {{1289.2 1056.3 1517.0 1300.0 30}}
# Aim the routability passes at 90% of the tracks in the worst 1% of gcells: at the placer's own aim its
# estimate stopped at 0.99 of it while the global route left the mouths over (run 036)
set place_rc_target 0.9


# Test control trees
# The denser rows take the main scan_en branch to 12 or 13 cells on some placements; 14 cells of about
# 0.45 ns take 6.3 ns of the 16 ns that the shift mode gives the tree
set tree_levels_max 14

# Scan stitch
# Hops between the registers of two leaf-level gates took most of release 1.4's added hold buffers (run 037)
set stitch_leaf_groups 1

# ECO stage
# Size up the driver of a leaf net whose register clock pins see an edge slower than 0.18 ns at the slow
# corner, and bring back the registers that the tree stage's legalization left far from their leaf cluster:
# two of lane 0's leaf nets read 236 ps at the typical corner against sign-off's 150 ps, and at aims of 0.22
# and 0.20 ns one pin still read 151 ps (run 036)
set eco_clock_slew 0.18
# The skew step's buffers may be of size 16, and keep their registers' edge within 0.15 ns at the slow
# corner before the new net's wire: a clkbuf_8 that took 23 registers read 161 ps at the typical corner once
# routed (run 036)
set eco_skew_sizes {2 4 8 16}
set eco_skew_slew 0.15

