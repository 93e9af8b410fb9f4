# Deliberate bad input: an abstract that also blocks M8 over the whole block
{ print }
/^  OBS$/ && !added {
  print "    LAYER M8 ;"
  print "     RECT  0 0 10 10 ;"
  added = 1
}
END {
  if (!added) {
    print "no obstruction section" > "/dev/stderr"
    exit 1
  }
}
