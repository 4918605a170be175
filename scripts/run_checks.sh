#!/usr/bin/env bash
# Run make targets and print one summary line. Each argument is a lane of
# targets joined by commas: the targets of a lane run in order, going on after a
# failure, and the lanes run side by side. A target named in KNOWN_FAIL is a
# listed known issue: its failure is reported but does not fail the run, and its
# passing fails the run so the list is kept true.
set -uo pipefail
[ "$#" -gt 0 ] || { echo "no check was given"; exit 1; }
logs=$(mktemp -d)
trap 'rm -rf "$logs"' EXIT

run_lane() {
  local target start
  for target in ${1//,/ }; do
    start=$(date +%s)
    if make --no-print-directory "$target" > "$logs/$target.log" 2>&1; then
      echo "passed $(( $(date +%s) - start ))" > "$logs/$target.result"
    else
      echo "failed $(( $(date +%s) - start ))" > "$logs/$target.result"
    fi
  done
}

for lane in "$@"; do
  run_lane "$lane" &
done
wait

passed=0
failed=0
known=0
failures=()
for lane in "$@"; do
  for target in ${lane//,/ }; do
    listed=0
    for name in ${KNOWN_FAIL:-}; do [ "$name" = "$target" ] && listed=1; done
    echo "=== $target"
    cat "$logs/$target.log" 2>/dev/null
    read -r verdict seconds < "$logs/$target.result" || { verdict=failed; seconds=0; }
    if [ "$verdict" = passed ] && [ "$listed" = 1 ]; then
      failed=$((failed + 1))
      failures+=("$target (passed, but listed as a known failure)")
      echo "=== $target passed but is listed as a known failure"
    elif [ "$verdict" = passed ]; then
      passed=$((passed + 1))
      echo "=== $target passed in $seconds s"
    elif [ "$listed" = 1 ]; then
      known=$((known + 1))
      echo "=== $target FAILED in $seconds s, a listed known issue"
    else
      failed=$((failed + 1))
      failures+=("$target")
      echo "=== $target FAILED in $seconds s"
    fi
  done
done
[ "$failed" -eq 0 ] || echo "failed targets: ${failures[*]}"
echo "known failures, listed in the README: $known"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
