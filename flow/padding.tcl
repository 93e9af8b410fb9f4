# Padding of pin-dense cells

# Cells that placement marked keep empty sites beside them in every later
# legalisation of the session, so that repair buffers don't fill the gaps.
proc pad_marked_cells {block sites} {
  set count 0
  foreach inst [$block getInsts] {
    if {[odb::dbBoolProperty_find $inst pin_dense] != "NULL"} {
      dpl::set_padding_inst $inst $sites $sites
      incr count
    }
  }
  puts "Padding: $count pin-dense cells keep $sites sites on each side"
  return $count
}
