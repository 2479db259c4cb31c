#!/bin/bash
# usage: scripts/fourstate_sim.sh [rtl directory]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/fourstate
sram=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done

models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v"

sources="$rtl/sqr_pkg.sv $(ls $rtl/*.sv 2> /dev/null | grep -v '/sqr_pkg\.sv$' | sort)"
for file in $rtl/sqr_pkg.sv $rtl/homam_sqr.sv $models $root/tb/homam_sqr_fourstate_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$work"
iverilog -g2012 -DFUNCTIONAL -s homam_sqr_fourstate_tb -o "$work/fourstate.vvp" \
  $sources $models "$root/tb/homam_sqr_fourstate_tb.sv" > "$work/compile.log" 2>&1 \
  || { grep -v 'ifnone with an edge-sensitive path' "$work/compile.log" | tail -20; fail "iverilog could not build the design"; }

timeout 600 vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1
status=$?
grep -v '^VCD' "$work/run.log" | tail -12
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q '^FOURSTATE PASS' "$work/run.log" || fail "see $work/run.log"
