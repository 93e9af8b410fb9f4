# Slow and fast corners, for the stages from the clock tree on
# Setup is repaired at the slow corner and hold at both. The SRAM Liberty is a
# typical view only, so both corners read it, with the 10% derate of the SDC.

suppress_message STA 1212
define_corners slow fast
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      # The kit ships two dates of some fast libraries: the older one matches the slow corner's.
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}
