#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

work=build/claims
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
claims=(window_held_even window_never_waits scale_valid_reset minus_two_stale)
# Messages that each broken claim must give, one per part of its checker
expected=("staged a finished window" "has advance 0" "clock gate closed|reset of [0-7] clocks" "passed as not stale")
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "claims-bad: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# SOURCES
read -r period macros < <(python3 -c "
import json
design = json.load(open('design.json'))
print(design['clocks'][0]['period_ns'], ' '.join(design['macros']))")
mapfile -t files < <(python3 -c "
import json
design = json.load(open('design.json'))
print('\n'.join(design['files'] + design['bench']['files']))")
mapfile -t runs < <(python3 -c "
import json
print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# CELL MODELS
# The same models as the four-state check: the clock mux from the Liberty and the gate by hand.
cat rtl/*.sv > "$work/rtl_cells.sv"
python3 verify/liberty_models.py \
  --cells "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
  --skip sg13g2_lgcp_1 sg13g2_slgcp_1 $macros \
  --netlist "$work/rtl_cells.sv" \
  --out "$work/cells.v"
memories=()
for macro in $macros; do
  memories+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# BUILD
# The options of the sign-off command's bench build, with CLAIMS added.
# The second build is the bad input of the torn discard sample: the record FIFO
# with its filter's condition taken out, so that clk_smp passes every
# synchronized sample of the discard count on, as before the filter.
mkdir -p "$work/unfiltered"
sed 's/if (discard_gray_sampled == discard_gray_last) begin/if (1'"'"'b1) begin/' \
  rtl/tpi_record_fifo.sv > "$work/unfiltered/tpi_record_fifo.sv"
if cmp -s rtl/tpi_record_fifo.sv "$work/unfiltered/tpi_record_fifo.sv"; then
  fail "the discard filter's condition was not found in rtl/tpi_record_fifo.sv"
fi
unfiltered_files=()
for file in "${files[@]}"; do
  if [ "$file" = rtl/tpi_record_fifo.sv ]; then
    unfiltered_files+=("$work/unfiltered/tpi_record_fifo.sv")
  else
    unfiltered_files+=("$file")
  fi
done

build_bench() {
  local dir=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCLAIMS \
    --cc --main --exe --build -j 4 --Mdir "$dir" --top-module suining_tpi_tb -o bench \
    --x-initial unique --x-assign unique -Itb -I. \
    "$work/cells.v" verify/clock_gates.v "${memories[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$@"
}

build_bench "$work/obj_unfiltered" "${unfiltered_files[@]}" > "$work/build_unfiltered.log" 2>&1 &
unfiltered_pid=$!
build_bench "$work/obj" "${files[@]}" > "$work/build.log" 2>&1 || {
  grep -m 20 "%Error" "$work/build.log" || tail -20 "$work/build.log"
  fail "the bench does not build"
}

passed=0
failed=0

# BENCH RUNS WITH THE CHECKERS
# Every run of the sign-off bench must still pass, or the failures below would prove nothing.
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$work/run.$name.log
  "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|^ERROR|%Error" "$log"; then
    passed=$((passed + 1))
  else
    echo "$name: the bench with the checkers does not pass"
    grep -m 5 -E "^ERROR|^BENCH|%Error" "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "bench runs with the checkers: $passed of ${#runs[@]} passed"

# BROKEN CLAIMS
for number in 1 2 3 4; do
  claim=${claims[$((number - 1))]}
  log=$work/claim_$number.log
  "$work/obj/bench" +verilator+seed+1 +test=claims +bad_claim=$number +period_ns=$period > "$log" 2>&1 || true
  seen=$(grep -o "ERROR at [^:]*: claim [a-z_]*" "$log" | awk '{print $NF}' | sort -u | tr '\n' ' ' || true)
  if grep -q "^BENCH PASS" "$log" || ! grep -q "^BENCH FAIL" "$log"; then
    echo "claim $number ($claim): the run did not fail"
    tail -5 "$log"
    failed=$((failed + 1))
  else
    missing=""
    IFS="|" read -r -a parts <<< "${expected[$((number - 1))]}"
    for part in "${parts[@]}"; do
      grep -qE "ERROR at [^:]*: claim $claim: .*$part" "$log" || missing="$missing \"$part\""
    done
    if [ -n "$missing" ]; then
      echo "claim $number ($claim): the run failed without the message$missing, claims seen: ${seen:-none}"
      grep -m 5 "^ERROR" "$log" || true
      failed=$((failed + 1))
    else
      echo "claim $number ($claim): failed as intended, claims seen: $seen"
      for part in "${parts[@]}"; do
        grep -m 1 -E "ERROR at [^:]*: claim $claim: .*$part" "$log"
      done
      passed=$((passed + 1))
    fi
  fi
done
# TORN DISCARD SAMPLE
# test=torn_discard forces one torn sample of the discard count across the
# clear by rst_sys_n (tb/suining_tpi_tb.sv, section TORN DISCARD SAMPLE). The
# RTL must keep it out of REC_DISCARDS, and the copy without the filter must
# fail on it.
log=$work/torn_discard.log
"$work/obj/bench" +verilator+seed+1 +test=torn_discard +period_ns=$period > "$log" 2>&1 || true
if grep -q "^BENCH PASS" "$log" && ! grep -qE "^BENCH FAIL|^ERROR|%Error" "$log"; then
  echo "torn discard sample: kept out of REC_DISCARDS"
  grep -m 1 "torn sample" "$log" || true
  passed=$((passed + 1))
else
  echo "torn discard sample: the run does not pass"
  grep -m 5 -E "^ERROR|^BENCH|%Error" "$log" || tail -5 "$log"
  failed=$((failed + 1))
fi
if ! wait "$unfiltered_pid"; then
  grep -m 20 "%Error" "$work/build_unfiltered.log" || tail -20 "$work/build_unfiltered.log"
  echo "torn discard sample without the filter: the bench does not build"
  failed=$((failed + 1))
else
  log=$work/torn_discard_unfiltered.log
  "$work/obj_unfiltered/bench" +verilator+seed+1 +test=torn_discard +period_ns=$period > "$log" 2>&1 || true
  if grep -q "^BENCH FAIL" "$log" && grep -q "ERROR at [^:]*: discard count: REC_DISCARDS took Gray" "$log"; then
    echo "torn discard sample without the filter: failed as intended"
    grep -m 1 "ERROR at [^:]*: discard count: REC_DISCARDS took Gray" "$log"
    passed=$((passed + 1))
  else
    echo "torn discard sample without the filter: the run did not fail on REC_DISCARDS"
    grep -m 5 -E "^ERROR|^BENCH|%Error" "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
fi

echo "claims-bad: $(($(date +%s) - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
