#!/bin/sh
# The workload run of the testbench in Verilator, on the RTL or on a netlist, with a dump cut to
# the steady-state window that the run prints
# usage: simulate.sh rtl WORK THREADS CELLS
#        simulate.sh netlist WORK THREADS CELLS NETLIST
set -u
fail() {
  echo "POWER FAIL simulate: $*"
  exit 1
}
[ $# -ge 4 ] || fail "usage: simulate.sh rtl|netlist WORK THREADS CELLS [NETLIST]"
mode=$1
work=$(realpath -m "$2")
threads=$3
root=$(pwd)
for tool in verilator python3 make g++ timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f design.json ] || fail "run from the repository root"
mkdir -p "$work"

# Sources: models, cells, testbench and dump, then the design. scripts/power/trace.vlt
# keeps all but the design out of the trace.
[ -s "$4" ] || fail "no cell models $4"
sources="tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv $(realpath "$4") tb/txe_tb.sv scripts/power/power_dump.sv"
if [ "$mode" = netlist ]; then
  [ $# -eq 5 ] && [ -s "$5" ] || fail "no netlist given or found"
  sources="$sources $(realpath "$5")"
elif [ "$mode" = rtl ]; then
  sources="$sources $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
else
  fail "unknown mode $mode"
fi

# Build. The run is short and the netlist's code is large, so the C++ is
# compiled without optimisation.
echo "simulate: building the $mode bench in $work/obj"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps --trace -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
    --top-module txe_tb --Mdir "$work/obj" -o bench -j "$threads" --output-split 5000 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" scripts/power/trace.vlt $sources > "$work/build.log" 2>&1; then
  grep "%Error" "$work/build.log" | head -n 10
  fail "the $mode bench does not build; see $work/build.log"
fi
built=$(date +%s)

# Workload at the specified core period
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
rm -f "$work/full.vcd" "$work/window.vcd"
prlimit --stack=1000000000 timeout 3600 "$work/obj/bench" +verilator+seed+1 +test=workload +gen_preload \
  +period_ns="$period" +power_vcd="$work/full.vcd" > "$work/bench.log" 2>&1
status=$?
ran=$(date +%s)
if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/bench.log" | tail -n 1)" != "BENCH PASS" ] \
    || grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$work/bench.log"; then
  tail -n 10 "$work/bench.log"
  fail "the workload does not pass on the $mode (exit $status); see $work/bench.log"
fi
from=$(sed -n 's/^FIGURE steady_from_ns \([0-9]*\)$/\1/p' "$work/bench.log")
to=$(sed -n 's/^FIGURE steady_to_ns \([0-9]*\)$/\1/p' "$work/bench.log")
[ -n "$from" ] && [ -n "$to" ] || fail "the run prints no steady-state window; see $work/bench.log"

python3 scripts/power/vcd_window.py "$work/full.vcd" "$work/window.vcd" --scope txe_tb.dut \
  --from-ns "$from" --to-ns "$to" --activity "$work/activity.tsv" || exit 1
rm -f "$work/full.vcd"
cut=$(date +%s)
cycles=$(python3 -c "print(round(($to - $from) / $period))")
echo "Activity from the workload run (+test=workload +gen_preload, clk_core $period ns) on the $mode in Verilator, window $from to $to ns ($cycles clk_core cycles), without cell delays, so glitches are not counted." > "$work/activity.txt"
echo "simulate: build $((built - start)) s, run $((ran - built)) s, window $((cut - ran)) s"
cat "$work/activity.txt"
