# Abstract LEF of the final block

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mesh_layers {M8 M9}

# Supply pins on both mesh layers
# The power grid stage gives the supplies pins on the M9 straps only. The M8 straps join
# them here, and every M8 and M9 wire then leaves the database in memory, so
# that the abstract blocks M1 to M7 and leaves the mesh layers to the supply pins. Nothing
# is written back to the database.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] != 1} {
    error "[$net getName] has [llength $bterms] block terminals"
  }
  set bterm [lindex $bterms 0]
  set added 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  if {$added == 0} {
    error "[$net getName] has no M8 strap"
  }
  puts "[$net getName]: $added M8 straps added to its pins"
}

set doomed {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      if {[lindex $layers 0] in $mesh_layers || [lindex $layers end] in $mesh_layers} {
        lappend doomed $box
      }
    }
  }
}
foreach box $doomed {
  odb::dbSBox_destroy $box
}
set removed [llength $doomed]
puts "removed $removed mesh wires and vias from the database in memory"

write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
