# Deliberate bad input: one instance of a cell that no Liberty holds (awk -v cell=NAME)
!renamed && $1 == cell {
  sub(cell, cell "_MISSING")
  renamed = 1
}
{ print }
END {
  if (!renamed) {
    print "no instance of " cell > "/dev/stderr"
    exit 1
  }
}
