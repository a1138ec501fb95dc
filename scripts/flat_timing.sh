#!/usr/bin/env bash
# Flat timing of kdet_top with its partitions linked in
# Usage: scripts/flat_timing.sh sessions|report (inputs from own_checks.mk)
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scripts/flat
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
modes=(func shift)
corners=(SS FF)
threads=4

# A session that cannot run leaves its reason for both reports.
stop() {
    echo "FAIL $*"
    echo "$*" >>"$out/stopped.txt"
    return 1
}

# sign-off's parasitics of a corner, or the flow's extraction in their place
spef() {
    local dir=$1 flow=$2 corner=$3
    if [[ ! -s $dir/$corner.spef && -n $flow && -s $flow ]]; then
        echo "note: $flow stands in for $dir/$corner.spef" >&2
        echo "$flow"
    else
        echo "$dir/$corner.spef"
    fi
}

sessions() {
    local part_netlist=${KDET_PART_NETLIST:-} top_netlist=${KDET_TOP_NETLIST:-}
    local top_sdc=${KDET_TOP_SDC:-constraints/kdet_top.sdc} part_sdc=${KDET_PART_SDC:-constraints/kdet_part.sdc}
    rm -rf "$out"
    mkdir -p "$out/liberty"
    for netlist in "$part_netlist" "$top_netlist"; do
        if [[ -z $netlist || ! -s $netlist ]]; then
            stop "netlist '$netlist' is missing"
            return 1
        fi
    done

    local flavours macros
    flavours=$(grep -ohE '_ASAP7_75t_(SL|L|R)\b' "$part_netlist" "$top_netlist" | sort -u | sed 's/_ASAP7_75t_//')
    macros=$(grep -ohE '^\s*fake(ram|regfile)_[0-9x]+\b' "$part_netlist" "$top_netlist" | tr -d ' ' | sort -u)
    local part_macros
    part_macros=$(grep -ohE '^\s*fake(ram|regfile)_[0-9x]+\b' "$part_netlist" | tr -d ' ' | sort -u)

    for corner in "${corners[@]}"; do
        local libraries=()
        for flavour in $flavours; do
            local vt=${flavour}VT
            local found=( "$kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
                          "$kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
                          "$kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
                          "$kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz" )
            local sequential=$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            for library in "${found[@]}" "$sequential"; do
                [[ -f $library ]] || { stop "$library is missing"; return 1; }
            done
            # OpenSTA passes no rising edge through an ICG whose ENA or SE is
            # held at 1 (shift mode), because of the condition on its falling
            # arc, so the registers behind it would go untimed. The copy drops
            # that condition.
            perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$sequential" \
                >"$out/liberty/$(basename "$sequential")"
            found+=( "$out/liberty/$(basename "$sequential")" )
            libraries+=( "${found[@]}" )
        done
        local macro_libraries=()
        for macro in $macros; do
            [[ -f $kit/$macro.lib ]] || { stop "no Liberty for $macro"; return 1; }
            macro_libraries+=( "$kit/$macro.lib" )
        done

        # both sides of each net across a partition's edge, as one net
        local top_spef part_spef
        top_spef=$(spef "${KDET_TOP_PARASITICS:-}" "${KDET_TOP_FLOW_SPEF:-}" "$corner")
        part_spef=$(spef "${KDET_PART_PARASITICS:-}" "${KDET_PART_FLOW_SPEF:-}" "$corner")
        if ! python3 scripts/spef_crossing.py "$top_spef" "$part_spef" kdet_part "$out/crossing_$corner.spef" \
            >"$out/crossing_$corner.log" 2>&1; then
            rm -f "$out/crossing_$corner.spef"
            stop "the crossing nets' parasitics at $corner were not joined, see $out/crossing_$corner.log"
        fi

        for mode in "${modes[@]}"; do
            local dir=$out/${mode}_$corner
            echo "flat timing: $mode $corner"
            KDET_DESIGN=kdet_top KDET_PARTITION=kdet_part KDET_MODE=$mode KDET_CORNER=$corner KDET_OUT=$dir \
                KDET_LIBERTY="${libraries[*]}" KDET_MACRO_LIBERTY="${macro_libraries[*]}" \
                KDET_NETLISTS="$part_netlist $top_netlist" KDET_SDC=$top_sdc \
                KDET_PARTITION_SPEF=$part_spef KDET_SPEF=$top_spef KDET_CROSSING_SPEF=$out/crossing_$corner.spef \
                KDET_SLACK=1 sta -no_splash -threads $threads -exit scripts/flat_timing.tcl >"$out/${mode}_$corner.log" 2>&1
            grep -q '^complete 1$' "$dir/results.txt" 2>/dev/null || stop "$mode $corner stopped, see $out/${mode}_$corner.log"

            # The partition's own clock-path slew limit, if its SDC sets one,
            # is judged on the partition alone.
            if grep -q -- '-clock_path' "$part_sdc"; then
                local part_libraries=()
                for macro in $part_macros; do
                    part_libraries+=( "$kit/$macro.lib" )
                done
                KDET_DESIGN=kdet_part KDET_PARTITION=kdet_part KDET_MODE=$mode KDET_CORNER=$corner KDET_OUT=$out/part_${mode}_$corner \
                    KDET_LIBERTY="${libraries[*]}" KDET_MACRO_LIBERTY="${part_libraries[*]}" \
                    KDET_NETLISTS="$part_netlist" KDET_SDC=$part_sdc \
                    KDET_PARTITION_SPEF= KDET_SPEF=$(spef "${KDET_PART_PARASITICS:-}" "${KDET_PART_FLOW_SPEF:-}" "$corner") \
                    KDET_SLACK=0 sta -no_splash -threads $threads -exit scripts/flat_timing.tcl >"$out/part_${mode}_$corner.log" 2>&1
                grep -q '^complete 1$' "$out/part_${mode}_$corner/results.txt" 2>/dev/null || stop "kdet_part $mode $corner stopped, see $out/part_${mode}_$corner.log"
            fi
        done
    done
    [[ ! -s $out/stopped.txt ]]
}

report() {
    local failed=0 reasons=() worst_setup="" worst_hold="" setup_at="" hold_at=""
    if [[ -s $out/stopped.txt ]]; then
        failed=1
        mapfile -t reasons <"$out/stopped.txt"
    fi
    printf '%-6s %-3s %10s %10s   %s\n' mode cor setup_ps hold_ps "setup and hold by class (top, inside, boundary)"
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            local results=$out/${mode}_$corner/results.txt
            if ! grep -q '^complete 1$' "$results" 2>/dev/null; then
                failed=1
                reasons+=( "$mode $corner was not timed" )
                continue
            fi
            local setup hold classes
            setup=$(awk '$1 == "setup" {printf "%.1f", $2}' "$results")
            hold=$(awk '$1 == "hold" {printf "%.1f", $2}' "$results")
            classes=$(awk '$1 ~ /^(setup|hold)-/ {printf "%s %s  ", $1, $2} $1 == "crossing" {printf "crossing nets %s  ", $2}' "$results")
            printf '%-6s %-3s %10s %10s   %s\n' "$mode" "$corner" "$setup" "$hold" "$classes"
            while read -r _ message; do
                failed=1
                reasons+=( "$mode $corner: $message" )
            done < <(grep '^problem ' "$results")
            if [[ -z $setup || -z $hold ]] || awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s > 1e20 || h > 1e20)}'; then
                failed=1
                reasons+=( "$mode $corner: no constrained path" )
                continue
            fi
            if [[ -z $worst_setup ]] || awk -v a="$setup" -v b="$worst_setup" 'BEGIN {exit !(a < b)}'; then
                worst_setup=$setup
                setup_at="$mode $corner"
            fi
            if [[ -z $worst_hold ]] || awk -v a="$hold" -v b="$worst_hold" 'BEGIN {exit !(a < b)}'; then
                worst_hold=$hold
                hold_at="$mode $corner"
            fi
            if awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s < 0 || h < 0)}'; then
                failed=1
                reasons+=( "$mode $corner: negative slack" )
            fi
        done
    done
    for corner in "${corners[@]}"; do
        [[ -s $out/crossing_$corner.log ]] && echo "$corner: $(tail -1 "$out/crossing_$corner.log")"
    done
    local figure="no slack figure"
    if [[ -n $worst_setup ]]; then
        figure="worst setup $worst_setup ps ($setup_at), worst hold $worst_hold ps ($hold_at)"
    fi
    if [[ $failed -eq 0 ]]; then
        echo "FLAT_TIMING PASS: $figure"
    else
        (IFS=';'; echo "FLAT_TIMING FAIL: $figure;${reasons[*]/#/ }")
    fi
    return $failed
}

case ${1:-} in
    sessions) sessions ;;
    report) report ;;
    *) echo "usage: $0 sessions|report"; exit 2 ;;
esac
