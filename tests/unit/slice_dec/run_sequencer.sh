#!/bin/sh
# Walks two pictures of more than 32,768 lines in both sequencers and checks every slice line they list.
set -e
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/dec_front/sequencer}
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sequencer_tb -Mdir "$BUILD" \
  "$ROOT/rtl/dscd_pkg.sv" "$ROOT/rtl/dscd_dec_pkg.sv" "$ROOT/rtl/dscd_dec_sequencer.sv" "$HERE/sequencer_tb.sv" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
"$BUILD/Vsequencer_tb" > "$BUILD/run.log" 2>&1 || status=$?
grep -E "^SEQUENCER|lines checked" "$BUILD/run.log" || true
[ -z "$status" ] || { head -20 "$BUILD/run.log"; exit 1; }
grep -q "^[1-9][0-9]* lines checked, 0 errors$" "$BUILD/run.log"
