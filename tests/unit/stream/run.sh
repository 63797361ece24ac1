#!/bin/bash
# Builds and runs the stream unit testbenches with Verilator.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/stream}
mkdir -p "$build"

passed=0
failed=0

build_bench() {
  local bench=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
      "$@" "$root/tests/unit/stream/$bench.sv" >"$build/$bench.build.log" 2>&1
}

# run_bench NAME LABEL [plusargs]
run_bench() {
  local bench=$1
  local label=$2
  shift 2
  local log=$build/$label.log
  if [ ! -x "$build/$bench/$bench" ]; then
    echo "$label: build failed, see $build/$bench.build.log"
    failed=$((failed + 1))
    return
  fi
  (cd "$root" && "$build/$bench/$bench" "$@") >"$log" 2>&1
  if grep -q "^$bench: 1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "$label: passed"
  else
    failed=$((failed + 1))
    echo "$label: FAILED, see $log"
    grep -m 10 ERROR "$log"
  fi
}

benches=${*:-demux_tb pix_cdc_tb pix_out_tb reformat_tb}

for bench in $benches; do
  rm -rf "${build:?}/$bench"
  case $bench in
    demux_tb)
      build_bench demux_tb "$root/rtl/dscd_pkg.sv" "$root/rtl/dscd_demux_check.sv" "$root/rtl/dscd_demux.sv" \
        "$root/rtl/dscd_fifo_ram.sv" "$root/rtl/models/fakeregfile_64x64.v"
      run_bench demux_tb demux_tb
      for name in one two three fmt8 ich hiqp cut carry carry1; do
        run_bench demux_tb "demux_tb_$name" "+case=tests/cases/$name"
      done ;;
    pix_cdc_tb)
      build_bench pix_cdc_tb "$root/rtl/dscd_sync.sv" "$root/rtl/dscd_reset_sync.sv" \
        "$root/rtl/dscd_pix_cdc.sv"
      run_bench pix_cdc_tb pix_cdc_tb ;;
    pix_out_tb)
      build_bench pix_out_tb "$root/rtl/dscd_pix_out.sv"
      run_bench pix_out_tb pix_out_tb ;;
    reformat_tb)
      build_bench reformat_tb "$root/rtl/dscd_pkg.sv" "$root/rtl/dscd_reformat.sv" \
        "$root/rtl/dscd_reorder_ram.sv" "$root/rtl/models/fakeram_256x128.v"
      for name in fmt8 one two three s12 ich; do
        run_bench reformat_tb "reformat_tb_$name" "+case=tests/cases/$name"
      done ;;
    *)
      echo "$bench: unknown bench"
      failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
