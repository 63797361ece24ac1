#!/bin/bash
# Builds the back-end unit test and runs it on the model traces of the cases, both decoders.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/decoder-back/top
mkdir -p "$out/vectors"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert -Mdir "$out/obj" --top-module tb_rec_top \
  rtl/dscd_pkg.sv rtl/models/fakeram7_256x256.v rtl/models/fakeram_256x128.v \
  rtl/dscd_line_ram.sv rtl/dscd_reorder_ram.sv rtl/dscd_rec_*.sv \
  tests/unit/reconstruct/tb_rec_top.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# The large cases keep no trace in tests/cases, so the case generator writes one here.
python3 tests/gen_cases.py --trace --out "$out/cases" k8 s12 thru > "$out/cases.log" 2>&1

cases=${CASES:-"two three one ich fmt8 cut carry carry1 k8 s12 thru"}
passed=0
failed=0
for case in $cases; do
  source_dir=tests/cases/$case
  [ -f "$source_dir/trace.txt" ] || source_dir=$out/cases/$case
  for decoder in 0 1; do
    prefix=$out/vectors/${case}_d$decoder
    python3 tests/unit/reconstruct/trace_vectors.py "$source_dir" $decoder "$prefix" > /dev/null
    if ! grep -q -v "^//" "$prefix.groups.hex"; then
      continue
    fi
    for setting in "0 0 1" "25 30 1" "10 5 0"; do
      set -- $setting
      log=$out/${case}_d${decoder}_$1_$2_$3.log
      if "$out/obj/Vtb_rec_top" +vectors=$prefix +gap=$1 +release=$2 +next=$3 +seed=$RANDOM > "$log" 2>&1 \
           && grep -q "^PASS" "$log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "FAILED: $case decoder $decoder gap $1 release $2 next $3"
        grep -v "^-" "$log" | tail -6
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
