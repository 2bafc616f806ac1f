#!/usr/bin/env bash
set -euo pipefail

source_dir=$(pwd -P)

# WORK FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/job.yaml" "$work/eqcheck.log" "$work/report.json" "$work/result"
mkdir -p "$work/in"

# REFERENCE
# The RTL ties the scan outputs low, and the netlist drives them from the chains, so they are
# taken off both sides.
libs=()
for lib in $EQUIV_LIBS; do
    libs+=(--lib "$(readlink -f "$lib")")
done
remove=()
for port in $EQUIV_SCAN_OUTPUTS; do
    remove+=(--remove-port "$port")
done
boxes=()
for box in $EQUIV_BLACKBOXES; do
    boxes+=(--blackbox "$box")
done
(cd "$source_dir" && gatesyn ref --top "$EQUIV_TOP" --threads "${THREADS:-8}" -o "$work/in/ref.v" \
    --findings "$work/in/findings.txt" "${remove[@]}" "${boxes[@]}" "${libs[@]}" $EQUIV_RTL) \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equiv: the reference was not written"; exit 1; }

# The netlist must not read an x of the reference as a free choice, so the findings are shown.
grep -E '^(x|z|undriven|full_case|parallel_case|latch|async|stop) ' "$work/in/findings.txt" \
    | sed 's/^/equiv: reference finding: /' || true

# NETLIST
drop=()
for port in $EQUIV_SCAN_OUTPUTS; do
    drop+=(--drop-output "$port")
done
python3 "$source_dir/scripts/netlist_edit.py" "$(readlink -f "$EQUIV_NETLIST")" "$work/in/netlist.v" "${drop[@]}" > /dev/null

hints=""
if [ -n "${EQUIV_STAGES:-}" ]; then
    cp -r "$(readlink -f "$EQUIV_STAGES")" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# JOB
quote() { printf "'%s'" "$1"; }
join() { local out="" item; for item in "$@"; do out="${out:+$out, }$item"; done; printf '%s' "$out"; }
lib_list=()
for lib in $EQUIV_LIBS; do
    lib_list+=("$(quote "$(readlink -f "$lib")")")
done
clock_list=()
for clock in $EQUIV_CLOCKS; do
    clock_list+=("$(quote "$clock")")
done
constant_list=()
for constant in $EQUIV_CONSTANTS; do
    constant_list+=("${constant%%=*}: ${constant#*=}")
done

# Several clocks need the control rule off; crossings are then left to the sign-off crossing check.
control_rule=""
if [ ${#clock_list[@]} -gt 1 ]; then
    control_rule="control_rule: off"
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$(join "${lib_list[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(join "${clock_list[@]}")]
constants: {$(join "${constant_list[@]}")}
$control_rule
$hints
threads: ${THREADS:-8}
budget_wall_s: $EQUIV_BUDGET_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# PROOF
# Only exit 0 passes. A real difference can also end as 2 (no answer), and 3 to 5 are refusals.
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-400)
echo "equiv: $EQUIV_TOP, ${seconds} s, exit $status: ${verdict:-no verdict}"
echo "$status" > "$work/result"
if [ "$status" -ne 0 ]; then
    grep -E 'diagnosis|difference' "$work/run.log" | head -5 | cut -c1-300 || true
    exit 1
fi
