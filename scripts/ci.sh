#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${JOBS:-8}"
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
  fi
  tail -n 25 "$log"
}

for command in signoff make python3 verilator openroad yosys; do
  command -v "$command" > /dev/null || { echo "missing command: $command"; exit 1; }
done

# BENCHES AND SIGN-OFF OF THE SOURCES
# The planted faults are RTL changes that the same benches catch at both grades, so CI
# plants them at 115 MHz only; the release's sign-off runs plant them at both.
step signoff_evb_beam signoff run signoff/evb_beam.toml -j "$jobs" --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci/evb_beam
step signoff_puppis_evb signoff run signoff/puppis_evb.toml -j "$jobs" --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci/puppis_evb
step signoff_evb_beam_125 signoff run signoff/evb_beam_125.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/ci/evb_beam_125
step signoff_puppis_evb_125 signoff run signoff/puppis_evb_125.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/signoff/ci/puppis_evb_125

# CHECKERS AT THE SRAM PINS, UNKNOWN STROBE IN THE BENCH, SIGN-OFF'S SPEF LOOKUP
step bench_cases make check-macro-pins check-strobe-unknown-case check-signoff-spef-case check-reset-crossings

# PARTITION FLOW TO GLOBAL PLACEMENT, FLOORPLAN CHECK, EQUIVALENCE
step flow_evb_beam make ci-flow
step early_evb_beam signoff run signoff/evb_beam.toml -j "$jobs" --early build/evb_beam/3_place.def --out build/signoff/ci/evb_beam.early
step early_evb_beam_125 signoff run signoff/evb_beam_125.toml -j "$jobs" --early build/evb_beam/3_place.def --out build/signoff/ci/evb_beam_125.early

# TOP: SYNTHESIS, PARTITION VIEWS, CONSTRAINTS, PLACEMENT AND FLOORPLAN, OWN CHECKS
step views_evb_beam make synth-top abstract antenna-lef-case
step early_puppis_evb signoff run signoff/puppis_evb.toml -j "$jobs" -D beam_views=build/evb_beam/views --early build/synth/puppis_evb/puppis_evb.v --out build/signoff/ci/puppis_evb.early
step early_puppis_evb_125 signoff run signoff/puppis_evb_125.toml -j "$jobs" -D beam_views=build/evb_beam/views --early build/synth/puppis_evb/puppis_evb.v --out build/signoff/ci/puppis_evb_125.early
step floorplan_puppis_evb make top-place check-top-floorplan TOP_FLOORPLAN_STAGES=3_place
step tm2_check_cases make test-tm2-check
step level_check_cases make check-ir-levels-case check-top-floorplan-case check-handoff-lef-case cell-count-case \
  repair-breakdown-case check-spares-case antenna-strict-case repair-breakdown-antenna-case pin-diode-class-case
step own_check_cases make check-cases

# ECO STAGE: THE PARTITION ROUTED, AND BOTH KINDS ON THEIR BAD CASES
step eco_cases make finish eco-case-bad eco-hold-case-bad check-base-case

echo
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
