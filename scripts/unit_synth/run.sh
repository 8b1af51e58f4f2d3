#!/usr/bin/env bash
# Synthesizes one module alone with the flow's synthesis settings and prints its cells, flops, clock gates and area.
set -euo pipefail

if [ $# -lt 1 ]; then
    echo "usage: scripts/unit_synth/run.sh MODULE [PARAMETER=VALUE ...]" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
unit=$1
shift

# PARAMETERS
params=()
tag=$unit
for assignment in "$@"; do
    params+=("${assignment%%=*}" "${assignment#*=}")
    tag+="_${assignment%%=*}${assignment#*=}"
done

# FLOW SETTINGS
# The don't-use list, RTL files, include folders and flow location come from the Makefile, so they
# stay the release's. The platform is made only when missing, because two runs side by side would
# both rewrite its stamp.
cd "$root"
[ -f build/platform/asap7/.done ] || make -s --no-print-directory platform
settings=$(make -s --no-print-directory \
    --eval 'unit-settings: ; @printf "%s\n" "$(FLOW_HOME)" "$(DONT_USE_SYNTH)" "$(abspath $(RTL_FILES))" \
    "$(abspath $(RTL_INCLUDES))"' unit-settings)
flow_home=$(sed -n 1p <<<"$settings")
dont_use=$(sed -n 2p <<<"$settings")
rtl_files=$(sed -n 3p <<<"$settings")
include_dirs=$(sed -n 4p <<<"$settings")

work=$root/build/unit_synth/$tag
rm -rf "$work"
mkdir -p "$work"

# SYNTHESIS
export TMPDIR=/tmp
status=0
/usr/bin/time -o "$work/time.txt" -f "%e %M" \
    make -j 1 --no-print-directory -f "$flow_home/Makefile" \
        DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$work" NUM_CORES=4 \
        DESIGN_NAME="$unit" VERILOG_TOP_PARAMS="${params[*]}" \
        VERILOG_FILES="$rtl_files" VERILOG_INCLUDE_DIRS="$include_dirs" DONT_USE_CELLS="$dont_use" \
        do-yosys-canonicalize do-yosys > "$work/synth.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    echo "unit_synth: $tag failed (exit $status), see $work/synth.log" >&2
    exit $status
fi

# COUNTS
stat=$work/reports/asap7/$unit/base/synth_stat.txt
read -r seconds memory < "$work/time.txt"
awk -v tag="$tag" -v seconds="$seconds" -v memory="$memory" '
    $3 == "cells" { cells = $1 }
    $1 ~ /^[0-9]+$/ && $NF ~ /^(DFF|SDF)/ { flops += $1 }
    $1 ~ /^[0-9]+$/ && $NF ~ /^ICG/ { gates += $1 }
    /[Cc]hip area/ { area = $NF }
    END {
        printf "%-48s cells %7d  flops %6d  clock_gates %4d  area_um2 %10.2f  time_s %6.0f  peak_mb %6.0f\n",
            tag, cells, flops, gates, area, seconds, memory / 1024
    }' "$stat" | tee "$work/summary.txt"
