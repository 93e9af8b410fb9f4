# Deliberate bad input: parasitics without one net (awk -v net=NAME, reading the file twice)
FNR == NR {
  if ($1 ~ /^\*[0-9]+$/ && $2 == net) {
    index_of_net = $1
  }
  next
}
$1 == "*D_NET" && $2 == index_of_net {
  skipping = 1
  dropped = 1
}
skipping {
  if ($1 == "*END") {
    skipping = 0
  }
  next
}
{ print }
END {
  if (!dropped) {
    print "no net " net > "/dev/stderr"
    exit 1
  }
}
