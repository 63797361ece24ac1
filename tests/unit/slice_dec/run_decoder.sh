#!/bin/sh
# Builds the whole slice-decoder bench and checks the reorder-bank writes and the decode latency of every case.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/decoder}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module dec_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_pkg.sv" "$ROOT/rtl/dscd_dec_pkg.sv" $(ls "$ROOT"/rtl/dscd_dec_*.sv | grep -v _pkg) "$ROOT"/rtl/dscd_rec_*.sv \
  "$ROOT/rtl/dscd_slice_dec.sv" "$ROOT/rtl/dscd_demux.sv" "$ROOT/rtl/dscd_demux_check.sv" "$ROOT/rtl/dscd_fifo_ram.sv" "$ROOT/rtl/dscd_line_ram.sv" \
  "$ROOT/rtl/models/fakeregfile_64x64.v" "$ROOT/rtl/models/fakeram7_256x256.v" "$HERE/latency_monitor.sv" "$HERE/dec_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
status=0
passed=0
failed=0
outputs=""
# Each case runs with two release delays of the reorder banks, and with slow inputs that offer
# a word every third, fourth and ninth cycle, so the decoders wait for rate-buffer data; one word
# in 4.3 cycles is a link's pace at 8K60 and 12 bpp.
# A run named in listed_misses.txt must fail with exactly the misses given there: the list
# records known misses, and the script fails when one changes or goes away.
LISTED="$HERE/listed_misses.txt"
[ -f "$LISTED" ] || { echo "missing $LISTED"; exit 1; }
listed=0
for case in ${CASES:-$(ls "$ROOT/tests/cases")}; do
  dir="$ROOT/tests/cases/$case"
  [ -f "$dir/reorder.hex" ] || continue
  for run in 20:0 400:0 20:2 20:3 20:8; do
    release=${run%:*}
    gap=${run#*:}
    name="$case release=$release gap=$gap"
    log="$BUILD/$case.$release.$gap.log"
    out="$BUILD/$case.$release.$gap.out"
    outputs="$outputs $out"
    # The bench stops with a non-zero status on an error, the latency check's included.
    if "$BUILD/Vdec_tb" +case="$dir" +log="$log" +release=$release +gap=$gap > "$out" 2>&1; then
      ran=1
    else
      ran=0
    fi
    grep -E "^(DECODER|LATENCY|READER)|%Error" "$out" || true
    misses=""
    python3 "$HERE/compare_reorder.py" "$dir" "$log" || misses="$misses words"
    grep -q "CHUNK_ERRORS match" "$out" || misses="$misses chunk_errors"
    grep -q "timeout=0" "$out" || misses="$misses timeout"
    if ! grep -q "^LATENCY max" "$out" || [ $ran = 0 ]; then
      misses="$misses latency=$(awk '$1 == "LATENCY" && $2 == "max" { print $3 }' "$out")"
    fi
    expected=$(awk -v name="$name" -F': ' '$1 == name { print $2 }' "$LISTED")
    if [ -z "$misses" ] && [ -z "$expected" ]; then
      passed=$((passed + 1))
      echo "PASS $name"
    elif [ -n "$expected" ] && [ "$expected" = "${misses# }" ]; then
      listed=$((listed + 1))
      echo "LISTED MISS $name:$misses"
    else
      failed=$((failed + 1))
      echo "FAIL $name:$misses (listed: ${expected:-none})"
      status=1
    fi
  done
done
awk '$1 == "LATENCY" && $2 == "max" { if ($3 > worst) worst = $3; groups += $6; runs++ }
  END { printf "latency max %d cycles over %d groups in %d runs\n", worst, groups, runs }' $outputs

# READ STEPS
# The full case list must reach both rare last steps of the reader: tail stages five words in
# its chunks' last steps, and short reads each chunk in one step.
steps=$(awk '$1 == "READER" { five += $8; single += $14 } END { printf "%d %d", five, single }' $outputs)
five=${steps% *}
single=${steps#* }
echo "reader last steps of five words $five, chunks read in one step $single"
if [ -z "$CASES" ] && { [ "$five" = 0 ] || [ "$single" = 0 ]; }; then
  echo "FAIL a rare reader step was never reached"
  failed=$((failed + 1))
  status=1
elif [ -n "$CASES" ]; then
  echo "reader steps not required with CASES set"
fi
echo "$passed passed, $listed listed misses, $failed failed"
exit $status
