# Bad constraints: a slew limit on the clock paths, which the clock check does not measure
source [file join [file dirname [info script]] ../../../constraints/func.sdc]
set_max_transition -clock_path 60 [all_clocks]
