#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# XSIM_OVERRIDE names a folder whose files take the place of RTL files of the
# same name. XSIM_NETLIST runs a synthesized netlist on the kit's cell models.
# XSIM_ID is the ID register's value that the design reads (hex, default
# 54504922).
work=${1:?usage: verify/xsim.sh WORK}
override=${XSIM_OVERRIDE:-}
netlist=${XSIM_NETLIST:-}
expected_id=${XSIM_ID:-54504922}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
mkdir -p "$work"
start=$(date +%s)

fail() {
  echo "xsim: $1"
  echo "xsim: 0 passed, 1 failed"
  exit 1
}

if [ -z "$netlist" ]; then
  # SOURCES
  files=()
  for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    if [ -n "$override" ] && [ -f "$override/$(basename "$file")" ]; then
      echo "xsim: $file replaced by $override/$(basename "$file")"
      file=$override/$(basename "$file")
    fi
    files+=("$file")
  done

  # ELABORATE
  # Icarus does not take the RTL as written, so Yosys elaborates it to plain Verilog first.
  design=$work/suining_tpi.v
  XSIM_FILES="${files[*]}" XSIM_MACROS="$macros" XSIM_DESIGN=$design \
    yosys -q -l "$work/elaborate.log" -c verify/xsim_elaborate.tcl > /dev/null || {
    grep -i -A2 "error" "$work/elaborate.log" | tail -20
    fail "the RTL does not elaborate"
  }

  # CELL MODELS
  # The kit's cell models drive their clocks through timing checks, which
  # Icarus 12 leaves undriven, so the two cells come from the Liberty here.
  python3 verify/liberty_models.py \
    --cells "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    --skip sg13g2_lgcp_1 sg13g2_slgcp_1 $macros \
    --netlist "$design" \
    --out "$work/cells.v"
  cells=("$work/cells.v" verify/clock_gates.v)
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  design=$netlist
  cells=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
fi

# BUILD
# FUNCTIONAL selects the kit's plain SRAM models. Without it their clock and
# data pass through specify blocks that Icarus does not drive.
memories=()
for macro in $macros; do
  memories+=("$kit/sg13g2_sram/verilog/$macro.v")
done
iverilog -g2012 -DFUNCTIONAL -s tpi_xsim_tb -o "$work/xsim.vvp" \
  verify/xsim_tb.sv "$design" "${cells[@]}" "${memories[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/build.log" 2>&1 || {
  grep -v "sorry: ifnone" "$work/build.log" | tail -30
  fail "the design does not build"
}
if grep -q "will not be driven" "$work/build.log"; then
  grep -m 3 "will not be driven" "$work/build.log"
  fail "this Icarus leaves signals of the cell models undriven"
fi

# RUN
vvp -n "$work/xsim.vvp" "+id=$expected_id" | tee "$work/xsim.log"
echo "xsim: $(($(date +%s) - start)) s"
grep -q "^XSIM PASS" "$work/xsim.log"
