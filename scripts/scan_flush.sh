#!/bin/bash
# usage: scripts/scan_flush.sh [database.odb | netlist.v]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-${SCAN_FLUSH_DESIGN:-$root/build/flow/results/ihp-sg13g2/homam_sqr/base/6_final.odb}}
work=${SCAN_FLUSH_WORK:-$root/build/scanflush}
threads=${SCAN_FLUSH_THREADS:-2}
limit=${SCAN_FLUSH_TIMEOUT:-1800}
kit=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref

fail() {
  echo "SCAN FLUSH FAIL: $*"
  exit 1
}

# tools and inputs
for tool in openroad yosys verilator make timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
macros=$(ls $kit/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib 2> /dev/null)
for file in "$design" $cells $root/scripts/scan_flush_trace.tcl $root/scripts/scan_flush_tb.sv \
  $root/scripts/scan_flush_clock_gate.sv; do
  [ -f "$file" ] || fail "missing $file"
done
[ -n "$macros" ] || fail "no SRAM views in $kit/sg13g2_sram/lib"
design=$(cd "$(dirname "$design")" && pwd)/$(basename "$design")
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/netlist.v"

# chains
SCAN_FLUSH_DESIGN=$design SCAN_FLUSH_WORK=$work timeout $limit \
  openroad -no_init -exit -threads 1 $root/scripts/scan_flush_trace.tcl > "$work/trace.log" 2>&1
status=$?
if [ $status -eq 0 ] && [ -s "$work/chains.txt" ]; then
  grep '^scan_flush:' "$work/trace.log" | grep -v ' traced, '
else
  grep '^scan_flush:' "$work/trace.log"
  [ $status -eq 124 ] && fail "tracing timed out after $limit s"
  fail "tracing failed, see $work/trace.log"
fi
netlist=$work/netlist.v

# cell models
# Only the cells' functions are needed, so the SRAMs are left as empty boxes: no chain passes through them.
timeout $limit yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $cells; \
  write_verilog -noattr $work/cells.v; design -reset; \
  $(for view in $macros; do printf 'read_liberty -lib %s; ' $view; done) write_verilog -noattr -blackboxes $work/macros.v" \
  > /dev/null 2>&1 || fail "yosys could not write the cell models, see $work/cells.log"

# build
# Verilator's dataflow passes take a third of the build on the flat netlist, so they are turned off.
rm -rf "$work/obj"
timeout $limit verilator --binary --timing --timescale 1ns/1ps -j $threads --threads 1 --x-initial unique -fno-dfg \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module scan_flush_tb -Mdir "$work/obj" -o scan_flush \
  "$netlist" "$work/cells.v" "$work/macros.v" $root/scripts/scan_flush_clock_gate.sv $root/scripts/scan_flush_tb.sv \
  > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "verilator timed out after $limit s"
[ $status -eq 0 ] || { grep -E '%Error' "$work/build.log" | head -20; fail "verilator could not build, see $work/build.log"; }

# flush
timeout $limit "$work/obj/scan_flush" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$work/run.log" 2>&1
status=$?
grep -E '^(chain|SCAN FLUSH)' "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/run.log"
grep -q '^SCAN FLUSH PASS' "$work/run.log" || fail "see $work/run.log"
