# DESIGN
set design lfnst_top
set macros {fakeram7_64x256 fakeram_256x64}
set slice_views $::env(SLICE_VIEWS)

# FLOORPLAN
# Sizes in um. The die follows from the slice outline, see floorplan.tcl.
set aspect 1.2
set channel 10.0
set band_min 50.0
set east_min 25.0
set keepout_size 25.0
set macro_halo 2.0
set west_margin 5.0
set ingress_width 30.0
set bus_lane 30.0

# PINS
set hor_pin_layers {M4 M6}
set ver_pin_layers {M5 M7}

# ROUTING
set signal_layers M2-M7
# The tree is routed on M5 to M7, the layers that its stage estimates it
# on. M4 is blocked over the CU buffers and overflows at the west end of the
# band, where detours made the tree up to 180 ps later than its estimate.
set clock_layers M5-M7
set top_layer M7

# HOLD
# Margin in ps for every hold repair. Flat timing of the second run on slice
# run 12's views (each slice from its own netlist and SPEF) read hold across
# the boundary at -3.7 ps at SS and -1.2 ps at FF where the repair on the
# views had kept 10 ps, so the margin covers what the views miss as well.
set hold_margin 15

# POST-ROUTE REPAIR
set post_route_setup_margin 25  ;# ps, kept for the late kit update
set post_route_slew_margin 10   ;# percent, on extracted wires

# PLACEMENT
set place_density 0.55
set max_displacement {120 100}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
