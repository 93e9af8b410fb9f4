# Floorplan: two macro tiers against the north and south edges, logic spine between them

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/settings.tcl

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7

# Die and core
# The core height is 808 rows, so that both tiers sit flush with the core edges
# with their M4 pins on tracks (the row count must be a multiple of 8 for
# rows x 0.27 - 84 to be a multiple of 0.048). The width keeps the die near 1.6:1
# and is a whole number of sites (6,488). The cells, taps and macros of the final
# layout of run signoff-4 fill 52.0% of it.
set margin 2.16
set core_width 350.352
set core_height 218.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set roles [macro_roles]

# Macro columns
# Every macro stands upright. MY puts the pins on the east edge, R0 on the west edge.
proc place_upright {inst x y orient} {
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $inst setPlacementStatus "FIRM"
}

proc snap_to_site {x} {
  upvar core core site_width site_width
  set origin [$core xMin]
  return [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
}

set tall_width [[[macro_of $roles data 0 0] getMaster] getWidth]
set tall_height [[[macro_of $roles data 0 0] getMaster] getHeight]
set short_height [[[macro_of $roles meta 0] getMaster] getHeight]
set channel [ord::microns_to_dbu $pin_channel]
set gap [ord::microns_to_dbu $central_gap]
set south_y [$core yMin]
set north_y [expr {[$core yMax] - $tall_height}]

# Stacks
# The upper macro of a stack has its first M4 pin 48 nm above its lower edge, and
# abutted, the router's access to that pin broke M4 spacing to the lower macro's
# obstruction (route-6, one marker at each stack). A stack opens by stack_gap toward
# the spine, so the macro against the core edge stays flush.
set stack_gap [ord::microns_to_dbu $stack_gap]

# Nexus stack at the west end of the north tier, pins toward the west zone
# The west zone takes half of the width beyond the macro row, so the central gaps hold the
# die's centre line.
set west_zone 48.114
set x [snap_to_site [expr {[$core xMin] + [ord::microns_to_dbu $west_zone]}]]
place_upright [macro_of $roles nexus 0] $x [expr {$north_y - $stack_gap}] R0
place_upright [macro_of $roles nexus 1] $x [expr {$north_y + $short_height}] R0
set x [snap_to_site [expr {$x + $tall_width}]]

# Data banks, lanes 0 and 1 (beat 0) and lanes 2 and 3 (beat 1) facing across a pin channel
# Bank 0 and 1 hold side A in the north tier, banks 2 and 3 side B below them.
foreach {north south} {0 2 1 3} {
  if {$north == 1} {
    set x [snap_to_site [expr {$last_edge + $gap}]]
  }
  foreach {west east} {0 1 2 3} {
    set facing [snap_to_site [expr {$x + $tall_width + $channel}]]
    place_upright [macro_of $roles data $north $west] $x $north_y MY
    place_upright [macro_of $roles data $north $east] $facing $north_y R0
    place_upright [macro_of $roles data $south $west] $x $south_y MY
    place_upright [macro_of $roles data $south $east] $facing $south_y R0
    set last_edge [expr {$facing + $tall_width}]
    set x [snap_to_site $last_edge]
  }
}

# Metadata stacks at the east end, pins toward the matchers in the east zone
place_upright [macro_of $roles meta 0] $x [expr {$north_y - $stack_gap}] MY
place_upright [macro_of $roles meta 1] $x [expr {$north_y + $short_height}] MY
place_upright [macro_of $roles meta 3] $x $south_y MY
place_upright [macro_of $roles meta 2] $x [expr {$south_y + $short_height + $stack_gap}] MY

# Rows and keep-outs
set halo [ord::microns_to_dbu $macro_keepout]
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout
foreach inst [dict values $roles] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Central gaps
# No rows remain between the central pairs, so neither taps nor repair buffers can
# land there. The short rows along the spine edge of each gap go too, because the
# keep-outs leave them without a strap to feed their rails.
lassign [central_macros $roles] north_west north_east south_west south_east
set south_top [expr {$south_y + $tall_height}]
set gap_boxes [list \
  [list [[$north_west getBBox] xMax] $north_y [[$north_east getBBox] xMin] [$core yMax]] \
  [list [[$south_west getBBox] xMax] $south_y [[$south_east getBBox] xMin] $south_top]]
foreach box $gap_boxes {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] >= $x0 && [$rbox xMax] <= $x1 && [$rbox yMax] > $y0 - $halo && [$rbox yMin] < $y1 + $halo} {
      odb::dbRow_destroy $row
    }
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
}

# Channel mouths
# Each pin channel carries its 534 macro nets into the spine. Soft blockages
# 4.32 um deep keep spine logic from settling in the mouth, where those nets turn.
set mouth [ord::microns_to_dbu 4.32]
foreach bank {0 1 2 3} {
  foreach {west east} {0 1 2 3} {
    set x0 [[[macro_of $roles data $bank $west] getBBox] xMax]
    set x1 [[[macro_of $roles data $bank $east] getBBox] xMin]
    if {$bank < 2} {
      set blockage [odb::dbBlockage_create $block $x0 $north_y $x1 [expr {$north_y + $mouth}]]
    } else {
      set blockage [odb::dbBlockage_create $block $x0 [expr {$south_top - $mouth}] $x1 $south_top]
    }
    $blockage setSoft
  }
}

# Tap cells
# Endcaps on every row segment give even the 13.8 um rows of a pin channel a tap at each end.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 15 -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Data mover pins
# dm_in[i] on the north edge and dm_out[i] on the south edge share one x. Even bits
# use M5 and odd bits M7, and M5 pins keep clear of the band's strap pairs.
lassign [dm_band $roles] band_x0 band_x1
set strap_centres [band_strap_centres $roles]
set width 592
set slots [dict create]
foreach layer {M5 M7} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] offset count pitch
  set tracks {}
  for {set t [expr {(($band_x0 - $offset) / $pitch + 1) * $pitch + $offset}]} {$t < $band_x1} {incr t $pitch} {
    set clear 1
    if {$layer == "M5"} {
      foreach centre $strap_centres {
        if {abs($t - $centre) < 700} {
          set clear 0
        }
      }
    }
    if {$clear} {
      lappend tracks $t
    }
  }
  set count [expr {$width / 2}]
  set step [expr {double([llength $tracks]) / $count}]
  if {$step < 2.0} {
    error "$layer has [llength $tracks] tracks in the data mover band for $count pins"
  }
  for {set i 0} {$i < $count} {incr i} {
    dict lappend slots $layer [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
  }
}

for {set i 0} {$i < $width} {incr i} {
  if {$i % 2 == 0} {
    set layer M5
    set size {0.024 0.4}
  } else {
    set layer M7
    set size {0.032 0.4}
  }
  set x [ord::dbu_to_microns [lindex [dict get $slots $layer] [expr {$i / 2}]]]
  place_pin -pin_name "dm_in\[$i\]" -layer $layer -location [list $x $die_height] \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name "dm_out\[$i\]" -layer $layer -location [list $x 0] \
    -pin_size $size -force_to_die_boundary
}

# Clock pins at the middle of the west edge
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$middle + 0.48}]] \
  -pin_size {0.4 0.024} -force_to_die_boundary
place_pin -pin_name reg_clk -layer M4 -location [list 0 [expr {$middle - 0.48}]] \
  -pin_size {0.4 0.024} -force_to_die_boundary

# Other pins by interface
proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set_io_pin_constraint -region left:114-207 -pin_names [ports_named {hc_*}]
set_io_pin_constraint -region left:101-111 -pin_names [ports_named {rst_n reg_rst_n}]
set_io_pin_constraint -region left:63-100 -pin_names [ports_named {hs_*}]
set_io_pin_constraint -region left:28-62 -pin_names [ports_named {axi_*}]
set_io_pin_constraint -region left:5-27 -pin_names [ports_named {scan_* test_mode mbist_*}]
set_io_pin_constraint -region right:170-207 -pin_names [ports_named {cqa_*}]
set_io_pin_constraint -region right:113-169 -pin_names [ports_named {sqa_*}]
set_io_pin_constraint -region right:100-111 -pin_names [ports_named {path_*}]
set_io_pin_constraint -region right:43-99 -pin_names [ports_named {sqb_*}]
set_io_pin_constraint -region right:5-42 -pin_names [ports_named {cqb_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

write_db $::env(OUTPUT_DB)
