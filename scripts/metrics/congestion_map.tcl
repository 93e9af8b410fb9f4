# Routing congestion and pin density heat maps of a placed or routed database

# The global router runs again with the layer adjustments of the global-route stage,
# on a copy in memory, and the GUI's heat maps of its congestion (per gcell) and of
# the pin density (10 um tiles) are written out as pictures and tables.
set flow [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow
source $flow/libraries.tcl
source $flow/settings.tcl
read_db $::env(DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set out $::env(OUTPUT)
file mkdir $out

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.1 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# Before the clock tree the clock and scan-enable nets reach some 12,500 pins each and
# wait for their trees, as in the placement stage's estimate.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $out/congestion.rpt

# Heat maps
# In a session without the GUI a heat map gets its data only when a picture draws it,
# so the pictures come first.
save_image -resolution 0.5 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $out/routing.png
save_image -resolution 0.5 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Pin Density} true} $out/pins.png
gui::dump_heatmap Routing $out/routing.csv
gui::dump_heatmap Pin $out/pins.csv
foreach name {routing pins} {
  if {![file exists $out/$name.csv] || [file size $out/$name.csv] == 0} {
    error "heat map $name was not written"
  }
}
puts "heat maps: $out/routing.csv $out/pins.csv"
