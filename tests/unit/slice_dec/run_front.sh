#!/bin/sh
# Builds the front-end bench and checks every case that has a model trace.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/front}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module front_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_pkg.sv" "$ROOT/rtl/dscd_dec_pkg.sv" \
  $(ls "$ROOT"/rtl/dscd_dec_*.sv | grep -v _pkg) "$ROOT/rtl/dscd_demux.sv" "$ROOT/rtl/dscd_demux_check.sv" "$ROOT/rtl/dscd_fifo_ram.sv" \
  "$ROOT/rtl/models/fakeregfile_64x64.v" "$HERE/front_tb.sv" > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
status=0
passed=0
failed=0
for case in ${CASES:-$(ls "$ROOT/tests/cases")}; do
  dir="$ROOT/tests/cases/$case"
  [ -f "$dir/trace.txt" ] || continue
  for ready in 0 1; do
    "$BUILD/Vfront_tb" +case="$dir" +log="$BUILD/$case.$ready.log" +ready=$ready > "$BUILD/$case.$ready.out"
    grep FRONT "$BUILD/$case.$ready.out"
    if python3 "$HERE/compare_trace.py" "$dir/trace.txt" "$BUILD/$case.$ready.log" \
       && grep -q "CHUNK_ERRORS match" "$BUILD/$case.$ready.out" && grep -q "timeout=0" "$BUILD/$case.$ready.out"; then
      passed=$((passed + 1))
      echo "PASS $case ready=$ready"
    else
      failed=$((failed + 1))
      echo "FAIL $case ready=$ready"
      status=1
    fi
  done
done
echo "$passed passed, $failed failed"
exit $status
