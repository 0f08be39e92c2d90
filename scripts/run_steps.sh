#!/usr/bin/env bash
# Run named check steps and count them
#
# Usage: run_steps.sh LOG_DIR NAME=COMMAND [NAME=COMMAND ...]

set -uo pipefail
log_dir=$1
shift
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()
open_steps=0
open_names=()

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  echo "=== step $name: $command"
  start=$(date +%s)
  # A sign-off that exits 0 with SIGNOFF OPEN is not signed off, so it
  # counts apart from the passed steps
  if bash -o pipefail -c "$command" > "$log_dir/$name.log" 2>&1; then
    verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log_dir/$name.log" | tail -n 1)
    if [ "$verdict" = "SIGNOFF OPEN" ]; then
      result=OPEN
      open_steps=$((open_steps + 1))
      open_names+=("$name")
      grep -E '^(OPEN|FAIL) ' "$log_dir/$name.log"
    else
      result=PASS
      passed=$((passed + 1))
    fi
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("$name")
    tail -n 30 "$log_dir/$name.log"
  fi
  echo "=== step $name: $result in $(( $(date +%s) - start )) s (log $log_dir/$name.log)"
done

# Summarize in the plain form that CI reads
if [ "$open_steps" -gt 0 ]; then
  echo "open steps: ${open_names[*]}"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $open_steps open, $failed failed"
[ "$failed" -eq 0 ] && [ "$open_steps" -eq 0 ]
