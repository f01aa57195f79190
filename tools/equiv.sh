#!/usr/bin/env bash
# Usage: tools/equiv.sh KIT_MK NETLIST HINTS_DIR OUT_DIR RTL_FILES...
# EQUIV_CONSTANTS ("port: value, ...") holds more input ports at constants on both sides.
set -euo pipefail

kit_mk=$1
netlist=$2
hints=$3
out=$4
shift 4

value() {
  sed -n "s/^$1 := //p" "$kit_mk"
}

# REFERENCE FROM THE RTL
libraries=("$(value KIT_LIB_SLOW)")
read -r -a macro_libraries <<< "$(value KIT_MACRO_LIB_SLOW)"
libraries+=("${macro_libraries[@]}")
rm -rf "$out"
mkdir -p "$out/in"
# A scan-stitched netlist is compared in functional mode: scan_en held low and the scan outputs, which the RTL
# ties low, taken off both sides.
scan_ports=()
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
  scan_ports=(--remove-port scan_out)
fi
gatesyn ref --top bicske_sync $(printf -- '--lib %s ' "${libraries[@]}") "${scan_ports[@]}" \
  -o "$out/in/ref.v" --findings "$out/findings.txt" "$@" > "$out/ref.log" 2>&1

# The checker refuses inputs in its own folder and paths through links, so the inputs go one folder below the
# real path of the run folder.
if [ "${EQUIV_SCAN:-0}" = 1 ]; then
  python3 - "$netlist" "$out/in/net.v" <<'PYEOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\b(?=[,)])", "", text, count=1)
text, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text, count=1)
if count != 1:
    sys.exit("scan_out output declaration not found in the netlist")
open(sys.argv[2], "w").write(text)
PYEOF
else
  cp "$netlist" "$out/in/net.v"
fi
cp -r "$hints" "$out/in/hints"
out=$(realpath "$out")

# An x, an undriven net or a full or parallel case in the RTL may take any value in the netlist.
golden_x=free
if cut -f1 "$out/findings.txt" | grep -qxE 'x|undriven|full_case|parallel_case'; then
  golden_x=dont_care
fi

library_list=$(printf "'%s', " "${libraries[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bicske_sync'
verilog_design2_top: 'bicske_sync'
liberty_files: [${library_list%, }]
mode: replace
reset: {rst_n: 0, ring_rst_n: 0}
reset_cycles: 4
$( [ "${EQUIV_SCAN:-0}" = 1 ] && echo "constants: {scan_en: 0${EQUIV_CONSTANTS:+, $EQUIV_CONSTANTS}}" )
$( [ "${EQUIV_SCAN:-0}" != 1 ] && [ -n "${EQUIV_CONSTANTS:-}" ] && echo "constants: {$EQUIV_CONSTANTS}" )
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
budget_wall_s: ${EQUIV_BUDGET_S:-900}
threads: ${THREADS:-4}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status
