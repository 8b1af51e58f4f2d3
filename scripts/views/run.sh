#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/scripts/views
VIEWS=$ROOT/build/views
WORK=${VIEWS_CHECK_WORK:-$ROOT/build/views_check}
PLATFORM=$ROOT/build/platform/asap7
PYTHON=${PYTHON_EXE:-python3}
THREADS=${VIEWS_CHECK_THREADS:-2}
LAYER_MAP=$PLATFORM/KLayout/asap7.lyt
SESSIONS="func:slow func:fast shift:slow shift:fast"

self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --views) VIEWS=$(cd "$2" 2>/dev/null && pwd) || { echo "views_check: FAIL, no folder $2"; exit 1; }; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--views DIR] [--self-test]" >&2; exit 2 ;;
    esac
done

passed=0
failed=0
verdict() {
    if [ "$2" = pass ]; then
        passed=$((passed + 1))
        echo "views_check: $1 PASS"
    else
        failed=$((failed + 1))
        echo "views_check: $1 FAIL${3:+, $3}"
    fi
}

finish() {
    echo "views_check: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
}

for tool in openroad sta python3; do
    command -v $tool >/dev/null || { verdict tools fail "$tool is not installed"; finish; }
done
"$PYTHON" -c "import klayout.db" 2>/dev/null || { verdict tools fail "$PYTHON has no klayout module (set PYTHON_EXE)"; finish; }
rm -rf "$WORK"
mkdir -p "$WORK"

# A step passes only when its tool exits with 0 and its log ends on its own PASS line, so that a
# crash or a cut log is a failure.
judged() {
    local name=$1 log=$2 tag=$3 status=$4
    if [ "$status" -eq 0 ] && grep -q "^$tag: PASS" "$log"; then
        verdict "$name" pass
    else
        grep "^$tag: FAIL" "$log" | head -20
        verdict "$name" fail "see $log"
    fi
}

abstract() {
    local views=$1 log=$2
    VIEWS_DIR=$views VIEWS_CHECK_WORK=$(dirname "$log") PLATFORM_DIR=$PLATFORM \
        openroad -exit -no_init -no_splash -threads 1 "$HERE/abstract.tcl" > "$log" 2>&1
}

layout() {
    local lef=$1 gds=$2 log=$3
    "$PYTHON" "$HERE/layout.py" --lef "$lef" --gds "$gds" --layer-map "$LAYER_MAP" \
        --macro-lef "$PLATFORM/lef/fakeram_256x128.lef" --macro-lef "$PLATFORM/lef/fakeram_256x64.lef" > "$log" 2>&1
}

timing() {
    local side=$1 mode=$2 corner=$3 views=$4 out=$5 min_liberty=${6:-} max_liberty=${7:-}
    mkdir -p "$(dirname "$out")"
    env ${min_liberty:+TIMING_MIN_LIBERTY=$min_liberty} ${max_liberty:+TIMING_MAX_LIBERTY=$max_liberty} \
        VIEWS_DIR=$views PLATFORM_DIR=$PLATFORM TIMING_SIDE=$side TIMING_MODE=$mode \
        TIMING_CORNER=$corner TIMING_OUT=$out sta -no_splash -threads "$THREADS" -exit "$HERE/timing.tcl" \
        > "${out%.tsv}.log" 2>&1
}

# The block's and a broken model's tables in one mode at the slow corner.
bad_model_tables() {
    local mode=$1 folder=$2 min_liberty=$3 max_liberty=$4
    timing block "$mode" slow "$VIEWS" "$folder/block.tsv"
    local block_status=$?
    timing model "$mode" slow "$VIEWS" "$folder/model.tsv" "$min_liberty" "$max_liberty"
    local model_status=$?
    [ $block_status -eq 0 ] && [ $model_status -eq 0 ]
}

# Folder of links to the views, with one file swapped for a bad copy.
swapped() {
    local folder=$1 name=$2 bad=$3
    mkdir -p "$folder"
    for view in "$VIEWS"/*; do
        ln -sf "$view" "$folder/"
    done
    ln -sf "$bad" "$folder/$name"
}

# Passes when the step failed and its log holds every expected line.
expect_fail() {
    local name=$1 log=$2 status=$3
    shift 3
    local missing=""
    [ "$status" -ne 0 ] || missing="exit status 0"
    for line in "$@"; do
        grep -q -- "$line" "$log" || missing="${missing:+$missing; }no line '$line'"
    done
    if [ -z "$missing" ]; then
        verdict "$name" pass
    else
        verdict "$name" fail "$missing (log $log)"
    fi
}

if [ $self_test -eq 1 ]; then
    bad=$WORK/self_test
    mkdir -p "$bad"

    # LEF
    "$PYTHON" "$HERE/break_views.py" lef "$VIEWS/dbf.lef" "$bad/moved.lef" \
        && "$PYTHON" "$HERE/break_views.py" truncated-lef "$VIEWS/dbf.lef" "$bad/truncated.lef" \
        && "$PYTHON" "$HERE/break_views.py" foreign-lef "$VIEWS/dbf.lef" "$bad/foreign.lef" \
        || { verdict "bad LEF written" fail; finish; }
    swapped "$bad/moved_lef" dbf.lef "$bad/moved.lef"
    abstract "$bad/moved_lef" "$bad/moved_lef/abstract.log"
    expect_fail "abstract, moved pins and wrong outline" "$bad/moved_lef/abstract.log" $? \
        "FAIL, in_data\[6\] is out of order on the west edge" "FAIL, in_data\[5\] is in the wrong half" \
        "FAIL, outline is 260.200 x 274.320 um" "FAIL, VDD has a shape on M8" "FAIL, no obstruction on M3" \
        "FAIL, in_data\[9\] is not on the west edge" "FAIL, the detailed router's pin access stops .*u_main/in_data\[9\]"
    layout "$bad/moved.lef" "$VIEWS/dbf.gds" "$bad/moved_lef/layout.log"
    expect_fail "layout, moved pins and wrong outline" "$bad/moved_lef/layout.log" $? \
        "FAIL, in_data\[5\]: no M4 pin shape" "FAIL, the top cell spans .* not the LEF outline" \
        "FAIL, VDD: no M8 pin shape" "FAIL, .* M3 shapes of the GDS lie outside the LEF"
    swapped "$bad/truncated_lef" dbf.lef "$bad/truncated.lef"
    abstract "$bad/truncated_lef" "$bad/truncated_lef/abstract.log"
    expect_fail "abstract, truncated LEF" "$bad/truncated_lef/abstract.log" $? "views_abstract: FAIL"
    layout "$bad/truncated.lef" "$VIEWS/dbf.gds" "$bad/truncated_lef/layout.log"
    expect_fail "layout, truncated LEF" "$bad/truncated_lef/layout.log" $? "FAIL, cannot run: .* ends inside PORT"
    layout "$bad/foreign.lef" "$VIEWS/dbf.gds" "$bad/foreign_lef.log"
    expect_fail "layout, unread LEF statement" "$bad/foreign_lef.log" $? "FAIL, cannot run: .*cannot read 'PROPERTY"

    # GDS
    "$PYTHON" "$HERE/break_views.py" gds "$VIEWS/dbf.gds" "$bad/broken.gds" --layer-map "$LAYER_MAP" \
        || { verdict "bad GDS written" fail; finish; }
    layout "$VIEWS/dbf.lef" "$bad/broken.gds" "$bad/broken_gds.log"
    expect_fail "layout, wrong outline, moved label, missing pin" "$bad/broken_gds.log" $? \
        "FAIL, the top cell spans .* not the LEF outline" "FAIL, out_valid: a label at .* lies off its LEF pin" \
        "FAIL, scan_in\[3\]: no M5 pin shape" "FAIL, 1 M2 shapes of the GDS lie outside the LEF"
    rm -f "$bad/broken.gds"
    layout "$VIEWS/dbf.lef" "$bad/missing.gds" "$bad/missing_gds.log"
    expect_fail "layout, missing GDS" "$bad/missing_gds.log" $? "FAIL, cannot run: no file"

    # LIBERTY
    "$PYTHON" "$HERE/break_views.py" liberty "$VIEWS/dbf_slow_max.lib" "$bad/shifted_max.lib" \
        --min "$VIEWS/dbf_slow_min.lib" "$bad/shifted_min.lib" \
        || { verdict "bad Liberty model written" fail; finish; }
    if ! bad_model_tables func "$bad/timing" "$bad/shifted_min.lib" "$bad/shifted_max.lib"; then
        verdict "timing tables of the self-test" fail "see $bad/timing"
    else
        python3 "$HERE/compare.py" "$bad/timing/block.tsv" "$bad/timing/model.tsv" > "$bad/timing/compare.log" 2>&1
        expect_fail "model, three outputs 50 ps off, in_valid without setup, early clock tree path 50 ps short" \
            "$bad/timing/compare.log" $? \
            "FAIL, out_valid (1 port): the model's max figure is optimistic against the signed-off block" \
            "FAIL, output flags (1 port): the model's max figure is pessimistic against the signed-off block" \
            "FAIL, in_ready (1 port): the model's min figure is optimistic against the signed-off block" \
            "FAIL, in_valid (1 port): a max path in the block but no arc in the model" \
            "FAIL, the model's early clock tree path"
        head -n -5 "$bad/timing/block.tsv" | sed '$s/\t[01]$//' > "$bad/timing/cut.tsv"
        python3 "$HERE/compare.py" "$bad/timing/cut.tsv" "$bad/timing/model.tsv" > "$bad/timing/cut.log" 2>&1
        expect_fail "model, cut block table" "$bad/timing/cut.log" $? "FAIL, cannot run: .* cannot read"
    fi

    # SHIFT LIBERTY
    "$PYTHON" "$HERE/break_views.py" shift-liberty "$VIEWS/dbf_shift_slow_max.lib" "$bad/shifted_scan_max.lib" \
        --min "$VIEWS/dbf_shift_slow_min.lib" "$bad/shifted_scan_min.lib" \
        || { verdict "bad shift model written" fail; finish; }
    if ! bad_model_tables shift "$bad/shift_timing" "$bad/shifted_scan_min.lib" "$bad/shifted_scan_max.lib"; then
        verdict "shift timing tables of the self-test" fail "see $bad/shift_timing"
    else
        python3 "$HERE/compare.py" "$bad/shift_timing/block.tsv" "$bad/shift_timing/model.tsv" \
            > "$bad/shift_timing/compare.log" 2>&1
        expect_fail "shift model, two scan_out arcs 50 ps off and scan_in[0] without setup" \
            "$bad/shift_timing/compare.log" $? \
            "FAIL, scan_out (1 port): the model's max figure is optimistic against the signed-off block" \
            "FAIL, scan_out (1 port): the model's min figure is optimistic against the signed-off block" \
            "FAIL, scan_in (1 port): a max path in the block but no arc in the model"
    fi
    finish
fi

# VIEWS
missing=""
for name in dbf.gds dbf.lef dbf.v dbf.spef dbf_slow_min.lib dbf_slow_max.lib dbf_fast_min.lib dbf_fast_max.lib \
        dbf_shift_slow_min.lib dbf_shift_slow_max.lib dbf_shift_fast_min.lib dbf_shift_fast_max.lib \
        dbf_func_slow.sdc dbf_func_fast.sdc dbf_shift_slow.sdc dbf_shift_fast.sdc; do
    [ -s "$VIEWS/$name" ] || missing="$missing $name"
done
if [ -n "$missing" ]; then
    verdict views fail "missing or empty in $VIEWS:$missing"
else
    verdict views pass
fi

# ABSTRACT AND LIBERTY IN OPENROAD
abstract "$VIEWS" "$WORK/abstract.log"
judged "abstract and func models in a two-copy wrapper" "$WORK/abstract.log" views_abstract $?
grep "^views_abstract: note" "$WORK/abstract.log"

# GDS IN KLAYOUT
layout "$VIEWS/dbf.lef" "$VIEWS/dbf.gds" "$WORK/layout.log"
judged "GDS against the abstract" "$WORK/layout.log" views_layout $?
grep "^views_layout: note" "$WORK/layout.log"

# MODELS AGAINST THE BLOCK
for session in $SESSIONS; do
    mode=${session%:*}
    corner=${session#*:}
    folder=$WORK/timing/${mode}_$corner
    timing block "$mode" "$corner" "$VIEWS" "$folder/block.tsv"
    block_status=$?
    timing model "$mode" "$corner" "$VIEWS" "$folder/model.tsv"
    model_status=$?
    if [ $block_status -ne 0 ] || [ $model_status -ne 0 ]; then
        grep -h "^views_timing: FAIL" "$folder"/*.log
        verdict "$mode model at $corner" fail "no timing tables (logs in $folder)"
        continue
    fi
    python3 "$HERE/compare.py" "$folder/block.tsv" "$folder/model.tsv" > "$folder/compare.log" 2>&1
    status=$?
    grep -v "^views_timing: \(PASS\|FAIL\)" "$folder/compare.log"
    judged "$mode model at $corner" "$folder/compare.log" views_timing $status
done

finish
