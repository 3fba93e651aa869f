#!/usr/bin/env bash
# Runs each make target in turn, goes on after a failure, and ends with the tally.
set -u
passed=0
failed=0
failed_names=()
for target in "$@"; do
    echo "=== make $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== PASS $target ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$target")
        echo "=== FAIL $target ($(( $(date +%s) - start )) s)"
    fi
done
[[ $failed -eq 0 ]] || echo "failed: ${failed_names[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
