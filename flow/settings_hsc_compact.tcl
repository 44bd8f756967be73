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

# Macros
# Two rows against the north and south edges with their busier ports facing one central band, the two tiles one
# above the other at the west end, and lane 2's buffer at the band's east end with its body partly beyond the
# clock reach and both clock pins inside it (specification, section Compact derivative, Macro arrangement of
# release 1.6; arrangement J of run 043, with the south row's gaps at 60 um, run 044). The tiles stand 80 um
# from the west core edge, the north row 40 um from the north edge, the south row 60 um from the south edge, and
# lane 2's state macro 40 um from the east edge. The south row's 40 um gaps of run 043 held no spare group, and
# repair buffers in them stood up to 238 um from one (run 044)
set macro_places {
    prev    90.12 1178.18
    state1  833.22 1148.26
    planes1 1348.52 1178.18
    work    90.12 620.0
    planes0 704.54 70.88
    state0  1447.64 70.88
    state2  1962.94 70.88
    planes2 1735.14 700.0
}
set macro_orient {prev MX state1 R0 planes1 MX work MX planes0 R0 state0 MX state2 MX planes2 MX}
set edge_gap 40.0

# Pins
# The stream input pins move up the west edge into the gap between the tiles, where the stream input and the
# predictor stand, and the stream output pins up the east edge to the strip between lane 2's state macro and
# its buffer, each group in its order (run 043)
set pin_moves {s_axis_* 0 470.0 m_axis_* 0 180.0}

# Capture registers in strips 16 um deep beside their macros
set capture_depth 16.0

# Placement
# Release 1.4's cells with two sites of padding need a density of 0.50 over the compact free area
set place_density 0.58
set mouth_density ""
set channel_density ""
# Density caps in global placement (run 043): the passage between the south-west block and the band at lane 0's
# buffer, the east end of lane 2's strip where the output pins enter, the pocket between the buffers of lanes 1
# and 2, where the clock tree stage found no room for lane 1's registers, and the east channel beside lane 2's
# state macro
set density_caps {{690.0 480.0 840.0 640.0 30} {2250.0 527.0 2418.0 690.0 30} {1725.0 1126.0 2031.0 1168.0 40}
    {2418.24 80.0 2458.24 517.0 20}}
# Aim the routability passes at 90% of the tracks in the worst 1% of gcells: at the placer's own aim its
# estimate stopped at 0.99 of it while the global route left channels over (run 036)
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

# The ECO stage's hold repair after the skew step pads only the endpoints that fail hold: on arrangement J's
# placement it added 106 hold cells at 0.05 ns of margin and 18 without it, and sign-off's hold limits pass at
# every corner without it (runs 043 and 044)
set eco_hold_margin 0.0
