#!/usr/bin/env bash
# Runs each named make target, keeps going after a failure, and tallies them.
set -u

log_dir=build/checks
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"$log_dir/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    printf '%-28s %s  %4ds\n' "$target" "$result" $(( $(date +%s) - start ))
    if [ "$result" = FAIL ]; then
        tail -n 25 "$log_dir/$target.log" | sed 's/^/    /'
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
