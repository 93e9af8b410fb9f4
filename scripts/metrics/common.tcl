# Shared by the metric checks on the final layout

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$root/build/pnr/final.odb"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# A check that can't start stops here with its reason.
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc require_file {file} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

proc open_database {} {
  global database
  require_file $database
  read_db $database
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    stop "$database holds no block"
  }
  puts "database $database"
  return $block
}

proc finish {name} {
  global failures
  if {$failures > 0} {
    puts "$name: $failures failures"
    exit 1
  }
  puts "$name: all passed"
}
