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

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  echo "=== step $name: $command"
  start=$(date +%s)
  if bash -o pipefail -c "$command" > "$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("$name")
    tail -n 30 "$log_dir/$name.log"
  fi
  echo "=== step $name: $result in $(( $(date +%s) - start )) s (log $log_dir/$name.log)"
done

# Summarize in the plain form that CI reads
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
