#!/bin/bash
# the testbench may not override parameters, so each TAPS gets a copy of the RTL with the top's default changed
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/taps_sweep}
sources=${2:-$root}
failed=0

for taps in 3 4 5 6; do
  folder=$work/taps$taps
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$sources"/rtl/*.v "$folder/rtl/"

  sed -i -E "s/^([[:space:]]*parameter[[:space:]]+(integer[[:space:]]+)?TAPS[[:space:]]*=[[:space:]]*)[0-9]+/\1$taps/" \
    "$folder/rtl/pim_canceller.v"
  if ! grep -Eq "^[[:space:]]*parameter[[:space:]]+(integer[[:space:]]+)?TAPS[[:space:]]*=[[:space:]]*$taps\b" \
      "$folder/rtl/pim_canceller.v"; then
    echo "TAPS $taps: FAIL, the TAPS default of pim_canceller was not found"
    failed=1
    continue
  fi

  if make -s -C "$root" -f tools/sim.mk sim-taps SIM_RTL_DIR="$folder/rtl" SIM_DIR="$folder" \
      SIM_BENCH="$sources/tb/pim_canceller_tb.sv" > "$folder/sweep.log" 2>&1; then
    echo "TAPS $taps: pass"
  else
    echo "TAPS $taps: FAIL (see $folder/sweep.log)"
    tail -n 5 "$folder/sweep.log"
    failed=1
  fi
done

exit $failed
