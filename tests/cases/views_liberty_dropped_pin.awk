# Deliberate bad input: a timing model without one of its pins (awk -v pin=NAME)
BEGIN { target = "pin(\"" pin "\")" }
!skipping && index($0, target) {
  skipping = 1
  depth = 0
}
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth == 0 && index($0, "}")) {
    skipping = 0
    dropped = 1
  }
  next
}
{ print }
END {
  if (!dropped) {
    print "no pin " pin > "/dev/stderr"
    exit 1
  }
}
