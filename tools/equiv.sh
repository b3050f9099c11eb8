#!/bin/bash
# ==============================================================================
# equiv.sh
# eqcheck proof of a layout netlist against the RTL
# ==============================================================================

set -euo pipefail

# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real folder with its inputs one folder below
work=$(realpath -m "$EQUIV_OUT")
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference without the ports that scan adds
# ------------------------------------------------------------------------------

lib_args=()
for lib in $LIBS_SS; do
  lib_args+=(--lib "$lib")
done
remove_args=()
for port in $EQUIV_REMOVE_PORTS; do
  remove_args+=(--remove-port "$port")
done

gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# ------------------------------------------------------------------------------
# Netlist with the same ports turned into wires
# ------------------------------------------------------------------------------

python3 - "$EQUIV_NETLIST" "$work/in/net.v" $EQUIV_REMOVE_PORTS <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(");")
header, body = text[:header_end], text[header_end:]
for port in ports:
    header = re.sub(r"\s*\b%s\b,?" % re.escape(port), "", header)
    body = re.sub(r"\b(input|output)(\s+\[[^\]]*\])?\s+%s;" % re.escape(port), r"wire\2 %s;" % port, body)
open(target, "w").write(header.rstrip(",") + body)
EOF

cp -r "$EQUIV_STAGES" "$work/in/stages"

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

quoted_libs=$(printf "'%s', " $LIBS_SS)
holds=$(printf "%s, " $EQUIV_HOLD | sed 's/=/: /g')
clocks=$(printf "'%s', " $EQUIV_CLOCKS)

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $DESIGN_TOP
verilog_design2_top: $DESIGN_TOP
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {${holds%, }}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: 3600
EOF

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# Only exit 0 is a pass; 2 and above are no answer, never a pass
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || true
exit $status
