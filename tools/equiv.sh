#!/bin/sh
# ----------------------------------------------------------------------
# equiv.sh    eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------

usage() {
    cat <<'EOF'
usage: equiv.sh NETLIST FOLDER

Proves NETLIST equal to the RTL of RTL_LIST with eqcheck, working in
FOLDER. DESIGN_NAME, RTL_LIST, EQUIV_LIBS, NUM_CORES, EQUIV_BUDGET (the
budget of one job) and EQUIV_TRIES (the runs of a job that ends
undecided, 1 unless set) come from tools.mk.

EQUIV_VIA may name the synthesized netlist that the layout started
from. The proof then takes two jobs, each in a folder of its own: that
netlist against the RTL (FOLDER/synthesis), and NETLIST against that
netlist (FOLDER/layout). Both must pass. Each job claims that every
power-up of its candidate acts as one of its golden, so the two
together claim it of NETLIST against the RTL.

EQUIV_RENAME may name a file of lines 'INSTANCE REGISTER': each listed
flop of NETLIST takes the name of the register that it carries, in the
checker's copy of the netlist alone. A metal-only change's netlist
needs it for the spare flops that carry new registers, since the
checker pairs registers by name first, and random patterns never load a
control register, so that their behaviour cannot tell them apart.

The direct job decides the full size's placed and final netlists on 8
threads (on 4 threads the 1.3 final netlist got no answer in 6.5
minutes). On the 256 x 32 derivative's placed and final netlists it
ends undecided whenever the scan flops stand in for the plain ones,
while its synthesized netlist is proved in under a minute, so the
layout's netlists take EQUIV_VIA.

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
folder=$(realpath -m "$2")

via=""
if [ -n "${EQUIV_VIA:-}" ]; then
    via=$(realpath "$EQUIV_VIA")
fi

rename=""
if [ -n "${EQUIV_RENAME:-}" ]; then
    rename=$(realpath "$EQUIV_RENAME")
fi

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

# ======================================================================
# Inputs
# ======================================================================

# A copy of a netlist without the scan outputs, which the RTL's
# reference lacks too, and with the flops of RENAME renamed: each must
# stand in the copy exactly once, and no instance may already have the
# new name. $1 netlist, $2 copy, $3 rename file or empty
netlist_copy() {
    python3 - "$1" "$2" "$3" <<'EOF'
import re
import sys

source, copy, rename = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"equiv.sh: {source}: scan_out is no port of the top")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output\s+\[7:0\]\s+scan_out\s*;", r"\1wire [7:0] scan_out;", text,
                      count=1, flags=re.M)
if count != 1 or re.search(r"^\s*output\b[^;]*\bscan_out\b", text, flags=re.M):
    sys.exit(f"equiv.sh: {source}: scan_out is still an output of the copy")

if rename:
    pairs = [line.split() for line in open(rename) if line.strip() and not line.startswith("#")]
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"equiv.sh: {rename}: '{' '.join(pair)}' is no pair of names")
        old, new = (f"\\{name} " for name in pair)
        if text.count(old) != 1 or text.count(new):
            sys.exit(f"equiv.sh: {pair[0]} stands {text.count(old)} times and {pair[1]} "
                     f"{text.count(new)} times in the netlist copy")
        text = text.replace(old, new)
        print(f"renamed {pair[0]} to {pair[1]}")

open(copy, "w").write(text)
EOF
}

# ======================================================================
# Job
# ======================================================================

# About 10,000 datapath registers take no reset, so the reference starts
# them at x. Under golden_x free the proof found no relation between the
# registers within 15 minutes (exit 2, inconclusive), so an x of the
# golden may take any value here.
# $1 folder, $2 golden inputs, $3 candidate inputs, $4 golden holds
# Yosys's word cells (true or false)
write_job() {
    cat > "$1/job.yaml" <<EOF
input_paths:
  - $2
  - $3
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: $4
clock: ['clk']
constants: {scan_en: 0}
threads: $NUM_CORES
budget_wall_s: $EQUIV_BUDGET
log_file: eqcheck.log
report_json: report.json
EOF
}

# Runs the job of folder $1 and prints its verdict as $2. A pass needs
# the checker's word as well as its exit code. An undecided job is run
# again, up to EQUIV_TRIES times in all, because the same job on the
# same inputs once spent 40 minutes where it takes 9 s.
run_job() {
    attempt=1
    while :; do
        job_status=0
        rm -rf "$1"/eqcheck.work.*
        (cd "$1" && eqcheck --config job.yaml > run.log 2>&1) || job_status=$?
        if [ "$job_status" -ne 2 ] || [ "$attempt" -ge "${EQUIV_TRIES:-1}" ]; then
            break
        fi
        mv "$1/run.log" "$1/run_$attempt.log"
        echo "$2: undecided in attempt $attempt, run again"
        attempt=$((attempt + 1))
    done
    grep 'Verdict' "$1/run.log" || tail -n 20 "$1/run.log"
    case $job_status in
        0) if grep -q 'Verdict: EQUIVALENT' "$1/run.log"; then
               job_verdict="PASS"
           else
               job_verdict="FAIL (exit 0 without an EQUIVALENT verdict)"
               job_status=1
           fi ;;
        1) job_verdict="FAIL (not equivalent, exit 1)" ;;
        2) job_verdict="FAIL (undecided, exit 2: no proof and no difference)" ;;
        *) job_verdict="FAIL (the checker refused the job or could not run, exit $job_status)" ;;
    esac
    echo "$2: $job_verdict"
}

# eqcheck refuses a path through a symbolic link, and inputs in the
# folder that it runs in.
# $1 folder, $2 netlist compared with the RTL, $3 rename file or empty
prepare_rtl_job() {
    rm -rf "$1" && mkdir -p "$1/in"
    gatesyn ref --top "$DESIGN_NAME" $libs --threads "$NUM_CORES" --remove-port scan_out \
        --findings "$1/in/ref.findings" -o "$1/in/ref.v" $sources > "$1/ref.log" 2>&1 \
        || { tail -n 20 "$1/ref.log"; exit 1; }
    netlist_copy "$2" "$1/in/net.v" "$3"
    write_job "$1" "['in/ref.v', 'in/ref.v.boxes']" "['in/net.v', 'in/ref.v.boxes']" true
}

# ======================================================================
# Proof
# ======================================================================

if [ -z "$via" ]; then
    prepare_rtl_job "$folder" "$netlist" "$rename"
    run_job "$folder" "netlist against the RTL"
    status=$job_status
    verdict=$job_verdict
else
    # The synthesized netlist against the RTL
    prepare_rtl_job "$folder/synthesis" "$via" ""
    run_job "$folder/synthesis" "synthesized netlist against the RTL"
    status=$job_status
    verdict=$job_verdict

    # The layout's netlist against the synthesized one, whose macros
    # are boxes of the libraries on both sides
    rm -rf "$folder/layout" && mkdir -p "$folder/layout/in"
    netlist_copy "$via" "$folder/layout/in/synth.v" ""
    netlist_copy "$netlist" "$folder/layout/in/net.v" "$rename"
    write_job "$folder/layout" "['in/synth.v']" "['in/net.v']" false
    run_job "$folder/layout" "layout netlist against the synthesized netlist"
    if [ "$status" -eq 0 ]; then
        status=$job_status
        verdict=$job_verdict
    fi
fi

# The project's own verdict line, which sign-off's fault entry reads
echo "equivalence: $verdict"
exit $status
