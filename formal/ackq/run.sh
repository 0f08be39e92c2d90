#!/usr/bin/env bash
# Proof that the acknowledge queue behaves as a plain queue of its depth, and
# a control run in which a queue that loads its head from the store one pop
# too early must fail

set -uo pipefail
work=${1:?usage: run.sh WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "check-ackq-proof: $*"
  echo "check-ackq-proof: FAIL"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

rm -rf "$work"
mkdir -p "$work/rtl" "$work/control" "$work/ackq"
cp "$root/rtl/spf_fabric_ackq.sv" "$work/rtl/"
cp "$here/ackq.sby" "$here/miter.sv" "$work/ackq/"

# The control queue takes the head from the store at a pop that leaves the
# store empty, instead of the entry being pushed
sed -e "s/assign from_store = pop \&\& (count > COUNT_BITS'(1));/assign from_store = pop \&\& (count > COUNT_BITS'(0));/" \
  "$root/rtl/spf_fabric_ackq.sv" > "$work/control/spf_fabric_ackq.sv"
cmp -s "$work/rtl/spf_fabric_ackq.sv" "$work/control/spf_fabric_ackq.sv" && fail "the control edit did not apply"

# Run one task and compare its verdict with the expected one: run_task TASK EXPECT
status=0
run_task() {
  local task=$1 expect=$2 log="$work/ackq_$1.log" verdict
  (cd "$work/ackq" && timeout --kill-after=30 1200 sby -f ackq.sby "$task") > "$log" 2>&1
  verdict=$(grep -o -E 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$log" | tail -n 1 | sed 's/DONE (//')
  [ -n "$verdict" ] || verdict=NONE
  if [ "$verdict" = "$expect" ]; then
    echo "check-ackq-proof: $task $verdict as expected"
  else
    echo "check-ackq-proof: $task gave $verdict, expected $expect (log $log)"
    status=1
  fi
}

run_task proof PASS
run_task control FAIL
if [ "$status" -ne 0 ]; then
  echo "check-ackq-proof: FAIL"
  exit 1
fi
echo "check-ackq-proof: PASS"
