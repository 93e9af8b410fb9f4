#!/bin/bash
# Committed pin orders against fresh ones: compare_pins.sh FRESH_DIR [COMMITTED_DIR]

set -u -o pipefail
fresh=$1
committed=${2:-doc/pins}
failed=0
for edge in west east north south; do
  if [[ ! -s $committed/$edge.txt || ! -s $fresh/$edge.txt ]]; then
    echo "FAIL pin order $edge: $committed/$edge.txt or $fresh/$edge.txt is missing"
    failed=1
  elif ! diff -u "$committed/$edge.txt" "$fresh/$edge.txt" > "$fresh/$edge.diff"; then
    grep '^[-+][^-+]' "$fresh/$edge.diff" | head -10
    echo "FAIL pin order $edge: $committed/$edge.txt differs from the layout at" \
      "$(grep '^[-+][^-+]' "$fresh/$edge.diff" | awk '{print substr($1, 2)}' | sort -u | xargs)"
    failed=1
  else
    echo "PASS pin order $edge: $committed/$edge.txt equals the layout"
  fi
done
exit $failed
