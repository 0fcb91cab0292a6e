#!/usr/bin/env bash
# Equivalence of one netlist of a level to the RTL, run by the Makefile
set -euo pipefail

: "${LEVEL:?}" "${NETLIST:?}" "${WORK_DIR:?}" "${RTL:?}" "${LIBS:?}" "${CLOCKS:?}"
BLACKBOXES=${BLACKBOXES:-}
HELD_INPUTS=${HELD_INPUTS:-}
REMOVED_OUTPUTS=${REMOVED_OUTPUTS:-}
THREADS=${THREADS:-3}
BUDGET_SECONDS=${BUDGET_SECONDS:-600}

fail() {
  echo "$LEVEL: equivalence of $NETLIST: $*" >&2
  exit 1
}

[ -s "$NETLIST" ] || fail "no netlist"

# The checker refuses paths through symbolic links (build is one) and inputs
# in its working folder, so it runs in the real folder with the inputs below.
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/inputs"
work=$(realpath "$WORK_DIR")
netlist=$(realpath -e "$NETLIST")
libs=()
for lib in $LIBS; do
  libs+=("$(realpath -e "$lib")") || fail "no library $lib"
done

# reference
ref_options=(--top "$LEVEL" --threads "$THREADS" -o "$work/inputs/ref.v" --findings "$work/findings.txt")
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
for port in $REMOVED_OUTPUTS; do
  ref_options+=(--remove-port "$port")
done
gatesyn ref "${ref_options[@]}" $RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the reference could not be written"; }

# Netlist copy. Outputs that functional mode leaves out, such as the stitched
# scan outputs, become plain wires.
if [ -z "$REMOVED_OUTPUTS" ]; then
  cp "$netlist" "$work/inputs/netlist.v"
else
  python3 - "$netlist" "$work/inputs/netlist.v" $REMOVED_OUTPUTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+\S+\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit(f'{source}: no module header')
names = [name.strip() for name in header.group(1).split(',')]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f'{source}: no port {" ".join(missing)}')
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]
for port in ports:
    declaration = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
    text, count = re.subn(declaration, r'\1wire\g<2>' + port + ';', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f'{source}: no output declaration of {port}')
open(target, 'w').write(text)
EOF
fi

# job
quoted() {
  local joined=""
  for item in "$@"; do
    joined+="${joined:+, }'$item'"
  done
  echo "[$joined]"
}
constants=""
for port in $HELD_INPUTS; do
  constants+="${constants:+, }$port: 0"
done

# Free registers in mode replace: every power-up of the netlist must act as
# some power-up of the RTL. Several clocks need control_rule off, which
# leaves glitches and crossings to the timing and crossing checks.
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$LEVEL'"
  echo "verilog_design2_top: '$LEVEL'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted $CLOCKS)"
  echo "control_rule: off"
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

# Only exit 0 is a proof. Exit 2 (no answer, as after the budget) fails too.
cd "$work"
status=0
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log | tail -1 || true)
echo "$LEVEL, $NETLIST: ${verdict:-no verdict, exit $status} in $((SECONDS - start)) s" | tee summary.txt
if [ $status -ne 0 ]; then
  tail -20 run.log >&2
  fail "exit $status of the checker, see $WORK_DIR/run.log"
fi
