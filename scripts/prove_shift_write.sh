#!/usr/bin/env bash
# SAT proofs behind the multicycle paths to the banks' write data, each over
# every state and input (registers taken as free):
#   shift_write     in txe_gen_bank, test mode (scan_mode high, as in the
#                   whole shift mode) forces the macro's write enable low
#   staging_before  in txe_aon, a staging load never meets a bank write
#                   issued for the next edge, in any of the nine banks (the
#                   functional setup of two cycles)
# The other half of the staging rule, no load at the write edge itself, holds
# only in states reached from reset: a shifted-in state can hold a registered
# bank write next to a staging write. In the functional modes the assertion in
# txe_gen_bank covers it; in the shift mode no bank writes at all.
# Macros and kit cells are black boxes, written here. RTL_DIR names the RTL to
# prove (rtl/ by default); tests/faults/NAME.patch on a copy must fail proof
# NAME.
set -uo pipefail
cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat >"$work/cells.sv" <<'SV'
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

(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule

(* blackbox *)
module INVx1_ASAP7_75t_R (input A, output Y);
endmodule

(* blackbox *)
module AND2x2_ASAP7_75t_R (input A, input B, output Y);
endmodule
SV

# prove NAME TOP FILES SAT_COMMAND
prove() {
  local name=$1 top=$2 files=$3 command=$4
  if yosys -q -l "$work/$name.log" -p "
    read_slang $work/cells.sv $files --top $top
    hierarchy -top $top
    proc
    flatten
    chformal -remove
    opt_clean
    $command -ignore_unknown_cells -verify
  " >/dev/null 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$work/$name.log"; then
    echo "$name: PASS"
  else
    grep -E "ERROR|model found" "$work/$name.log" | head -5
    echo "$name: FAIL"
    failed=1
  fi
}

failed=0

# test mode: no bank write, whatever the bank's state
prove shift_write txe_gen_bank "$rtl/txe_clkgate.sv $rtl/txe_sram_gen.sv $rtl/txe_gen_bank.sv" \
  "sat -set scan_mode 1 -prove u_sram.write_enable 0"

# staging load: no bank issues a write for the next edge
banks=""
for bank in 0 1 2 3 4 5 6 7 8; do
  banks="$banks -prove g_bank[$bank].u_bank.sram_write_next 0"
done
aon_files=$(ls "$rtl"/txe_*.sv | grep -v -e '/txe_tx.sv' | tr '\n' ' ')
prove staging_before txe_aon "$aon_files" \
  "sat -set u_csr.staging_load 1 $banks"

exit $failed
