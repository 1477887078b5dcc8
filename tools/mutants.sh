#!/bin/sh
# ----------------------------------------------------------------------
# mutants.sh    eqcheck of a mutated module against the RTL
# ----------------------------------------------------------------------

# mutants.sh PATCH TOP FOLDER FILE..., with MUTANT_LIBS, DONT_USE_CELLS
# and NUM_CORES from mutants.mk. Each FILE is a source of TOP, relative to
# the project; those under rtl/ are taken from the mutated copy. Only exit
# 0 is a proof, and 1 a difference; a step that fails ends with 5.

set -u

fail() {
    echo "mutants.sh: $1"
    exit 5
}

[ $# -ge 4 ] || fail "usage: mutants.sh PATCH TOP FOLDER FILE..."
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(realpath "$1") || fail "no patch $1"
top=$2
mkdir -p "$3" || fail "cannot make $3"
folder=$(realpath "$3")
shift 3

rm -rf "$folder/rtl" "$folder/in" "$folder/reports"
mkdir -p "$folder/in" "$folder/reports" || fail "cannot make $folder/in"

# ======================================================================
# Mutated copy and its netlist
# ======================================================================

cp -r "$root/rtl" "$folder/rtl" || fail "cannot copy rtl"
patch -p1 -s -d "$folder" < "$patch_file" || fail "patch $patch_file does not apply"

: > "$folder/mutated.f"
golden=""
for file in "$@"; do
    [ -f "$root/$file" ] || fail "no source $file"
    case $file in
        rtl/*) echo "$folder/$file" >> "$folder/mutated.f" ;;
        *)     echo "$root/$file" >> "$folder/mutated.f" ;;
    esac
    golden="$golden $root/$file"
done

libs=""
liberty=""
for lib in $MUTANT_LIBS; do
    libs="$libs --lib $lib"
    liberty="$liberty'$lib', "
done

cd "$folder" || fail "cannot enter $folder"
DESIGN_NAME=$top SYNTH_FILE_LIST=mutated.f SYNTH_SDC="$root/constraints/ccal_func.sdc" \
    SYNTH_LIBS="$MUTANT_LIBS" SYNTH_EFFORT=medium \
    gatesyn "$root/tools/synth.tcl" in/net.v reports > synth.log 2>&1 || { tail -n 20 synth.log; exit 5; }

gatesyn ref --top "$top" $libs --threads "$NUM_CORES" --findings in/ref.findings \
    -o in/ref.v $golden > ref.log 2>&1 || { tail -n 20 ref.log; exit 5; }

# ======================================================================
# Job
# ======================================================================

# Both designs start from the same synchronous reset, and registers may
# pair in any way. An x of the RTL is a free value, so a register that
# no reset sets must agree whatever it holds.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: reset
reset: {rst: 1}
reset_cycles: 2
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
threads: $NUM_CORES
budget_wall_s: ${MUTANT_BUDGET:-900}
log_file: eqcheck.log
report_json: report.json
EOF

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || { tail -n 20 run.log; exit 5; }

# The project's own verdict line, which the make file reads
case $status in
    0) echo "mutant proof: equal" ;;
    1) echo "mutant proof: different" ;;
    *) echo "mutant proof: no answer (exit $status)" ;;
esac
exit $status
