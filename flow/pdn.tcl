# Power grid: M1/M2 rails, M5 straps over the macros' M4 pins, M8/M9 mesh

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set roles [macro_roles]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with block pins on the top straps
lassign $mesh_layers mesh_horizontal mesh_vertical
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_vertical
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps west of the data mover band, in it, and east of it
# Inside the band only the two central macros get a pair, centred on each, so
# that the bus keeps its M5 tracks.
set core [$block getCoreArea]
set pitch 10.8
set pair_width [expr {0.12 + 0.072 + 0.12}]
set clearance 1.0
lassign [dm_band $roles] band_x0 band_x1
set band_x0 [ord::dbu_to_microns [expr {$band_x0 - [$core xMin]}]]
set band_x1 [ord::dbu_to_microns [expr {$band_x1 - [$core xMin]}]]
set core_width [ord::dbu_to_microns [$core dx]]

set west_offset 2.0
set west_count [expr {int(($band_x0 - $clearance - $pair_width - $west_offset) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset $west_offset -number_of_straps $west_count -snap_to_grid

lassign [band_strap_centres $roles] west_centre east_centre
set band_offset [expr {[ord::dbu_to_microns [expr {$west_centre - [$core xMin]}]] - $pair_width / 2}]
set band_pitch [ord::dbu_to_microns [expr {$east_centre - $west_centre}]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $band_pitch \
  -offset $band_offset -number_of_straps 2 -snap_to_grid

set east_offset [expr {$band_x1 + $clearance}]
set east_count [expr {int(($core_width - $east_offset - $pair_width - 1.0) / $pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset $east_offset -number_of_straps $east_count -snap_to_grid

# Mesh over both tiers and the spine
add_pdn_stripe -grid core -layer $mesh_horizontal -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer $mesh_vertical -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6

# Vias
# V6 in the M5 to M8 stacks needs 0.078 um cut pitch and V8 0.114 um, wider than
# pdngen's defaults, or the deck's via spacing rules fail.
# A full stack under a 1.6 um M8 strap leaves a 1.5 um M6 pad, so every M5 strap
# column lost about half of its M6 tracks to the 67 crossings. Over the macro tiers M6
# is the only east-west layer, and global route overflowed in exactly the column of
# the band's strap pair over bank 0 lane 3 (runs grt-1 and grt-2). Four rows of cuts
# leave a 0.29 um pad.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers [list M5 $mesh_horizontal] -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers $mesh_layers -cut_pitch 0.114

# Macros: their M4 pins meet the M5 straps of the core grid
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeram_256x64} -orient {R0 MY} -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Connectivity
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
