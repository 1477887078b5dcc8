#!/bin/sh
# ----------------------------------------------------------------------
# equiv.sh    eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------

usage() {
    cat <<'EOF'
usage: equiv.sh NETLIST FOLDER

Proves NETLIST equal to the RTL of RTL_LIST with eqcheck, working in
FOLDER. DESIGN_NAME, RTL_LIST, EQUIV_LIBS, NUM_CORES and EQUIV_BUDGET
come from tools.mk. EQUIV_RENAME may name a file of lines 'INSTANCE
REGISTER': each listed flop takes the name of the register that it
carries, in the checker's copy of the netlist alone.

What it decides: the placed or final netlist of a full build, whose
registers keep the names that synthesis gave them, on 8 threads (the
1.3 final netlist in 30 s). On 4 threads the same netlist got no answer
in 6.5 minutes. A metal-only change's netlist needs EQUIV_RENAME for the
spare flops that carry new registers, since the checker pairs registers
by name first, and random patterns never load a control register, so
that their behaviour cannot tell them apart.

Only a proof exits 0. A difference (exit 1), no answer within the budget
or the search (exit 2), and a run that the checker refused or could not
make all fail. The last line is 'equivalence: PASS' or
'equivalence: FAIL (...)'.
EOF
}

case "${1:-}" in
    -h|--help) usage; exit 0 ;;
esac
if [ $# -ne 2 ]; then
    usage >&2
    exit 1
fi

set -eu

# Any stop before the verdict is a failure too.
verdict=""
trap '[ -n "$verdict" ] || echo "equivalence: FAIL (the check did not run to a verdict)"' EXIT

netlist=$(realpath "$1")

# RTL sources
list_dir=$(dirname "$(realpath "$RTL_LIST")")
sources=""
for line in $(sed -e 's:#.*::' -e 's://.*::' "$RTL_LIST"); do
    if [ -f "$line" ]; then
        sources="$sources $(realpath "$line")"
    else
        sources="$sources $(realpath "$list_dir/$line")"
    fi
done

libs=""
liberty=""
for lib in $EQUIV_LIBS; do
    libs="$libs --lib $(realpath "$lib")"
    liberty="$liberty'$(realpath "$lib")', "
done

rename=""
if [ -n "${EQUIV_RENAME:-}" ]; then
    rename=$(realpath "$EQUIV_RENAME")
fi

# eqcheck refuses a path through a symbolic link, and inputs in the
# folder that it runs in.
mkdir -p "$2/in"
cd "$(realpath "$2")"
rm -f in/* job.yaml ref.log run.log eqcheck.log report.json

# ======================================================================
# Inputs
# ======================================================================

# Reference without the scan outputs
gatesyn ref --top "$DESIGN_NAME" $libs --threads "$NUM_CORES" --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v $sources > ref.log 2>&1 || { tail -n 20 ref.log; exit 1; }

# Netlist copy without the scan outputs
sed -e '/^ *scan_out,$/d' -e 's/^ *output \[7:0\] scan_out;/ wire [7:0] scan_out;/' "$netlist" > in/net.v
if grep -q 'output.*scan_out' in/net.v; then
    echo "scan_out is still a port of the netlist copy"
    exit 1
fi

# Flops renamed after their registers. Each must stand in the copy
# exactly once, and no instance may already have the new name.
if [ -n "$rename" ]; then
    python3 - "$rename" in/net.v <<'EOF'
import sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
text = open(sys.argv[2]).read()
for pair in pairs:
    if len(pair) != 2:
        sys.exit(f"equiv.sh: {sys.argv[1]}: '{' '.join(pair)}' is no pair of names")
    old, new = (f"\\{name} " for name in pair)
    if text.count(old) != 1 or text.count(new):
        sys.exit(f"equiv.sh: {pair[0]} stands {text.count(old)} times and {pair[1]} "
                 f"{text.count(new)} times in the netlist copy")
    text = text.replace(old, new)
    print(f"renamed {pair[0]} to {pair[1]}")
open(sys.argv[2], "w").write(text)
EOF
fi

# ======================================================================
# Job
# ======================================================================

# About 10,000 datapath registers take no reset, so the reference starts
# them at x. Under golden_x free the proof found no relation between the
# registers within 15 minutes (exit 2, inconclusive), so an x of the
# reference may take any value here.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $NUM_CORES
budget_wall_s: $EQUIV_BUDGET
log_file: eqcheck.log
report_json: report.json
EOF

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || tail -n 20 run.log

# The project's own verdict line, which sign-off's fault entry reads. A
# pass needs the checker's word as well as its exit code.
case $status in
    0) if grep -q 'Verdict: EQUIVALENT' run.log; then
           verdict="PASS"
       else
           verdict="FAIL (exit 0 without an EQUIVALENT verdict)"
           status=1
       fi ;;
    1) verdict="FAIL (not equivalent, exit 1)" ;;
    2) verdict="FAIL (undecided, exit 2: no proof and no difference)" ;;
    *) verdict="FAIL (the checker refused the job or could not run, exit $status)" ;;
esac
echo "equivalence: $verdict"
exit $status
