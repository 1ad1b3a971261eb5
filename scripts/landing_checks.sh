#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NUM_CORES=${NUM_CORES:-8}

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

step "installed tools" make --no-print-directory tools-check
step "SRAM views without power" make --no-print-directory sram-power-views

step "sign-off of the sources" signoff run -j "${SIGNOFF_CORES:-5}" --out build/signoff/sources signoff/bsa.toml --only lock,design,bench,coverage,mutants
step "reference model" python3 -m pytest -q tests/test_bsa_ref.py
step "power-down and power-up simulation" make --no-print-directory power-sim
step "memory BIST simulation" make --no-print-directory bist-sim
step "no unknown output after reset" make --no-print-directory xcheck-sim

step "partition flow to placement" make place-bsa_acc
step "partition constraints and placement" make check-bsa_acc
step "partition netlist equal to the rtl" make prove-bsa_acc
step "equivalence refuses a changed partition netlist" make prove-fault-bsa_acc

partition_def=build/bsa_acc/flow/results/asap7/bsa_acc/base/3_place.def
step "early sign-off of the partition" signoff run --out build/signoff/early-bsa_acc signoff/bsa_acc.toml --early "$partition_def"
step "power intent loads on the netlists" make --no-print-directory upf-check
step "early sign-off of the top" bash -c 'make synth-bsa && signoff run --out build/signoff/early-bsa signoff/bsa.toml --early build/bsa/synth/bsa.v'

# the floorplan check must also be seen to fail on a layout with known faults
faults_fail() {
  local report
  report=$(python3 scripts/check_floorplan.py --level bsa_acc --def tests/cases/floorplan_faults.def)
  local status=$?
  echo "$report"
  [ "$status" -eq 1 ] && grep -q "^FAIL keep-out" <<<"$report" && grep -q "^FAIL macro orientation" <<<"$report" \
    && grep -q "^FAIL pin sides" <<<"$report"
}
step "floorplan check fails on faults" faults_fail
step "scan chain trace refuses broken chains" make --no-print-directory scan-cases
step "sram views without power refuse a broken file" bash -c \
  '! python3 scripts/sram_power_views.py tests/cases/sram_power_unbalanced.lib build/views/unbalanced.lib'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
