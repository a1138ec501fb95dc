#!/usr/bin/env bash
# Clock tree over every level, from the sessions of flat_timing.sh
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scripts/flat
failed=0
reasons=()
figures=()
if [[ -s $out/stopped.txt ]]; then
    failed=1
    mapfile -t reasons <"$out/stopped.txt"
fi

sessions=( "$out"/{func,shift}_{SS,FF} )
sessions+=( $(ls -d "$out"/part_* 2>/dev/null | grep -v '\.log$') )
for dir in "${sessions[@]}"; do
    session=$(basename "$dir")
    results=$dir/results.txt
    if ! grep -q '^complete 1$' "$results" 2>/dev/null; then
        failed=1
        reasons+=( "$session was not timed" )
        continue
    fi
    while read -r _ message; do
        failed=1
        reasons+=( "$session: $message" )
    done < <(grep -E '^(problem|clock_problem) ' "$results")

    # clock GROUP registers min mean max spread, in ps of late arrival
    awk -v session="$session" '
        $1 == "clock" {printf "%-14s %-8s %-9s %6d registers  insertion %8.1f %8.1f %8.1f  skew %7.1f\n", session, $2, $3, $4, $5, $6, $7, $8}
        $1 == "tree" {printf "%-14s %-8s tree of %d pins, %d buffers and inverters\n", session, $2, $3, $4}
        $1 == "slew_limit" && $3 == "none" {printf "%-14s %-8s no clock-path slew limit in the SDC\n", session, $2}
        $1 == "slew" {printf "%-14s %-8s worst clock-tree slew %.1f ps at %s, %d of %d pins over the limit\n", session, $2, $3, $6, $4, $5}
    ' "$results"

    while read -r clock worst over pins limit; do
        if [[ $over -gt 0 ]]; then
            failed=1
            reasons+=( "$session: $over of $pins $clock tree pins over $limit ps, worst $worst ps" )
        fi
    done < <(awk '$1 == "slew_limit" {limit[$2] = $3} $1 == "slew" {print $2, $3, $4, $5, limit[$2]}' "$results")
done

# figures: the widest spread over all registers of each clock, and its session
while read -r clock skew low high count session; do
    figures+=( "$clock skew $skew ps, insertion $low to $high ps over $count registers ($session)" )
done < <(for dir in "$out"/{func,shift}_{SS,FF}; do
             awk -v session="$(basename "$dir")" '$1 == "clock" && $3 == "registers" {print $2, $8, $5, $7, $4, session}' "$dir/results.txt" 2>/dev/null
         done | sort -k1,1 -k2,2gr | awk '!seen[$1]++')
limits=$(cat "${sessions[@]/%//results.txt}" 2>/dev/null | awk '$1 == "slew_limit" && $3 != "none" {print $2 " " $3 " ps"}' | sort -u | paste -sd, -)
figures+=( "clock-path slew limit: ${limits:-none set}" )

if [[ $failed -eq 0 ]]; then
    (IFS=';'; echo "CLOCK_TREE PASS:${figures[*]/#/ }")
else
    (IFS=';'; echo "CLOCK_TREE FAIL:${figures[*]/#/ };${reasons[*]/#/ }")
fi
exit $failed
