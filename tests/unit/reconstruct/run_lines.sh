#!/bin/bash
# Builds the line-bank and reorder-bank unit test and runs it over slice widths and context counts.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/decoder-back/lines
mkdir -p "$out"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -Mdir "$out/obj" --top-module tb_rec_lines \
  rtl/dscd_pkg.sv rtl/models/fakeram7_256x256.v rtl/models/fakeram_256x128.v \
  rtl/dscd_line_ram.sv rtl/dscd_reorder_ram.sv \
  rtl/dscd_rec_above.sv rtl/dscd_rec_linebank.sv rtl/dscd_rec_reorder.sv \
  tests/unit/reconstruct/tb_rec_lines.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

passed=0
failed=0
for setting in "12 1 0 0" "12 5 20 3" "24 2 0 0" "36 3 30 10" "48 6 10 4" "96 1 0 0" "636 6 5 40" "768 5 0 0" "768 2 25 100"; do
  set -- $setting
  if "$out/obj/Vtb_rec_lines" +width=$1 +contexts=$2 +gap=$3 +release=$4 +height=3 +lines=$(( $2 * 6 )) +seed=$RANDOM \
       > "$out/run_$1_$2.log" 2>&1 && grep -q "^PASS" "$out/run_$1_$2.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: width $1 contexts $2"
    tail -5 "$out/run_$1_$2.log"
  fi
  grep "windows" "$out/run_$1_$2.log" || true
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
