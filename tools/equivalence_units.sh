#!/bin/sh
# Proves each changed unit of a tree equal to the same unit of a release with eqcheck: WORK_DIR TREE RELEASE_TREE THREADS [UNIT..]
set -eu

fail() {
    echo "equivalence_units: $*" >&2
    exit 5
}

[ $# -ge 4 ] || fail "usage: WORK_DIR TREE RELEASE_TREE THREADS [UNIT..]"
work=$(realpath -m "$1")
tree=$(realpath "$2")
release=$(realpath "$3")
threads=$4
shift 4
script=$(realpath "$0")
tools=$(dirname "$script")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
budget=${UNIT_BUDGET_S:-600}
clock_gates=${UNIT_CLOCK_GATES:-as_cells}

for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
for side in "$tree" "$release"; do
    [ -f "$side/rtl/files.f" ] || fail "no $side/rtl/files.f"
done
case $clock_gates in
    as_cells | as_enables) ;;
    *) fail "clock_gates must be as_cells or as_enables, not $clock_gates" ;;
esac

sources() {
    grep -v '^ *$' "$1/rtl/files.f" | sed "s|^|$1/|" | tr '\n' ' '
}

# unit table: name, module, boxes, parameters of the candidate
unit_row() {
    case $1 in
        fifo_input | fifo_queue | fifo_event) echo "gss_fifo|-|$(fifo_parameters "$1")" ;;
        event_out) echo "gss_event_out|-|-" ;;
        merge) echo "gss_merge|-|-" ;;
        detector) echo "gss_detector|-|-" ;;
        regs) echo "gss_regs|gss_sync|-" ;;
        linker) echo "gss_linker|-|-" ;;
        fitter) echo "gss_fitter|gss_fit_lane gss_fit_solver|-" ;;
        *) fail "no unit $1" ;;
    esac
}

# The gated FIFO sizes are read from the tree's own elaboration of the
# linker and the event output, where gss_fifo is left as a box.
fifo_parameters() {
    sizes=$work/fifo_sizes.txt
    [ -s "$sizes" ] || fail "no FIFO sizes in $sizes"
    case $1 in
        fifo_input) parent=gss_linker depth=4 ;;
        fifo_queue) parent=gss_linker depth=8 ;;
        fifo_event) parent=gss_event_out depth=4 ;;
    esac
    width=$(awk -v parent=$parent -v depth=$depth '$1 == parent && $2 == depth {print $3}' "$sizes" | sort -u)
    [ "$(echo "$width" | wc -w)" -eq 1 ] || fail "not one gated FIFO of depth $depth in $parent: '$width'"
    echo "WIDTH=$width DEPTH=$depth GATED=1"
}

fifo_sizes() {
    mkdir -p "$work/sizes"
    for parent in gss_linker gss_event_out; do
        (cd "$tree" && gatesyn ref --top $parent --lib "$cells" --all-boxes --blackbox gss_fifo \
            --boxes-by-parameters -o "$work/sizes/$parent.v" $(sources .)) > "$work/sizes/$parent.log" 2>&1 ||
            { tail -5 "$work/sizes/$parent.log" >&2; fail "elaboration of $parent failed"; }
        sed -n "s|^// gss_fifo__[0-9a-f]*: gss_fifo #(\.DEPTH(32'sh\([0-9a-f]*\)), \.GATED(1'b1), \.WIDTH(32'sh\([0-9a-f]*\)))$|\1 \2|p" \
            "$work/sizes/$parent.v.boxes" | while read -r depth width; do
            echo "$parent $((0x$depth)) $((0x$width))"
        done
    done | sort -u > "$work/fifo_sizes.txt"
    [ "$(wc -l < "$work/fifo_sizes.txt")" -eq 3 ] || fail "expected three gated FIFO sizes, found: $(cat "$work/fifo_sizes.txt")"
}

# Both sides are wrapped in a top 'unit' with the candidate's ports, so that
# register names match and the release's module gets scan_en as an unused
# input. The wrapper connects by name.
wrapper() {
    awk -v module="$1" '
        $0 ~ "^module " module "( |$)" { sub("^module " module, "module unit"); keep = 1 }
        keep { print }
        keep && /^\);/ { exit }' "$2/rtl/$1.sv" > "$4"
    grep -q '^);' "$4" || fail "no port list of $1 in $2"
    echo "  $1 $3 u_unit (.*);" >> "$4"
    echo "endmodule" >> "$4"
}

prove_unit() {
    unit=$1
    row=$(unit_row "$unit")
    module=${row%%|*}
    rest=${row#*|}
    boxes=${rest%%|*}
    parameters=${rest#*|}
    [ "$boxes" = "-" ] && boxes=""
    [ "$parameters" = "-" ] && parameters=""
    dir=$work/$unit
    rm -rf "$dir"
    mkdir -p "$dir/in" "$dir/synth"

    # parameters pass from the wrapper to the unit, GATED on the candidate only
    candidate_instance="" golden_instance="" top_parameters=""
    if [ -n "$parameters" ]; then
        candidate_instance="#(.WIDTH(WIDTH), .DEPTH(DEPTH), .GATED(GATED))"
        golden_instance="#(.WIDTH(WIDTH), .DEPTH(DEPTH))"
        for parameter in $parameters; do
            top_parameters="$top_parameters -G $parameter"
        done
    fi
    wrapper "$module" "$tree" "$candidate_instance" "$dir/candidate_unit.sv"
    wrapper "$module" "$tree" "$golden_instance" "$dir/golden_unit.sv"
    box_flags=""
    for box in $boxes; do
        box_flags="$box_flags --blackbox $box"
    done
    [ -n "$boxes" ] && box_flags="$box_flags --boxes-by-parameters"

    # candidate: the tree's unit, synthesized
    start=$(date +%s)
    (cd "$tree" && gatesyn --run-record "$dir/synth/run.json" "$tools/unit_synth.tcl" "$dir/synth" "$threads" unit \
        "$(sources .) $dir/candidate_unit.sv" "$boxes" "$parameters") > "$dir/synth.log" 2>&1 ||
        { tail -20 "$dir/synth.log" >&2; echo "$unit|$module|error|0|synthesis failed" > "$dir/result"; return 0; }
    cp "$dir/synth/net.v" "$dir/in/net.v"
    cp -r "$dir/synth/stages" "$dir/in/stages"

    # golden: the release's unit as written
    (cd "$release" && gatesyn ref --top unit $top_parameters --lib "$cells" --all-boxes $box_flags \
        --findings "$dir/in/ref.findings" -o "$dir/in/ref.v" $(sources .) "$dir/golden_unit.sv") > "$dir/ref.log" 2>&1 ||
        { tail -20 "$dir/ref.log" >&2; echo "$unit|$module|error|0|reference failed" > "$dir/result"; return 0; }
    prepared=$(($(date +%s) - start))

    cat > "$dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'unit'
verilog_design2_top: 'unit'
liberty_files: ['$cells']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 2
race: hold
constants: {scan_en: 0}
clock_gates: $clock_gates
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'trace.vcd'
EOF

    start=$(date +%s)
    status=0
    (cd "$dir" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
    seconds=$(($(date +%s) - start))
    case $status in
        0) result=proven ;;
        1) result=difference ;;
        2) result=undecided ;;
        *) result=error ;;
    esac
    verdict=$(grep -h 'Verdict:' "$dir/eqcheck.out" 2> /dev/null | tail -1 | sed 's/.*Verdict: //')
    echo "$unit|$module|$result|$seconds|$verdict" > "$dir/result"
    echo "$unit: $result (exit $status) after $seconds s, $prepared s to prepare"
    if [ "$status" -ne 0 ]; then
        grep -o '"why": *"[^"]*"' "$dir/report.json" 2> /dev/null | sed 's/"why": *"\(.*\)"/  \1/' | head -1 || true
        [ -f "$dir/trace.vcd" ] && echo "  trace: $dir/trace.vcd"
    fi
    return 0
}

if [ "${1:-}" = "--one" ]; then
    prove_unit "$2"
    exit 0
fi

units=${*:-fifo_input fifo_queue fifo_event event_out merge detector regs linker fitter}
rm -rf "$work"
mkdir -p "$work"
fifo_sizes
echo "gated FIFOs (parent, depth, width):"
sed 's/^/  /' "$work/fifo_sizes.txt"

# two proofs at a time
for unit in $units; do
    unit_row "$unit" > /dev/null
    echo "$unit"
done | xargs -P 2 -I UNIT "$script" "$work" "$tree" "$release" "$threads" --one UNIT || true

echo "unit|module|result|seconds|verdict" > "$work/summary.txt"
code=0
for unit in $units; do
    if [ -f "$work/$unit/result" ]; then
        cat "$work/$unit/result"
    else
        echo "$unit|-|error|0|no result"
    fi
done >> "$work/summary.txt"
column -t -s '|' "$work/summary.txt"
if grep -q '|error|' "$work/summary.txt"; then
    code=5
elif grep -q '|difference|' "$work/summary.txt"; then
    code=1
elif grep -q '|undecided|' "$work/summary.txt"; then
    code=2
fi
exit $code
