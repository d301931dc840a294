#!/usr/bin/env bash
# The tools that the build and CI call; a missing one fails
set -u
missing=0
for tool in signoff yosys openroad verilator iverilog klayout sta make python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ ! -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" ]; then
  echo "missing ASAP7 platform under ${FLOW_HOME:-/opt/orfs/flow}"
  missing=1
fi
exit $missing
