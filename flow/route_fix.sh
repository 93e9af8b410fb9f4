#!/bin/bash
# Rounds of the route fix (flow/route_fix.tcl). Each round starts a session on the first
# route's database (INPUT_DB) and routes the touched nets again, with the nets that earlier
# rounds' rule checks marked (FIX_EXTRA_NETS). Status 3 of a round asks for the next one;
# any other failure, or markers after FIX_ROUNDS rounds, stops the stage.
# Usage: route_fix.sh OPENROAD_COMMAND...   (with INPUT_DB, OUTPUT_DB, REPORT_DIR and the rest set)
set -u
rounds=${FIX_ROUNDS:-3}
here=$(dirname "$0")
export FIX_EXTRA_NETS=$REPORT_DIR/8_fix_extra_nets.txt
rm -f "$FIX_EXTRA_NETS" "$OUTPUT_DB"
for round in $(seq 1 "$rounds"); do
  export FIX_ROUND=$round
  "$@" "$here/route_fix.tcl"
  status=$?
  if [ $status -eq 0 ]; then
    if [ ! -s "$OUTPUT_DB" ]; then
      echo "route fix: round $round ended without $OUTPUT_DB" >&2
      exit 1
    fi
    echo "route fix: clean after round $round"
    exit 0
  elif [ $status -ne 3 ]; then
    echo "route fix: round $round failed with status $status" >&2
    exit $status
  fi
done
echo "route fix: the rule check still marks nets after $rounds rounds (nets in $FIX_EXTRA_NETS)" >&2
exit 1
