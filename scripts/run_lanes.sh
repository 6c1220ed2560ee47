#!/bin/sh
set -eu

lanes=${1:?usage: scripts/run_lanes.sh LANES [PLUSARGS...]}
shift
case "$lanes" in
  1|2|3) ;;
  *) echo "run_lanes: LANES must be 1, 2 or 3" >&2; exit 2 ;;
esac
if [ $# -eq 0 ]; then
  set -- +test=workload
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench/lanes$lanes
mkdir -p "$out"

# The bench overrides no parameter, so the top is copied with its LANES default changed.
sed -E "s/(parameter([[:space:]]+integer)?[[:space:]]+LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" \
  rtl/ilex_epu.v > "$out/ilex_epu.v"
if ! grep -Eq "parameter([[:space:]]+integer)?[[:space:]]+LANES[[:space:]]*=[[:space:]]*$lanes\b" "$out/ilex_epu.v"; then
  echo "run_lanes: no LANES default found in rtl/ilex_epu.v" >&2
  exit 1
fi

sources=$(ls rtl/*.v rtl/*.sv 2>/dev/null | grep -v '^rtl/ilex_epu\.v$' || true)
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 \
  --top-module ilex_epu_tb --Mdir "$out/obj" -o sim \
  "$out/ilex_epu.v" $sources tb/models/*.v tb/ilex_epu_tb.sv > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log" >&2
  echo "run_lanes: build failed at LANES = $lanes" >&2
  exit 1
}

status=0
"$out/obj/sim" "$@" +period_ns=0.68 > "$out/run.log" 2>&1 || status=$?
grep '^FIGURE ' "$out/run.log" || true
verdict=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/run.log"; then
  grep -E '^ERROR|BENCH FAIL|%Error' "$out/run.log" | head -n 20 >&2
  echo "run_lanes: $* failed at LANES = $lanes (log in $out/run.log)" >&2
  exit 1
fi
echo "LANES $lanes: $* passed"
