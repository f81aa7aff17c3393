#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

results=build/flow/results/ihp-sg13g2/suining_tpi/base
work=build/tests/check_floorplan
mkdir -p "$work"

openroad -python -exit tests/cases/check_floorplan/make_bad.py "$results/2_floorplan.odb" "$work/bad.odb" > "$work/make_bad.log" 2>&1

if openroad -python -exit flow/check_floorplan.py --floorplan "$work/bad.odb" --config flow/config.mk > "$work/check.log" 2>&1; then
  echo "check_floorplan passed a floorplan with a flipped macro and swapped pins"
  echo "0 passed, 1 failed"
  exit 1
fi

missing=0
for expected in "FAIL  u_hist_1/u_macro orientation R0, planned MX" "FAIL  west group in order north to south"; do
  if ! grep -qF "$expected" "$work/check.log"; then
    echo "missing: $expected"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/check.log"
echo "1 passed, 0 failed"
