#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh NETLIST FOLDER, from the project's root, with the
# variables that the Makefile exports.

set -euo pipefail

netlist=$1
folder=$2

# Work in the real folder: the checker refuses paths through links and
# inputs in its own working folder.
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/ref" "$work/net"
mkdir -p "$work/ref" "$work/net"

libraries=()
library_flags=()
for lib in $SLOW_LIB $MACRO_LIBS; do
    libraries+=("$(realpath "$lib")")
    library_flags+=(--lib "$(realpath "$lib")")
done

# Write the reference without the scan outputs, which only the layout drives
echo "== reference from the RTL"
sources=()
for file in $RTL_FILES; do
    sources+=("$(realpath "$file")")
done
gatesyn ref --top "$DESIGN_TOP" -G "EMULATORS=$EMULATORS" "${library_flags[@]}" \
    --remove-port scan_out --findings "$work/ref/ref.findings" \
    -o "$work/ref/ref.v" "${sources[@]}"

# Copy the netlist with scan_out turned into an inner wire
echo "== netlist without scan outputs"
python3 - "$(realpath "$netlist")" "$work/net/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text[header_end:], count=1)
if header == text[:header_end] or body == text[header_end:]:
    sys.exit("scan_out not found in the netlist")
open(sys.argv[2], "w").write(header + body)
EOF

# Let an x of the RTL take any value where the reference has one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/ref/ref.findings"; then
    golden_x=dont_care
fi

# Write the job and run it
echo "== equivalence"
liberty_list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'apb_pclk']
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: equiv.log
EOF
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) echo "EQUIVALENT" ;;
    1) echo "NOT EQUIVALENT: see $work/equiv.log" ;;
    *) echo "NO ANSWER (exit $status): see $work/equiv.log" ;;
esac
exit $status
