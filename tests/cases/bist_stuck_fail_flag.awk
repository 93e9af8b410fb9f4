# Bad collar: the sticky fail flag of COLLAR (an instance path such as u_meta.g_bank[1]) takes
# a constant 0 at its D input, so that collar can never report a fault. Argument: the netlist.

index($0, " \\" collar ".u_collar.fail$") > 0 && $1 ~ /^SDF/ {
  inside = 1
  found++
}

inside && /\.D\(/ {
  sub(/\.D\([^)]*\)/, ".D(1'b0)")
  inside = 0
  changed++
}

{
  print
}

END {
  if (found != 1 || changed != 1) {
    print "no fail flag of " collar " to change" > "/dev/stderr"
    exit 1
  }
}
