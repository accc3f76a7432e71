#!/bin/sh
# The floorplan check must fail on a placed DEF whose M5 corridor strip was
# moved one micron west onto a strap, and on a routed DEF with a block wire
# added inside the M5 strip.
set -e
mode=$1
build=${2:-build/yecla_lce}
mkdir -p "$build/tests"
log=$build/tests/corridor_$mode.log

case $mode in
placed)
  bad=$build/tests/corridor_moved.def
  awk '/^BLOCKAGES/ { inside = 1 } /^END BLOCKAGES/ { inside = 0 }
       inside && /- LAYER M5 / { moving = 1 }
       moving && /RECT/ { match($0, /\( -?[0-9]+ /); x0 = substr($0, RSTART + 2, RLENGTH - 3);
                          rest = substr($0, RSTART + RLENGTH); match(rest, /\) \( -?[0-9]+ /);
                          x1 = substr(rest, RSTART + 4, RLENGTH - 5);
                          sub("\\( " x0 " ", "( " x0 - 1000 " "); sub("\\( " x1 " ", "( " x1 - 1000 " "); moving = 0 }
       { print }' "$build/3_place.def" > "$bad"
  set +e
  python3 scripts/check_floorplan.py --build "$build" --def "$bad" > "$log"
  status=$?
  set -e
  grep FAIL "$log" | cut -c1-200
  if [ $status -ne 0 ] && grep -q "FAIL  corridor M5: .* [1-9][0-9]* straps inside" "$log"; then
    echo "PASS  the floorplan check rejects the corridor moved onto a strap"
  else
    echo "FAIL  the floorplan check passed the corridor moved onto a strap"
    exit 1
  fi
  ;;
routed)
  bad=$build/tests/corridor_wire.def
  strip=$(python3 scripts/check_floorplan.py --build "$build" | sed -n 's/^PASS  corridor M5: x \([0-9.]*\) to .* y \([0-9.]*\) to \([0-9.]*\) um.*/\1 \2 \3/p')
  [ -n "$strip" ] || { echo "FAIL  no M5 corridor in $build/3_place.def"; exit 1; }
  set -- $strip
  x=$(awk -v x="$1" 'BEGIN { printf "%d", x * 1000 + 480 }')
  awk -v x="$x" '/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 }
       nets && !done && /\+ ROUTED / { print; print "      NEW M5 ( " x " 10000 ) ( " x " 20000 )"; done = 1; next }
       { print }' "$build/6_final.def" > "$bad"
  set +e
  python3 scripts/check_floorplan.py --build "$build" --routed "$bad" > "$log"
  status=$?
  set -e
  grep FAIL "$log" | cut -c1-200
  if [ $status -ne 0 ] && grep -q "FAIL  corridor wiring: 1 wires in the corridor" "$log"; then
    echo "PASS  the floorplan check rejects a block wire in the corridor"
  else
    echo "FAIL  the floorplan check passed a block wire in the corridor"
    exit 1
  fi
  ;;
*)
  echo "usage: corridor_bad.sh placed|routed [build]"
  exit 2
  ;;
esac
