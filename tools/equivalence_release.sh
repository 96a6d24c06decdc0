#!/bin/sh
# Proves the synthesized RTL of a tree equal to a release's RTL with eqcheck: WORK_DIR TREE RELEASE_TREE THREADS [CLOCK_GATES]
set -eu

fail() {
    echo "equivalence_release: $*" >&2
    exit 5
}

work=$(realpath -m "$1")
tree=$(realpath "$2")
release=$(realpath "$3")
threads=$4
clock_gates=${5:-as_cells}
tools=$(realpath "$(dirname "$0")")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
window=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
descriptor=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

for tool in gatesyn eqcheck; do
    command -v $tool > /dev/null 2>&1 || fail "$tool is not on PATH"
done
[ -f "$tree/rtl/files.f" ] || fail "no $tree/rtl/files.f"
[ -f "$release/rtl/files.f" ] || fail "no $release/rtl/files.f"
case $clock_gates in
    as_cells | as_enables) ;;
    *) fail "clock_gates must be as_cells or as_enables, not $clock_gates" ;;
esac

rm -rf "$work"
mkdir -p "$work/in" "$work/synth"

# candidate: the tree's RTL through the project's synthesis script, run in the tree
start=$(date +%s)
(cd "$tree" && gatesyn --run-record "$work/synth/run.json" "$tools/synth.tcl" "$work/synth" "$threads") \
    > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log" >&2; fail "synthesis of $tree failed"; }
echo "synthesis: $(($(date +%s) - start)) s, $(grep -o '[0-9]* cells, [0-9]* of them registers' "$work/synth.log" | tail -1)"
cp "$work/synth/icicle_gss.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

# golden: the release's RTL as written, with every instantiated cell and macro kept
start=$(date +%s)
sources=$(grep -v '^ *$' "$release/rtl/files.f" | tr '\n' ' ')
(cd "$release" && gatesyn ref --top icicle_gss --lib "$cells" --lib "$window" --lib "$descriptor" \
    --all-boxes --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources) \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; fail "the reference of $release failed"; }
echo "reference: $(($(date +%s) - start)) s"

# Both clocks are compared. control_rule is off because the two clock
# domains meet through synchronizers, so glitches and crossings go unchecked.
# Both runs start from the resets, because a gating latch may power up open,
# and an edge at the moment a reset rises does not count (race: hold),
# because every bank gate of revision C0 is open while its reset is low.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'icicle_gss'
verilog_design2_top: 'icicle_gss'
liberty_files: ['$cells', '$window', '$descriptor']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
reset: {rst_n: 0, apb_rst_n: 0}
reset_cycles: 2
race: hold
constants: {scan_en: 0}
clock_gates: $clock_gates
hints: ['in/stages']
threads: $threads
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
echo "equivalence: $(($(date +%s) - start)) s, exit $status"
grep -h 'Verdict:' eqcheck.log eqcheck.out 2> /dev/null | tail -1 || true
[ "$status" -eq 0 ] || tail -15 eqcheck.out >&2
exit $status
