# Bad settings: signals allowed up to M8

# Floorplan
set macro_keepout 1.08
set pin_channel 16.0
set central_gap 20.0
set stack_gap 0.192

# Power grid
set mesh_layers {M8 M9}
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 10.8
set strap_offset 2.0

# Placement
# Global placement levels off near 16% overflow, where collar cells crowd the
# macros' pin edges and the density penalty runs away (GPL-0305, or a revert to an
# earlier snapshot). It stops at 20%, and legalisation then moves cells 0.2 um on
# average and 28 um at most.
set place_density 0.45
set place_overflow 0.2

# Routing
set signal_layers M2-M8
set clock_layers M4-M7
