# Cell and SRAM Liberty of one corner, for the read-backs

proc read_corner_liberty {tag {corner ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$where [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$where $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$where $lib_dir/fakeram_256x128.lib
  read_liberty {*}$where $lib_dir/fakeram_256x64.lib
}

# Every file that a read-back reads must be there, so a missing view fails as such.
proc require_files {args} {
  foreach file $args {
    if {![file readable $file] || [file size $file] == 0} {
      puts "FAIL cannot read $file"
      exit 1
    }
  }
}
