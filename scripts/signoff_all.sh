#!/bin/bash
# The whole release, run by 'make signoff': both levels to GDS with their ECO
# stages, the sign-off command at both levels, every project target script, the
# scan shift, the four-state run and the hand-off views.
#
# Steps that read the same results run side by side in three phases, within
# the machine's 15 cores:
#   1. the partition's layout and ECO (6 threads),
#      beside the four-state run (RTL simulation, one thread);
#   2. the top's layout and ECO (8 threads, 14 in detailed routing), beside
#      the partition's sign-off run and its target scripts, which only read
#      the partition's final results and end before the top's detailed route;
#   3. the top's sign-off run, beside the top's target scripts and, one after
#      the other, the scan shift runs and the hand-off views.
# Only the steps of one group of phase 1 and 2 and the last group of phase 3
# go through make's stage rules, which rewrite key files, so no two of them
# run at once. Every step runs, even after a failed one, and the script fails
# at the end if any step failed. A sign-off run counts as passed only with
# SIGNOFF PASS, which its make rule checks.
set -u
logs=${SIGNOFF_LOGS:-build/release}
make=${MAKE:-make}
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs/summary.txt"

step() {
    local name=$1 start result verdict
    start=$(date +%s)
    if $make --no-print-directory "$name" > "$logs/$name.log" 2>&1; then result=pass; else result=FAIL; fi
    verdict=$(grep -h '^SIGNOFF ' "$logs/$name.log" | tail -n 1)
    printf '%-22s %-5s %4d min  %s %s\n' "$name" "$result" $((($(date +%s) - start) / 60)) \
        "$logs/$name.log" "$verdict" | tee -a "$logs/summary.txt"
}

# The steps of a group run one after the other.
group() {
    local name
    for name in "$@"; do step "$name"; done
}

phase() {
    echo "phase $1 started $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$logs/summary.txt"
}

phase 1
group final-srx_port eco-srx_port &
group fourstate &
wait

phase 2
group final-tislit_srx eco-tislit_srx &
group signoff-srx_port &
group deskew-latency gray-buses clocks-srx_port ir-drop-srx_port slvt-share-srx_port \
    start-utilization m6-reservation &
wait

phase 3
group signoff-tislit_srx &
group clocks-tislit_srx ir-drop-tislit_srx flat-timing slvt-share-tislit_srx channels &
group scan-shift-srx_port scan-shift-tislit_srx handoff &
wait

echo "ended $(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a "$logs/summary.txt"
steps=$(grep -c -E '^[a-z0-9_-]+ +(pass|FAIL) ' "$logs/summary.txt")
failed=$(grep -c -E '^[a-z0-9_-]+ +FAIL ' "$logs/summary.txt")
expected=22
echo "$failed of $steps steps failed"
if [ "$steps" -ne "$expected" ]; then
    echo "$steps steps reported, $expected expected"
    exit 1
fi
test "$failed" -eq 0
