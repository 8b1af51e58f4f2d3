#!/usr/bin/env bash
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/scripts/scan_shift
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=$FLOW_HOME/platforms/asap7
RESULTS=$ROOT/build/flow/results/asap7/dbf/base
WORK=${SCAN_SHIFT_WORK:-$ROOT/build/scan_shift}

netlist=
chains=
top=dbf
measure=0
self_test=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --measure) measure=1; shift ;;
        --self-test) self_test=1; shift ;;
        *) echo "usage: $0 [--netlist FILE.v|FILE.odb] [--chains FILE | --measure] [--top NAME] [--self-test]" >&2; exit 2 ;;
    esac
done

cannot_run() {
    echo "scan_shift: $1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in verilator yosys python3; do
    command -v $tool >/dev/null || cannot_run "$tool is not installed"
done
mkdir -p "$WORK"

# CELL MODELS
# Yosys writes behavioural models from the TT Liberty. Its flops update by nonblocking assignment,
# so a clock buffered in zero time never races the data behind it.
mkdir -p "$WORK/cells"
libraries=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in RVT LVT; do
        library=$(ls "$KIT"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2>/dev/null | head -1)
        [ -n "$library" ] || cannot_run "no TT Liberty for $group $flavour in $KIT/lib/NLDM"
        libraries+=("$library")
    done
done
printf 'read_liberty -ignore_miss_func %s\n' "${libraries[@]}" > "$WORK/cells/cells.ys"
echo "write_verilog -noattr $WORK/cells/cells.v" >> "$WORK/cells/cells.ys"
rm -f "$WORK/cells/cells.v"
yosys -q -l "$WORK/cells/cells.log" "$WORK/cells/cells.ys" > /dev/null 2>&1 \
    || cannot_run "yosys could not write the cell models (log in $WORK/cells/cells.log)"
for cell in SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L BUFx2_ASAP7_75t_R; do
    grep -q "^module $cell(" "$WORK/cells/cells.v" || cannot_run "no model for $cell in $WORK/cells/cells.v"
done

# The ICG cells have no function in the Liberty, so Yosys leaves them out. They are written here
# as the kit's latch_posedge_precontrol gate, where ENA or SE passes a latch while CLK is low.
gates=$(zcat -f "${libraries[@]}" | sed -nE 's/^\s*cell \((ICG\w+)\).*/\1/p' | sort -u)
[ -n "$gates" ] || cannot_run "no ICG cells in the SEQ Liberty"
for gate in $gates; do
    cat <<EOF
module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done > "$WORK/cells/icg.v"
models=("$WORK/cells/cells.v" "$WORK/cells/icg.v")

# MACRO MODELS
# The kit's fakeram ORs a write into the old word, so the write is made plain.
for macro in fakeram_256x128 fakeram_256x64; do
    sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
        -e '/^\s*specify/,/^\s*endspecify/d' \
        "$KIT/verilog/$macro.v" > "$WORK/cells/$macro.v" || cannot_run "cannot read $KIT/verilog/$macro.v"
    models+=("$WORK/cells/$macro.v")
done

# shift_chains NAME NETLIST TOP CHAINS: CHAINS is a chain list, "trace" or "measure". Returns 0 on
# a pass, 1 on a failed chain, 2 when the run is broken.
shift_chains() {
    local name=$1 file=$2 module=$3 list=$4
    local run=$WORK/$name
    mkdir -p "$run"

    local width
    width=$(grep -oE 'output\s+\[([0-9]+):0\]\s*scan_out' "$file" | head -1 | sed -E 's/.*\[([0-9]+):0\].*/\1/')
    if [ -z "$width" ]; then
        echo "scan_shift: no scan_out bus in $file"
        echo "0 passed, 1 failed"
        return 2
    fi
    local count=$((width + 1))

    # TRACED LENGTHS
    if [ "$list" = trace ]; then
        list=$run/traced_chains.txt
        rm -f "$list"
        echo "scan_shift: $file, tracing the chains from scan_out back to scan_in"
        python3 "$HERE/trace_chains.py" "$file" --top "$module" --models "${models[@]}" --output "$list" \
            > "$run/trace.log" 2>&1
        local traced=$? faults
        cat "$run/trace.log"
        faults=$(grep -c '^FAIL chain' "$run/trace.log")
        if [ $traced -eq 1 ] && [ "$faults" -gt 0 ]; then
            echo "scan_shift: the trace of $file found broken chains, so nothing is simulated"
            echo "0 passed, $faults failed"
            return 1
        fi
        if [ $traced -ne 0 ] || [ ! -s "$list" ]; then
            echo "scan_shift: the chains of $file could not be traced (log in $run/trace.log)"
            echo "0 passed, 1 failed"
            return 2
        fi
    fi

    # Lengths come from the chain list unless the bench is told to measure them.
    local plusargs=() longest
    if [ "$list" != measure ]; then
        if ! awk -v count="$count" '
                $1 != "chain" || NF != 3 || $2 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { bad = 1 }
                $1 == "chain" { seen[$2]++ }
                END { for (i = 0; i < count; i++) if (seen[i] != 1) bad = 1; exit bad }' "$list"; then
            echo "scan_shift: $list must hold one line 'chain INDEX LENGTH' for each chain 0 to $width"
            echo "0 passed, 1 failed"
            return 2
        fi
        while read -r _ index length; do plusargs+=("+length_$index=$length"); done < "$list"
        longest=$(awk '{ if ($3 > max) max = $3 } END { print max }' "$list")
        echo "scan_shift: $file, $count chains, lengths from $list"
    else
        longest=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_' "$file")
        echo "scan_shift: $file, $count chains, lengths are measured"
    fi
    local cycles=$((longest + 96))

    # SIMULATION
    local began=$SECONDS
    rm -rf "$run/obj" "$run/sim.log"
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module scan_shift_tb -DTOP="$module" -DCHAINS="$count" -DCYCLES="$cycles" \
        -Mdir "$run/obj" -o sim "$HERE/scan_shift_tb.sv" "$file" "${models[@]}" > "$run/compile.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$run/obj/sim" ]; then
        grep -E '^%Error|error:' "$run/compile.log" | head -40
        echo "scan_shift: $name does not compile (log in $run/compile.log)"
        echo "0 passed, 1 failed"
        return 2
    fi
    echo "scan_shift: $name compiled in $((SECONDS - began)) s"

    began=$SECONDS
    "$run/obj/sim" "${plusargs[@]}" > "$run/sim.log" 2>&1
    echo "scan_shift: $name simulated in $((SECONDS - began)) s"
    grep -vE '^- |\$finish' "$run/sim.log"
    local summary
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run/sim.log" | tail -1)
    if [ -z "$summary" ]; then
        echo "scan_shift: $name ended without a result (log in $run/sim.log)"
        echo "0 passed, 1 failed"
        return 2
    fi
    [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
}

# SELF-TEST
# The hand-written two-chain netlist must pass, and fail once a link is cut or a length is wrong.
# The trace must give the listed lengths, and stop at the cut link and at a chain turned into a loop.
if [ $self_test -eq 1 ]; then
    test_netlist=$ROOT/tests/checks/scan_chains.v
    test_list=$ROOT/tests/checks/scan_chains.txt
    mkdir -p "$WORK/self_test"
    cut=$WORK/self_test/scan_chains_cut.v
    sed 's/\.SI(b1_hold)/.SI(1'"'"'b0)/' "$test_netlist" > "$cut"
    cmp -s "$test_netlist" "$cut" && cannot_run "self-test: the link into b_2 was not found"
    loop=$WORK/self_test/scan_chains_loop.v
    sed 's/\.SI(scan_in\[1\])/.SI(b3_qn)/' "$test_netlist" > "$loop"
    cmp -s "$test_netlist" "$loop" && cannot_run "self-test: the link into b_0 was not found"
    wrong=$WORK/self_test/scan_chains_wrong.txt
    sed 's/^chain 0 3$/chain 0 5/' "$test_list" > "$wrong"
    cmp -s "$test_list" "$wrong" && cannot_run "self-test: chain 0 is not listed as 3 flops"

    problems=0
    shift_chains good "$test_netlist" scan_test "$test_list" || { echo "self-test: the good netlist fails"; problems=1; }
    shift_chains measured "$test_netlist" scan_test measure || { echo "self-test: measuring fails"; problems=1; }
    shift_chains traced "$test_netlist" scan_test trace || { echo "self-test: tracing fails"; problems=1; }
    if ! cmp -s "$test_list" "$WORK/traced/traced_chains.txt"; then
        echo "self-test: the traced lengths differ from $test_list"
        problems=1
    fi
    shift_chains cut "$cut" scan_test "$test_list"
    if [ $? -ne 1 ] || ! grep -q '^FAIL chain 1' "$WORK/cut/sim.log"; then
        echo "self-test: the cut chain 1 was not found"
        problems=1
    fi
    shift_chains cut_traced "$cut" scan_test trace
    if [ $? -ne 1 ] || ! grep -q '^FAIL chain 1: SI of b_2 is tied' "$WORK/cut_traced/trace.log"; then
        echo "self-test: the trace did not stop at the cut link into b_2"
        problems=1
    fi
    shift_chains loop_traced "$loop" scan_test trace
    if [ $? -ne 1 ] || ! grep -q '^FAIL chain 1: loop' "$WORK/loop_traced/trace.log"; then
        echo "self-test: the trace did not find the loop in chain 1"
        problems=1
    fi
    shift_chains wrong "$test_netlist" scan_test "$wrong"
    if [ $? -ne 1 ] || ! grep -q '^FAIL chain 0' "$WORK/wrong/sim.log"; then
        echo "self-test: the wrong length of chain 0 was not found"
        problems=1
    fi
    if [ $problems -ne 0 ]; then
        echo "scan_shift self-test failed"
        exit 1
    fi
    echo "scan_shift self-test passed: the cut chain, the loop and the wrong length fail"
    exit 0
fi

# STITCHED NETLIST
if [ -z "$netlist" ]; then
    for candidate in "$RESULTS/6_final.v" "$ROOT/build/flow/placed.odb"; do
        if [ -f "$candidate" ]; then netlist=$candidate; break; fi
    done
    [ -n "$netlist" ] || cannot_run "no stitched netlist (6_final.v or build/flow/placed.odb)"
fi
[ -f "$netlist" ] || cannot_run "no netlist $netlist"
if [ $measure -eq 1 ]; then
    chains=measure
elif [ -z "$chains" ] && [ -f "$ROOT/build/flow/scan_chains.txt" ]; then
    chains=$ROOT/build/flow/scan_chains.txt
elif [ -z "$chains" ]; then
    chains=trace
fi

# A database is written out as a netlist. One after filling holds fillers, decaps and taps, which
# have no model, so the trace stops on them: give the final netlist (6_final.v) instead.
if [[ $netlist == *.odb ]]; then
    echo "read_db $netlist" > "$WORK/write_netlist.tcl"
    echo "write_verilog $WORK/netlist.v" >> "$WORK/write_netlist.tcl"
    openroad -exit -no_init -threads 2 "$WORK/write_netlist.tcl" > "$WORK/write_netlist.log" 2>&1 \
        || cannot_run "openroad could not write a netlist from $netlist (log in $WORK/write_netlist.log)"
    netlist=$WORK/netlist.v
fi
shift_chains design "$netlist" "$top" "$chains"
