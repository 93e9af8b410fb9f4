# Bad scan chain: the flop after POSITION in CHAIN takes the scan input of the flop at POSITION,
# so that flop drops out of the chain. Arguments: the chain report, then the netlist twice.

FNR == 1 {
  file++
}

file == 1 && $1 == chain && $2 == position {
  skipped = $4
  gsub(/\\/, "", skipped)
}

file == 1 && $1 == chain && $2 == position + 1 {
  target = $4
  gsub(/\\/, "", target)
}

file > 1 && /^ [A-Za-z0-9_]+ +[^ ]+ +\(/ {
  instance = $2
  sub(/^\\/, "", instance)
}

file == 2 && instance == skipped && match($0, /\.SI\([^)]*\)/) {
  scan_input = substr($0, RSTART, RLENGTH)
}

file == 3 && instance == target && /\.SI\(/ {
  if (scan_input == "") {
    print "no scan input found on " skipped > "/dev/stderr"
    exit 1
  }
  sub(/\.SI\([^)]*\)/, scan_input)
  changed++
}

file == 3 {
  print
}

file > 1 && /\);[ \t]*$/ {
  instance = ""
}

END {
  if (changed != 1) {
    print "chain " chain " position " position ": " changed + 0 " scan inputs changed, expected 1" > "/dev/stderr"
    exit 1
  }
}
