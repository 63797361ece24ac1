#!/bin/sh
# Checks the setup stage and the parse on random funnels against a bit-serial parse.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/parse}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module parse_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_dec_pkg.sv" "$ROOT/rtl/dscd_dec_setup.sv" "$ROOT/rtl/dscd_dec_parse.sv" "$HERE/parse_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/Vparse_tb" | tee "$BUILD/run.log"
grep -q " 0 failed" "$BUILD/run.log"
