#!/bin/sh
# Builds the whole slice-decoder bench and checks the reorder-bank writes of every case.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/decoder}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_pkg.sv" "$ROOT/rtl/dscd_dec_pkg.sv" $(ls "$ROOT"/rtl/dscd_dec_*.sv | grep -v _pkg) "$ROOT"/rtl/dscd_rec_*.sv \
  "$ROOT/rtl/dscd_slice_dec.sv" "$ROOT/rtl/dscd_demux.sv" "$ROOT/rtl/dscd_fifo_ram.sv" "$ROOT/rtl/dscd_line_ram.sv" \
  "$ROOT/rtl/models/fakeregfile_64x64.v" "$ROOT/rtl/models/fakeram7_256x256.v" "$HERE/dec_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
status=0
passed=0
failed=0
for case in ${CASES:-$(ls "$ROOT/tests/cases")}; do
  dir="$ROOT/tests/cases/$case"
  [ -f "$dir/reorder.hex" ] || continue
  for release in 20 400; do
    "$BUILD/Vdec_tb" +case="$dir" +log="$BUILD/$case.$release.log" +release=$release > "$BUILD/$case.$release.out"
    grep DECODER "$BUILD/$case.$release.out"
    if python3 "$HERE/compare_reorder.py" "$dir" "$BUILD/$case.$release.log" \
       && grep -q "CHUNK_ERRORS match" "$BUILD/$case.$release.out" && grep -q "timeout=0" "$BUILD/$case.$release.out"; then
      passed=$((passed + 1))
      echo "PASS $case release=$release"
    else
      failed=$((failed + 1))
      echo "FAIL $case release=$release"
      status=1
    fi
  done
done
echo "$passed passed, $failed failed"
exit $status
