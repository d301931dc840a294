#!/bin/sh
# Feeds each power check a bad input and passes only if every one fails with its own message
# usage: faults.sh WORK MAKE CELLS
set -u
work=$1
make_command=$2
cells=${3:-}
failures=0

expect_fail() {
  label=$1
  message=$2
  shift 2
  if "$@" > "$work/$label.log" 2>&1; then
    echo "FAULT NOT SEEN $label: the check passed"
    failures=$((failures + 1))
  elif grep -q "$message" "$work/$label.log"; then
    echo "fault seen $label: $(grep -m 1 "$message" "$work/$label.log")"
  else
    echo "FAULT NOT SEEN $label: it failed without '$message'"
    tail -n 3 "$work/$label.log"
    failures=$((failures + 1))
  fi
}

# Missing database
expect_fail missing_database "POWER FAIL no database" \
  $make_command power-estimate POWER_DB=$work/none.odb POWER_OUT=$work/missing

# Empty and cut VCDs
: > "$work/empty.vcd"
expect_fail empty_vcd "no \$enddefinitions" \
  python3 scripts/power/vcd_window.py "$work/empty.vcd" "$work/out.vcd" --scope txe_tb.dut \
  --from-ns 5002 --to-ns 9801 --activity "$work/activity.tsv"
printf '$timescale 1ps $end\n$scope module txe_tb $end\n$scope module dut $end\n$var wire 1 ! clk_core $end\n$upscope $end\n$upscope $end\n$enddefinitions $end\n#0\n0!\n#5002000\n1!\n#6000000\n0!\n' > "$work/cut.vcd"
expect_fail cut_vcd "before the window's end" \
  python3 scripts/power/vcd_window.py "$work/cut.vcd" "$work/out.vcd" --scope txe_tb.dut \
  --from-ns 5002 --to-ns 9801 --activity "$work/activity.tsv"
expect_fail cut_rtl_vcd "no \$enddefinitions" \
  python3 scripts/power/register_activity.py "$work/empty.vcd" "${cells:-$work/none.tsv}" "$work/registers"

# Power tables: an unknown column layout, an unparsed line, an unmapped instance
if [ -z "$cells" ] || [ ! -s "$cells" ]; then
  echo "FAULT NOT SEEN tables: no cells.tsv of an earlier estimate to test against"
  exit 1
fi
printf 'instance\tcell\ttotal_w\n' > "$work/columns.tsv"
expect_fail columns "columns instance cell total_w" \
  python3 scripts/power/tables.py --power "$work/columns.tsv" --cells "$cells" --config signoff/txe.toml \
  --out "$work/columns" --title fault
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_tx/_1_\tINVx1\t1e-6\tabc\t0\t1e-6\n' > "$work/unparsed.tsv"
expect_fail unparsed "not a number" \
  python3 scripts/power/tables.py --power "$work/unparsed.tsv" --cells "$cells" --config signoff/txe.toml \
  --out "$work/unparsed" --title fault
sed '2s/^\([^\t]*\)\t/u_tx\/u_unknown.state_q\$_DFF_P_\t/' "$cells" > "$work/unmapped_cells.tsv"
printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_tx/u_unknown.state_q$_DFF_P_\tSDFHx1_ASAP7_75t_L\t1e-6\t0\t0\t1e-6\n' > "$work/unmapped.tsv"
expect_fail unmapped "no unit rule matches" \
  python3 scripts/power/tables.py --power "$work/unmapped.tsv" --cells "$work/unmapped_cells.tsv" \
  --config signoff/txe.toml --out "$work/unmapped" --title fault

[ $failures -eq 0 ] || { echo "POWER FAIL faults: $failures faults not seen"; exit 1; }
echo "faults: every bad input failed"
