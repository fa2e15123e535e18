#!/bin/bash
# the project's test command: every check that CI runs, with one closing line
set -u
steps="ci-signoff-lane ci-signoff-lane-final ci-signoff-lane-1g ci-signoff-top ci-place ci-early-lane ci-early-top"
passed=0
failed=0
for step in $steps; do
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "step $step FAILED in $(( $(date +%s) - start )) s"
  fi
done
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
