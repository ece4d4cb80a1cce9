#!/usr/bin/env bash
# Each argument is a lane: targets that run in order, one make call each. Lanes run side by side.
set -u

logs=${CI_LOGS:-build/ci/logs}
make_cmd=${MAKE:-make}
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.result "$logs/summary.txt.new"

run_lane() {
    local target start status
    for target in $1; do
        start=$(date +%s)
        $make_cmd --no-print-directory "$target" > "$logs/$target.log" 2>&1
        status=$?
        echo "$status $(( $(date +%s) - start ))" > "$logs/$target.result"
    done
}

# RUN
started=$(date +%s)
pids=()
for lane in "$@"; do
    [ -n "${lane// /}" ] || continue
    run_lane "$lane" &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid"; done

# REPORT
passed=0
failed=0
for lane in "$@"; do
    for target in $lane; do
        if [ -f "$logs/$target.result" ]; then
            read -r status seconds < "$logs/$target.result"
        else
            status=missing
            seconds=0
        fi
        echo "=== $target"
        tail -15 "$logs/$target.log" 2>/dev/null
        if [ "$status" = 0 ]; then
            passed=$((passed + 1))
            printf 'PASS  %-22s %5d s\n' "$target" "$seconds" >> "$logs/summary.txt.new"
        else
            failed=$((failed + 1))
            printf 'FAIL  %-22s %5d s  (exit %s, log %s)\n' "$target" "$seconds" "$status" "$logs/$target.log" >> "$logs/summary.txt.new"
        fi
    done
done
echo
cat "$logs/summary.txt.new"
mv "$logs/summary.txt.new" "$logs/summary.txt"
echo "total $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
