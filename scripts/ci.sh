#!/usr/bin/env bash
# Landing checks, in the order of their cost
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s; last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   /'
  fi
}

# A sign-off run passes here with SIGNOFF PARTIAL, whose only open items
# stand in the pending lists; its exit status says so.
verdict() {
  signoff run signoff/cieza_ifu.toml "$@"
}

# The sign-off configuration names the run-time copies of the memory views.
step kit make kit
step memory-pins make check-memory-pins
step function verdict --only lock,design,bench,coverage,mutants --out "$out/function"
step reset-clears make check-reset-clears
step synthesis make synth
step layout make gds report
# The floorplan check passes here when each item that it fails stands in
# signoff/pending as floorplan.ITEM, with its figure.
floorplan() {
  make check-floorplan > "$out/floorplan.full.log" 2>&1
  local status=$?
  cat "$out/floorplan.full.log"
  grep -q '^floorplan check:' "$out/floorplan.full.log" || return 1
  [ "$status" -eq 0 ] && return 0
  local missing=0
  for item in $(awk '/^FAIL/ {print $2}' "$out/floorplan.full.log"); do
    if grep -q "^floorplan\.$item[[:space:]]" signoff/pending; then
      echo "listed: floorplan.$item"
    else
      echo "not listed in signoff/pending: floorplan.$item"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ]
}
step floorplan floorplan
# The clock bounds at ss on the routed layout pass here when each bound that
# the report misses stands in signoff/pending as clocks-bound.ITEM, with its
# figure. The database goes by its full path, so that make takes it as the
# layout step left it and never lays it out again.
clock_bounds() {
  make check-clocks-routed CHECK_ROUTED_CORNERS=slow CHECK_ROUTED_DB="$PWD/build/layout/final.odb" \
    > "$out/clocks.full.log" 2>&1
  local status=$?
  cat "$out/clocks.full.log"
  grep -q '^clock report: ss corner' "$out/clocks.full.log" || return 1
  [ "$status" -eq 0 ] && return 0
  local items
  items=$(awk '/^FAIL/ {print $2}' "$out/clocks.full.log")
  [ -n "$items" ] || return 1
  local missing=0
  for item in $items; do
    if grep -q "^clocks-bound\.$item[[:space:]]" signoff/pending; then
      echo "listed: clocks-bound.$item"
    else
      echo "not listed in signoff/pending: clocks-bound.$item"
      missing=1
    fi
  done
  [ "$missing" -eq 0 ]
}
step clocks clock_bounds
step early verdict --early build/layout/9_detail_place.def --out "$out/early"
# The routed layout: unconstrained endpoints, constraints that match nothing,
# illegal macros, unconnected supplies, unrouted nets, router violations and
# negative slack fail here unless signoff/pending lists them.
step routed verdict --only sdc,constrained,macros,grid,routing,slack --out "$out/routed"
step equivalence make equivalence

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed: ${failures[*]}"; exit 1; }
