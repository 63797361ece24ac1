#!/bin/bash
# Builds and runs the stream unit testbenches with Verilator.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/stream}
mkdir -p "$build"

passed=0
failed=0

run_bench() {
  local bench=$1
  shift
  local log=$build/$bench.log
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      "$@" "$root/tests/unit/stream/$bench.sv" >"$build/$bench.build.log" 2>&1; then
    echo "$bench: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$bench/$bench" >"$log" 2>&1
  if grep -q "^$bench: 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "$bench: passed"
  else
    failed=$((failed + 1))
    echo "$bench: FAILED, see $log"
    grep -m 10 ERROR "$log"
  fi
}

benches=${*:-demux_tb pix_cdc_tb pix_out_tb reformat_tb}

for bench in $benches; do
  case $bench in
    demux_tb)
      run_bench demux_tb "$root/rtl/dscd_pkg.sv" "$root/rtl/dscd_demux.sv" \
        "$root/rtl/dscd_fifo_ram.sv" "$root/rtl/models/fakeregfile_64x64.v" ;;
    pix_cdc_tb)
      run_bench pix_cdc_tb "$root/rtl/dscd_sync.sv" "$root/rtl/dscd_reset_sync.sv" \
        "$root/rtl/dscd_pix_cdc.sv" ;;
    pix_out_tb)
      run_bench pix_out_tb "$root/rtl/dscd_pix_out.sv" ;;
    reformat_tb)
      run_bench reformat_tb "$root/rtl/dscd_pkg.sv" "$root/rtl/dscd_reformat.sv" \
        "$root/rtl/dscd_reorder_ram.sv" "$root/rtl/models/fakeram_256x128.v" ;;
    *)
      echo "$bench: unknown bench"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
