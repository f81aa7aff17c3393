#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

views=$1
bad=$2
report=$3

case "$bad" in build/views*) ;; *) echo "views-sta-bad: the copy must lie under build/views"; exit 1;; esac
test -f "$views/suining_tpi_func.sdc" || { echo "views-sta-bad: no $views/suining_tpi_func.sdc, run make views first"; exit 1; }

# The func SDC without its propagated clocks
rm -rf "$bad"
mkdir -p "$bad/work"
for file in "$views"/suining_tpi.v "$views"/suining_tpi_slow.spef; do ln -s "$(realpath "$file")" "$bad/"; done
grep -v "^set_propagated_clock" "$views/suining_tpi_func.sdc" > "$bad/suining_tpi_func.sdc"
if cmp -s "$views/suining_tpi_func.sdc" "$bad/suining_tpi_func.sdc"; then
  echo "views-sta-bad: the func SDC has no set_propagated_clock to take out"
  exit 1
fi

VIEWS_OUT=$bad VIEWS_MODE=func VIEWS_CORNER=slow FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} sta -no_splash -exit flow/views/sta_flat.tcl > "$bad/work/sta_func_slow.log" 2>&1
if python3 flow/views/sta_compare.py --logs "$bad/work" --report "$report" --cases func:slow > "$bad/check.log" 2>&1; then
  echo "views sta passed a func SDC with ideal clocks"
  echo "0 passed, 1 failed"
  exit 1
fi
verdict=$(tail -n 1 "$bad/check.log")
case "$verdict" in
  "views sta: FAIL"*"func at slow"*) ;;
  *)
    echo "views sta failed without naming func at slow: $verdict"
    echo "0 passed, 1 failed"
    exit 1
    ;;
esac
echo "$verdict"
echo "1 passed, 0 failed"
