# Flow settings

# Folders
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set grade build/grade
# Another folder may hold a trial of the stages
set flow_out build/flow
if {[info exists ::env(FLOW_OUT)]} { set flow_out $::env(FLOW_OUT) }
set netlist build/synth/hsc.v

# Views
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lefs [list $grade/runtime/sky130_fd_sc_hd.lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set macro_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $grade/runtime/$master.lef
    lappend macro_libs $grade/runtime/${master}_TT_1p8V_25C.lib
}
set slow_lib $grade/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $grade/sky130_fd_sc_hd__ff_n40C_1v95.lib
set flow_sdc constraints/flow.sdc

# Cells
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
# Keep a site free beside these cells from the clock tree on, since some of their neighbours break the kit's
# npc.2 rule when they abut. scripts/npc_edges.py lists the cells whose nitride poly cut steps within the
# rule's spacing of a side (conb_1 and and2_0); and2_0 beside a buf_1 left a marker in run 023.
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__and2_0}

# Product
# The compact derivative (hsc_compact) reads the same settings, and then its own file, which gives its outline,
# macro places, pins, channels and trunk
set product hsc
if {[info exists ::env(PRODUCT)]} { set product $::env(PRODUCT) }

# Floorplan
set utilization 0.46
set aspect 1.5
# Outline of release 1.0, which the payload top's floorplan holds: 684 rows of 6,093 sites, about 10 um
# inside the die
set die_width 2823.36
set die_height 1882.24
set core_x0 10.12
set core_y0 10.88
set core_x1 2812.90
set core_y1 1871.36
# Signal pins of release 1.0, and the outline that they were drawn for; a pin keeps its offset along its edge
set pin_file flow/pins.txt
set pin_outline {2823.36 1882.24}
# Pins that move along their edge: a name pattern and the move in x and y in microns (empty: none)
set pin_moves {}
# Macro rows: channel above row a, and between rows b and c (empty: the two row channels are equal)
set macro_channel 60.0
set channel_bc ""
# Macros of row c from the east
set row_c_order {state2 planes2 planes1}
# Macro places by role and lower left corner in microns, which replace the three rows (empty: the rows)
set macro_places {}
# Macro orientation by role
set macro_orient {prev MX state0 R0 work MX planes0 R0 state1 R0 state2 MX planes2 R0 planes1 R0}
# Starting utilization that the core is derived for (empty: the outline is fixed, and the check only reports it)
set start_utilization ""
# Narrowest gap between a macro and the core edge that the floorplan check takes, other than flush
set edge_gap 60.0
# The channel west of rows a and b is 20.7 um (three gcells) wider than the macro channel: it carries the
# predictor's wires between the two tiles' ports and the west block, and at 60 um left an edge over at the
# working tile's north-west corner on one placement seed of three (run 032)
set west_channel 80.7
set macro_gap 60.0
# Gap between the previous-band tile and lane 0's state macro in row a
set row_a_gap $macro_gap
set south_band 140.0
set east_channel 100.0
set macro_halo 10.0
# A clock gate that clocks no more registers than a leaf buffer of the test enable tree drives stands at the
# leaf level: the clock tree stage does not copy it, and its test enable is a leaf load of that tree
set leaf_gate_size 32
proc leaf_gate {gate} {
    global leaf_gate_size
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return 0 }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    expr {$sinks <= $leaf_gate_size}
}
# Clock tree: each clock gate is copied into every square of this side that holds its registers, and the
# tree builder forms leaf clusters of up to this many pins within this span (clock tree stage, run 032)
set gate_square 200.0
set leaf_size 64
set leaf_diameter 150
# Registers stay within this distance of the clock pin along the trunk, which keeps the insertion delay
# of a gated register under 3.5 ns: the specification's clock trunk section gives the delay of each stage
set clock_reach 3300.0
# Clock trunk: sinks are grouped in squares of the tap size, and a line of the trunk spans at most the line
# span from its first tap
set tap_size 350.0
set line_span 1200.0

# Test control trees: the deepest branch from the port, in cells with the port buffer
set tree_levels_max 12

# Scan stitch: the registers behind each leaf-level clock gate stand one after another in their chain
set stitch_leaf_groups 0

# Layers
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_horizontal met3
set pin_layer_vertical met2

# ECO stage: the clock buffer sizes of the skew step, and the edge at its registers at the slow corner without
# the new net's wire
set eco_skew_sizes {2 4 8}
set eco_skew_slew 0.2
# ECO stage: the clock pin edge at the slow corner above which a leaf net's driver is sized up (empty: none)
set eco_clock_slew ""
set eco_clock_input_slew 0.45
# ECO stage: give the setup slack beyond the margin back as power on this share of the paths in percent (empty:
# none)
set eco_recover_power ""
set eco_recover_margin 0.3
# ECO stage: the hold margin of its hold repair after the skew step
set eco_hold_margin 0.05

# Threads
set threads 4

# Read the abstracts and the libraries of both corners
proc read_views {} {
    global tech_lef cell_lefs macro_lefs slow_lib fast_lib macro_libs threads
    set_thread_count $threads
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    define_corners slow fast
    read_liberty -corner slow $slow_lib
    read_liberty -corner fast $fast_lib
    foreach lib $macro_libs {
        read_liberty -corner slow $lib
        read_liberty -corner fast $lib
    }
}

# Set the wire values of the kit, as the flow's platform gives them
proc set_wire_values {} {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

# Read the previous stage's database with the constraints
proc read_stage {name {sdc ""}} {
    global flow_out flow_sdc dont_use_cells
    if {$sdc eq ""} { set sdc $flow_sdc }
    read_views
    puts "flow: reading $flow_out/$name.odb"
    read_db $flow_out/$name.odb
    read_sdc $sdc
    set_wire_values
    set_dont_use $dont_use_cells
}

# Hold cells around a legalization
# Lock the placed cells among these, so that a legalization moves only the others, and give them back as
# placed cells afterwards
proc hold_placed {insts} {
    set held {}
    foreach inst $insts {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc release_held {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# Write this stage's database and DEF
proc write_stage {name} {
    global flow_out
    write_db $flow_out/$name.odb
    write_def $flow_out/$name.def
    puts "flow: wrote $flow_out/$name.odb and $flow_out/$name.def"
}

# Layer capacity of the global router
# Take capacity off the lower layers, whose tracks the cell pins and the rails already use up. The global
# route stage and the routability passes of global placement both take these, so that the placer judges
# its channels on the capacities that the router later holds them to.
proc set_layer_adjustments {} {
    set_global_routing_layer_adjustment met1 0.25
    set_global_routing_layer_adjustment met2 0.25
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
}

# Placement
set place_density 0.45
set place_padding 2
# Routing demand over capacity that the routability passes aim at in the worst 1% of gcells (empty: the
# placer's own aim)
set place_rc_target ""
# Seed of the placer's random draws, in global placement and the annealing; make passes PLACE_SEED for other
# draws of the same settings
set place_seed 1
if {[info exists ::env(PLACE_SEED)]} { set place_seed $::env(PLACE_SEED) }
set capture_depth 24.0
set apb_register_depth 24.0
set mouth_west 80.0
set mouth_east 130.0
set mouth_density 30
# Density caps over boxes of the floorplan: x0 y0 x1 y1 in um and the density in percent
set density_caps {}
# Density cap in the channels of at most this height above and below the macros (empty: none)
set channel_density ""
set channel_height 200.0
set channel_edges 1

# Settings of a product other than hsc
if {$product ne "hsc"} { source flow/settings_$product.tcl }

# A trial may override any setting above from a file of its own
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }
