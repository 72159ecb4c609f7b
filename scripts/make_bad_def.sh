#!/usr/bin/env bash
# Bad floorplan for the floorplan check's own test
set -euo pipefail
# Turn the first west-lane table bank from MY (FN) to R0 (N), so that its pins face away from its lane.
awk 'BEGIN { done = 0 }
     !done && /fakeram7_256x3[0-9] / && / FN / { sub(/ FN /, " N "); done = 1 }
     { print }
     END { if (!done) { print "make_bad_def: no bank in MY found" > "/dev/stderr"; exit 1 } }' "$1" > "$2"
echo "make_bad_def: wrote $2"
