#!/bin/sh
# Workload activity of a netlist for the power estimate
set -u

fail() {
    echo "power_activity: $*" >&2
    exit 1
}

seconds=900
threads=4
while [ $# -gt 0 ]; do
    case "$1" in
        --seconds) seconds=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        *) break ;;
    esac
done
[ $# -ge 6 ] || fail "usage: power_activity.sh [--seconds N] [--threads N] OUT_DIR TOP PROBE SCOPE RESET.f NETLIST.f [+PLUSARG...]"
out=$1
top=$2
probe=$3
scope=$4
reset_files=$5
netlist_files=$6
shift 6

command -v poppy > /dev/null 2>&1 || fail "poppy is not on PATH"
for files in "$reset_files" "$netlist_files"; do
    [ -f "$files" ] || fail "no file list $files"
done
mkdir -p "$out"
rm -f "$out/reset.log" "$out/workload.log" "$out/workload.status" "$out/activity.saif"

# One simulator run (run LOG SECONDS ARGS...), failing on a non-zero exit or a time-out
run() {
    log=$1
    limit=$2
    shift 2
    echo "poppy $*" > "$log.cmd"
    timeout --kill-after=10 "$limit" poppy "$@" > "$log" 2>&1
    status=$?
    case $status in
        0) ;;
        124 | 137) tail -20 "$log" >&2; fail "time-out after $limit s, log $log" ;;
        *) tail -20 "$log" >&2; fail "the simulator exited with $status, log $log" ;;
    esac
}

# Both runs take the kit's cell models without their specify blocks and the
# SRAM models in their functional form, from X.
common="--seed 1 --threads $threads --build-threads $threads -nospecify -DFUNCTIONAL"

# Reset release from a run that stops there. Its time comes from the
# testbench alone, so the RTL gives it in a fraction of a second.
# shellcheck disable=SC2086
run "$out/reset.log" 120 sim -f "$reset_files" --top "$top" --top "$probe" $common "$@" +reset_time_only
release=$(sed -n 's/^reset_release_ps \([0-9][0-9]*\)$/\1/p' "$out/reset.log" | head -1)
[ -n "$release" ] || fail "no reset_release_ps line in $out/reset.log"

# The workload on the netlist, counting from the reset release. Time ticks
# are picoseconds, the testbench's precision, and the file's own time scale
# is checked below.
# shellcheck disable=SC2086
run "$out/workload.log" "$seconds" sim -f "$netlist_files" --top "$top" --top "$probe" $common "$@" \
    --activity "$out/activity.saif" --activity-scope "$scope" --activity-from "$release" \
    --status "$out/workload.status" --status-ended

again=$(sed -n 's/^reset_release_ps \([0-9][0-9]*\)$/\1/p' "$out/workload.log" | head -1)
[ "$again" = "$release" ] || fail "the netlist run released reset at '${again}' ps, not at $release ps"
end=$(sed -n 's/^finish \([0-9][0-9]*\)$/\1/p' "$out/workload.status")
[ -n "$end" ] || fail "no end time in $out/workload.status"
[ -s "$out/activity.saif" ] || fail "no activity file $out/activity.saif"
grep -q '^(TIMESCALE 1 ps)$' "$out/activity.saif" || fail "$out/activity.saif is not in picoseconds"
duration=$(sed -n 's/^(DURATION \([0-9][0-9]*\))$/\1/p' "$out/activity.saif")
[ "$duration" = "$((end - release))" ] ||
    fail "$out/activity.saif lasts '${duration}' ps, not the $((end - release)) ps from reset release to the end"
echo "power_activity: activity from $release ps to $end ps, $(grep -c '^(.* (TC ' "$out/activity.saif") signals"
