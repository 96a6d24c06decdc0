#!/bin/sh
# Proves a placed netlist equal to the RTL with eqcheck: WORK_DIR NETLIST STAGES THREADS
set -eu

work=$(realpath -m "$1")
netlist=$2
stages=$3
threads=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
window=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
descriptor=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
sources=$(grep -v '^ *$' rtl/files.f | tr '\n' ' ')

rm -rf "$work"
mkdir -p "$work/in"

# synthesis stages guide the search; the placed netlist keeps the register names
cp -r "$stages" "$work/in/stages"

# reference, without the scan outputs that only the layout drives
gatesyn ref --top icicle_gss --lib "$cells" --lib "$window" --lib "$descriptor" \
    --all-boxes --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources

# the netlist, with scan_out turned into an inner wire
sed -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
    -e '/^module icicle_gss/,/);/{/^ *scan_out,$/d;}' \
    "$netlist" > "$work/in/net.v"
if grep -q 'output .*scan_out' "$work/in/net.v"; then
    echo "equivalence: scan_out is still a port of the netlist" >&2
    exit 1
fi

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
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
eqcheck --config job.yaml
