#!/bin/sh
# Simulator runs of the own checks in tests/own
set -u

fail() {
    echo "own_sim: $*" >&2
    exit 1
}

seconds=300
threads=2
random_start=
timescale=
end_file=
while [ $# -gt 0 ]; do
    case "$1" in
        --random-start) random_start=$2; shift 2 ;;
        --seconds) seconds=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --time-unit) timescale=$2; shift 2 ;;
        --end) end_file=$2; shift 2 ;;
        *) break ;;
    esac
done
[ $# -ge 3 ] || fail "usage: own_sim.sh [--random-start MODULE:SEED] [--seconds N] [--threads N] [--time-unit U/P] [--end FILE] LOG TOP FILES.f [+PLUSARG...]"
log=$1
top=$2
files=$3
shift 3
rm -f "$log" "$log.cmd" "$log.status"
[ -z "$end_file" ] || rm -f "$end_file"

command -v poppy > /dev/null 2>&1 || fail "poppy is not on PATH"
[ -f "$files" ] || fail "no file list $files"
while read -r file; do
    case "$file" in
        "" | [-+]*) continue ;;
    esac
    [ -f "$file" ] || fail "$files names $file, which does not exist"
done < "$files"

# Four states from an unknown start. The kit's cell models run without their
# specify blocks and the SRAM models in their functional form.
set -- sim -f "$files" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" -nospecify -DFUNCTIONAL "$@"

# Only the named module starts from random values, everything else from X
if [ -n "$random_start" ]; then
    set -- "$@" --two-state="random:${random_start#*:}" --two-state-module "${random_start%%:*}"
fi

# RTL files without a time unit take the testbench's
if [ -n "$timescale" ]; then
    set -- "$@" --timescale "$timescale"
fi

if [ -n "$end_file" ]; then
    set -- "$@" --status "$log.status" --status-ended
fi

mkdir -p "$(dirname "$log")"
echo "poppy $*" > "$log.cmd"
timeout --kill-after=10 "$seconds" poppy "$@" > "$log" 2>&1
status=$?
case $status in
    0) ;;
    124 | 137)
        tail -20 "$log" >&2
        fail "time-out after $seconds s, log $log" ;;
    *)
        tail -20 "$log" >&2
        fail "the simulator exited with $status, log $log" ;;
esac

# End time in ticks of the time precision, as the status file's finish line gives it
if [ -n "$end_file" ]; then
    end=$(sed -n 's/^finish \([0-9][0-9]*\)$/\1/p' "$log.status" 2> /dev/null)
    [ -n "$end" ] || fail "no end time in $log.status"
    echo "end_ticks $end" > "$end_file"
fi
