#!/bin/sh
# Source list of an own check: sources.sh LIST rtl|DESIGN.f|NETLIST TESTBENCH...
set -eu

list=$1
design=$2
shift 2

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

mkdir -p "$(dirname "$list")"
if [ "$design" = rtl ]; then
    sources=$(cat rtl/files.f)
elif [ "${design%.f}" != "$design" ]; then
    if [ ! -f "$design" ]; then
        echo "sources: no design list $design" >&2
        exit 1
    fi
    sources=$(cat "$design")
else
    if [ ! -f "$design" ]; then
        echo "sources: no netlist $design" >&2
        exit 1
    fi

    # The flow can write a new netlist while the simulation runs, so a copy
    # beside the list is simulated.
    copy=${list%.f}.v
    [ "$design" -ef "$copy" ] || cp "$design" "$copy"
    echo "sources: $design, $(wc -l < "$copy") lines, md5 $(md5sum < "$copy" | cut -c1-12)"
    sources="rtl/gss_pkg.sv
$copy"
fi
printf '%s\n' "$sources" "$models" "$@" > "$list"
