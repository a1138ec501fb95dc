#!/usr/bin/env bash
# Scan shift simulation through every chain of kdet_part and kdet_top
# Usage: scripts/scan_shift.sh PART_NETLIST TOP_NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

part_netlist=${1:-}
top_netlist=${2:-}
out=build/scripts/scan
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=4
mkdir -p "$out"

fail() {
    echo "SCAN_SHIFT FAIL: $*"
    exit 1
}

for netlist in "$part_netlist" "$top_netlist"; do
    [[ -n $netlist && -s $netlist ]] || fail "netlist '${netlist}' is missing"
done

# cell models
# Yosys builds each cell from its Liberty function. The clock gate has none
# there, so the project's model is used under every ICG name in the netlists.
libraries=()
for flavour in $(grep -ohE '_ASAP7_75t_(SL|L|R)\b' "$part_netlist" "$top_netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
    vt=${flavour}VT
    found=( "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_TT_nldm_2*.lib* )
    [[ ${#found[@]} -eq 5 && -f ${found[0]} ]] || fail "the kit's TT Liberty of ${vt} is incomplete"
    libraries+=( "${found[@]}" )
done
[[ ${#libraries[@]} -gt 0 ]] || fail "no kit cell in the netlists"
reads=""
for library in "${libraries[@]}"; do
    reads+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$reads write_verilog -noattr $out/cells.v" >/dev/null || fail "yosys could not build the cell models, see $out/cells.log"
: >"$out/icg.sv"
for cell in $(grep -ohE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_(SL|L|R)\b' "$part_netlist" "$top_netlist" | sort -u); do
    sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" tb/kit/ICGx1_ASAP7_75t_R.sv >>"$out/icg.sv"
done

# Physical cells (taps, fill, decap) have no connection and no model.
strip_physical() {
    grep -vE '^\s*\S+\s+\S+\s*\(\s*\);\s*$' "$1" >"$2"
}

summary=()
failed=0
for level in kdet_part kdet_top; do
    dir=$out/$level
    rm -rf "$dir"
    mkdir -p "$dir"
    strip_physical "$part_netlist" "$dir/kdet_part.v"
    netlists=( "$dir/kdet_part.v" )
    define=()
    if [[ $level == kdet_top ]]; then
        strip_physical "$top_netlist" "$dir/kdet_top.v"
        netlists=( "$dir/kdet_top.v" "$dir/kdet_part.v" )
        define=( +define+KDET_SCAN_TOP )
    fi

    # chains as the netlist connects them
    KDET_SCAN_DESIGN=$level KDET_SCAN_CHAINS=$dir/chains.txt KDET_SCAN_NETLISTS="${netlists[*]}" \
        KDET_SCAN_LIBERTY="${libraries[*]}" \
        sta -no_splash -threads $threads -exit scripts/scan_shift.tcl >"$dir/trace.log" 2>&1
    grep -E '^(chain|FAIL|scan trace)' "$dir/trace.log" | sed "s/^/$level /"
    if [[ ! -s $dir/chains.txt ]]; then
        failed=1
        summary+=( "$level: chains do not trace, see $dir/trace.log" )
        continue
    fi

    # shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
        -j $threads --top-module kdet_scan_tb "${define[@]}" -Mdir "$dir/obj" -o scan_sim -CFLAGS -O1 \
        "$out/cells.v" "$out/icg.sv" rtl/models/*.sv "${netlists[@]}" tb/kdet_scan_tb.sv >"$dir/build.log" 2>&1
    if [[ ! -x $dir/obj/scan_sim ]]; then
        failed=1
        summary+=( "$level: the simulation does not build, see $dir/build.log" )
        continue
    fi
    "$dir/obj/scan_sim" +chains="$dir/chains.txt" >"$dir/sim.log" 2>&1
    grep -E '^(chain|SCAN)' "$dir/sim.log" | sed "s/^/$level /"
    read -r count shortest longest < <(awk 'NR == 1 || $2 < low {low = $2} $2 > high {high = $2} END {print NR, low, high}' "$dir/chains.txt")
    if grep -q '^SCAN PASS$' "$dir/sim.log"; then
        summary+=( "$level: $count chains of $shortest to $longest flops shift" )
    else
        failed=1
        summary+=( "$level: $(grep -m1 '^SCAN' "$dir/sim.log" || echo "the simulation stopped, see $dir/sim.log")" )
    fi
done

verdict=PASS
[[ $failed -eq 0 ]] || verdict=FAIL
(IFS=';'; echo "SCAN_SHIFT $verdict:${summary[*]/#/ }")
exit $failed
