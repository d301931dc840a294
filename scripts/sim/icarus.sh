#!/bin/sh
# Compiles a testbench with a netlist and its models in Icarus, runs it, and passes only on a PASS verdict
# usage: icarus.sh TESTBENCH TOP NETLIST CELLS WORK SECONDS [PLUSARG...]
set -u
if [ $# -lt 6 ]; then
  echo "usage: icarus.sh TESTBENCH TOP NETLIST CELLS WORK SECONDS [PLUSARG...]"
  exit 2
fi
bench=$1
top=$2
netlist=$3
cells=$4
work=$5
seconds=$6
shift 6
macros="tb/models/fakeram7_256x256.sv tb/models/fakeregfile_128x64.sv"

for tool in iverilog vvp timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $top: $tool not found"
    exit 1
  fi
done
for file in "$bench" "$netlist" "$cells" $macros; do
  if [ ! -s "$file" ]; then
    echo "FAIL $top: $file missing"
    exit 1
  fi
done
mkdir -p "$work"

# The kit's models use ifnone on edge paths, which Icarus skips with a warning
if ! iverilog -g2012 -I "$(dirname "$netlist")" -o "$work/$top.vvp" -s "$top" \
    "$bench" "$netlist" $macros "$cells" > "$work/$top.compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/$top.compile.log" | head -n 20
  echo "FAIL $top: does not compile with $netlist"
  exit 1
fi

timeout "$seconds" vvp -n "$work/$top.vvp" "$@" > "$work/$top.log" 2>&1
status=$?
grep -v "^warning: .*contents lost" "$work/$top.log" | tail -n 30
verdict=$(grep -E "^[A-Z]+ (PASS|FAIL)" "$work/$top.log" | tail -n 1)
if [ $status -ne 0 ] || [ "${verdict##* }" != "PASS" ] || grep -q -E "^[A-Z]+ FAIL" "$work/$top.log"; then
  echo "FAIL $top on $netlist (exit $status, log $work/$top.log)"
  exit 1
fi
echo "PASS $top on $netlist"
