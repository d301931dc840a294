#!/usr/bin/env bash
# Proof behind the shift mode's multicycle path to the banks' write data:
# in txe_gen_bank, scan enable high forces the macro's write enable low, in
# every state and for every input (a SAT proof over the bank's logic, its
# registers taken as free). The macro is a black box with the port list of
# fakeram7_256x256, written here. RTL_DIR names the RTL to prove (rtl/ by
# default; a patched copy shows the proof failing).
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat >"$work/macro.sv" <<'SV'
(* blackbox *)
module fakeram7_256x256 (
  input clk,
  input ce_in,
  input we_in,
  input [7:0] addr_in,
  input [255:0] wd_in,
  output [255:0] rd_out
);
endmodule
SV

if yosys -q -l "$work/proof.log" -p "
  read_slang $work/macro.sv $rtl/txe_sram_gen.sv $rtl/txe_gen_bank.sv --top txe_gen_bank
  hierarchy -top txe_gen_bank
  proc
  flatten
  chformal -remove
  opt_clean
  sat -set scan_en 1 -prove u_sram.write_enable 0 -ignore_unknown_cells -verify
" >/dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$work/proof.log"; then
  echo "shift write proof: PASS (scan_en = 1 gives write_enable = 0 in txe_gen_bank)"
else
  grep -E "ERROR|FAIL|model found" "$work/proof.log" | head -5 || true
  echo "shift write proof: FAIL"
  exit 1
fi
