#!/usr/bin/env bash
# Equivalence run of two synthesized netlists of a level, register by
# register, for an ECO: a difference is the expected outcome, and the
# report lists each point that differs. Run by the Makefile.
set -euo pipefail

: "${LEVEL:?}" "${WORK_DIR:?}" "${GOLDEN:?}" "${CANDIDATE:?}" "${RTL:?}" "${LIBS:?}" "${CLOCKS:?}" "${REPORT:?}"
BLACKBOXES=${BLACKBOXES:-}
THREADS=${THREADS:-4}
BUDGET_SECONDS=${BUDGET_SECONDS:-600}

fail() {
  echo "$LEVEL: comparison of $GOLDEN and $CANDIDATE: $*" >&2
  exit 1
}

# The checker refuses paths through symbolic links and inputs in its
# working folder.
rm -rf "$WORK_DIR"
mkdir -p "$WORK_DIR/inputs"
work=$(realpath "$WORK_DIR")
cp "$(realpath -e "$GOLDEN")" "$work/inputs/golden.v"
cp "$(realpath -e "$CANDIDATE")" "$work/inputs/candidate.v"
libs=()
for lib in $LIBS; do
  libs+=("$(realpath -e "$lib")") || fail "no library $lib"
done

# the partitions' ports, as boxes, from the RTL
ref_options=(--top "$LEVEL" --threads "$THREADS" -o "$work/inputs/ref.v" --findings "$work/findings.txt")
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in $BLACKBOXES; do
  ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" $RTL > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "the boxes could not be written"; }

quoted() {
  local joined=""
  for item in "$@"; do
    joined+="${joined:+, }'$item'"
  done
  echo "[$joined]"
}
{
  echo "input_paths:"
  echo "  - ['inputs/golden.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/candidate.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$LEVEL'"
  echo "verilog_design2_top: '$LEVEL'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "registers: paired"
  echo "clock: $(quoted $CLOCKS)"
  echo "control_rule: off"
  echo "clock_gates: as_enables"
  echo "threads: $THREADS"
  echo "budget_wall_s: $BUDGET_SECONDS"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Exit 1 with a list of differences is what an ECO gives. Exit 0 means that
# the netlists are equal, and any other exit that there is no answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o 'Verdict: [A-Z-]* (exit [0-9]*)' run.log | tail -1 || true
case $status in
  1) ;;
  0) fail "the netlists are equal" ;;
  *) tail -20 run.log >&2; fail "exit $status of the checker, see $WORK_DIR/run.log" ;;
esac
cd - > /dev/null
cp "$work/report.json" "$REPORT"
