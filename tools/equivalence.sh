#!/bin/bash
# tools/equivalence.sh FLOW_DIR NETLIST RTL_FILES..
set -euo pipefail

flow_dir=$1
netlist=$2
shift 2
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the resolved
# folder with its inputs one level down.
work=$(readlink -f "$flow_dir")/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
# Slow corner cells of both flavours, the RVT port driver, and the macros last.
libraries=($lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_SS_nldm_*.lib* \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib* \
  $lib_dir/{fakeregfile_64x64,fakeram7_256x256,fakeram_256x128}.lib)

# REFERENCE
# The RTL without the scan outputs, which only the layout drives.
gatesyn ref --top dscd --remove-port scan_out ${libraries[@]/#/--lib } \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# CANDIDATE
# The layout's netlist with scan_out turned into plain wires.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
module_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:module_end])
body = re.sub(r"\boutput\s+\[31:0\]\s+scan_out;", "wire [31:0] scan_out;", text[module_end:])
open(sys.argv[2], "w").write(header + body)
EOF

cp -r "$(dirname "$netlist")/synth/stages" "$work/in/stages"

# JOB
# The reference holds x where the RTL reads past an array's end, so an x may take any value.
library_list=$(printf "'%s'," "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'dscd'
verilog_design2_top: 'dscd'
liberty_files: [${library_list%,}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [dsc_clk, pix_clk, pclk, scan_clk]
reset: {dsc_rst_n: 0, pix_rst_n: 0, presetn: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_L]
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 1200
threads: ${THREADS:-8}
EOF

# PROOF
# Only exit 0 is a proof; no answer counts as a failure.
cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  tail -3 run.log
  touch pass
else
  status=$?
  tail -20 run.log
  echo "equivalence failed with exit $status"
  exit 1
fi
