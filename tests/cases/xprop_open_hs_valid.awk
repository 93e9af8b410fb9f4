# Bad netlist: every input of the cell that drives hs_valid is left open, so the port is unknown.

/^ [A-Za-z0-9_]+ +[^ ]+ +\(/ {
  statement = ""
  collecting = 1
}

collecting {
  statement = statement $0 "\n"
  if (/\);[ \t]*$/) {
    if (statement ~ /\(hs_valid\)/) {
      count = split(statement, lines, "\n")
      statement = ""
      for (line = 1; line < count; line++) {
        if (lines[line] !~ /\(hs_valid\)/ && match(lines[line], /\.[A-Za-z0-9_]+\([^)]*\)/)) {
          pin = substr(lines[line], RSTART, RLENGTH)
          sub(/\(.*/, "()", pin)
          lines[line] = substr(lines[line], 1, RSTART - 1) pin substr(lines[line], RSTART + RLENGTH)
        }
        statement = statement lines[line] "\n"
      }
      opened++
    }
    printf "%s", statement
    collecting = 0
  }
  next
}

{
  print
}

END {
  if (opened != 1) {
    print opened + 0 " cells drive hs_valid, expected 1" > "/dev/stderr"
    exit 1
  }
}
