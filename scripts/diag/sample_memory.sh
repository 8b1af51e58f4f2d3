#!/bin/bash
# SAMPLE MEMORY
# Appends the resident, peak resident and swapped memory of process PID to OUT every 10 s, until
# the process ends.
#   scripts/diag/sample_memory.sh PID OUT
set -u
pid=$1
out=$2
[ -r "/proc/$pid/status" ] || { echo "sample_memory: no process $pid" >&2; exit 1; }
[ -s "$out" ] || echo "time rss_mb peak_mb swap_mb" > "$out"
while [ -r "/proc/$pid/status" ]; do
    awk -v t="$(date +%T)" '/^VmRSS/{r=$2} /^VmHWM/{h=$2} /^VmSwap/{s=$2}
        END {printf "%s %d %d %d\n", t, r / 1024, h / 1024, s / 1024}' "/proc/$pid/status" >> "$out"
    sleep 10
done
