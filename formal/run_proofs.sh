#!/usr/bin/env bash
# Mutant equivalence proofs

set -uo pipefail
work=${1:?usage: run_proofs.sh WORK_DIR [M91_PATCH [M97_PATCH [M98_PATCH]]]}
formal=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$formal")
m91_patch=$(realpath "${2:-$formal/m91/mutation.patch}")
m97_patch=$(realpath "${3:-$formal/m97/mutation.patch}")
m98_patch=$(realpath "${4:-$formal/m98/mutation.patch}")

fail() {
  echo "check-mutant-proofs: $*"
  echo "check-mutant-proofs: FAIL"
  exit 1
}

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 patch timeout realpath; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
echo "check-mutant-proofs: $(sby --version), $(yosys -V | cut -d' ' -f1-2), $(yices-smt2 --version | head -n 1)"

# Turn every gated clock into a load enable on clk: enable_gates DIR
enable_gates() {
  local dir=$1
  sed -i -E -e 's/always_ff @\(posedge (\w+)\) begin/always_ff @(posedge clk) if (\1) begin/' \
    -e 's/always_ff @\(posedge clk\) if \(clk\) begin/always_ff @(posedge clk) begin/' "$dir"/*.sv

  # Give the multiplier the clock that its gates now enable
  if [ -f "$dir/spf_stripe_mul.sv" ]; then
    sed -i -E 's/^(  input  logic +)gclk_r2,$/\1clk,\n&/' "$dir/spf_stripe_mul.sv"
    sed -i -E 's/^( *)spf_stripe_mul u_mul \($/&\n\1  .clk(clk),/' "$dir/spf_stripe_pe.sv"
    grep -q -E '^  input  logic +clk,$' "$dir/spf_stripe_mul.sv" || return 1
    grep -q -E '^ +\.clk\(clk\),$' "$dir/spf_stripe_pe.sv" || return 1
  fi

  # Check that no flop is left on another clock
  ! grep -n -E '@\((pos|neg)edge' "$dir"/*.sv | grep -v -E 'always_ff @\(posedge clk\)( if \(\w+\))? begin'
}

# Patch one RTL file and rename its module with a _mutant suffix: make_mutant DIR PATCH
make_mutant() {
  local dir=$1 patch=$2 file module
  [ -f "$patch" ] || { echo "check-mutant-proofs: no patch $patch"; return 1; }
  file=$(grep '^+++ ' "$patch" | sed -E 's/^\+\+\+ b\/([^[:space:]]+).*/\1/' | sort -u)
  case "$file" in
    rtl/spf_stripe.sv | rtl/spf_fabric_ctl_chain.sv) ;;
    *)
      echo "check-mutant-proofs: $patch must change rtl/spf_stripe.sv or rtl/spf_fabric_ctl_chain.sv alone"
      return 1
      ;;
  esac
  module=$(basename "$file" .sv)
  mkdir -p "$dir/rtl"
  cp "$root/$file" "$dir/rtl/"
  patch -d "$dir" -p1 --fuzz=0 --batch --no-backup-if-mismatch < "$patch" || return 1
  enable_gates "$dir/rtl" || return 1
  sed -E "s/^module $module\$/module ${module}_mutant/" "$dir/$file" > "$dir/${module}_mutant.sv"
  [ "$(grep -c "^module ${module}_mutant\$" "$dir/${module}_mutant.sv")" -eq 1 ]
}

# Prepare the work folder
echo "check-mutant-proofs: preparing $work"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/m91" "$work/m102" "$work/m97" "$work/m98"
cp "$root"/rtl/*.sv "$work/rtl/"
enable_gates "$work/rtl" || fail "clock gate conversion failed"
cp "$formal/icg_enable.sv" "$formal/top_reset.sv" "$work/rtl/"
cp "$formal/stripe_pairs.svh" "$work/"
cp "$formal"/m91/m91.sby "$formal"/m91/miter.sv "$work/m91/"
cp "$formal"/m102/m102.sby "$formal"/m102/miter.sv "$work/m102/"
cp "$formal"/m97/m97.sby "$formal"/m97/miter.sv "$work/m97/"
cp "$formal"/m98/m98.sby "$formal"/m98/miter.sv "$work/m98/"

echo "check-mutant-proofs: mutant 91 from $m91_patch"
make_mutant "$work/m91/mutant" "$m91_patch" || fail "cannot make mutant 91"
make_mutant "$work/m91/control" "$formal/m91/control.patch" || fail "cannot make the control copy of 91"
make_mutant "$work/m102/mutant" "$formal/m102/mutation.patch" || fail "cannot make mutant 102"
echo "check-mutant-proofs: mutant 97 from $m97_patch, mutant 98 from $m98_patch"
make_mutant "$work/m97/mutant" "$m97_patch" || fail "cannot make mutant 97"
make_mutant "$work/m98/mutant" "$m98_patch" || fail "cannot make mutant 98"

# Each job has its own limit in its sby file. This guard only stops a run that
# hangs outside the solver.
guard=2400
passed=0
failed=0

# Run one sby task and compare its result: run_job PROOF TASK EXPECT [STEP]
run_job() {
  local proof=$1 task=$2 expect=$3 step=${4:-}
  local log="$work/$proof/${task}.log"
  local start result got_step
  echo "=== $proof $task: expecting $expect${step:+ at step $step}"
  start=$(date +%s)
  (cd "$work/$proof" && timeout --kill-after=30 "$guard" sby -f "$proof.sby" "$task") 2>&1 | tee "$log"
  result=$(grep -o -E 'DONE \([A-Z]+, rc=[0-9]+\)' "$log" | tail -n 1 | sed -E 's/DONE \(([A-Z]+),.*/\1/')
  got_step=$(grep -E 'summary: +failed assertion' "$log" | head -n 1 | grep -o -E 'step [0-9]+$' | cut -d' ' -f2)
  result=${result:-NONE}
  if [ "$result" = "$expect" ] && [ "$step" = "$got_step" ]; then
    passed=$((passed + 1))
    echo "=== $proof $task: $result${got_step:+ at step $got_step} as expected in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== $proof $task: $result${got_step:+ at step $got_step}, expected $expect${step:+ at step $step}," \
      "in $(( $(date +%s) - start )) s (log $log)"
  fi
}

# Proofs, then the control runs that must fail
run_job m91 proof PASS
run_job m91 control FAIL 7
run_job m102 proof PASS
run_job m102 control FAIL 6
run_job m97 proof PASS
run_job m97 control FAIL 27
run_job m98 proof PASS
run_job m98 control FAIL 72

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ]; then
  echo "check-mutant-proofs: PASS"
else
  echo "check-mutant-proofs: FAIL"
  exit 1
fi
