#!/bin/bash
# Forward rate of the workload run at the smallest and the largest accepted wakeup window.
set -u
cd "$(dirname "$0")/.."

build=${SWEEP_BUILD:-build/window_sweep}
status=0

for entries in 12 24; do
  dir=$build/window_$entries
  mkdir -p "$dir"

  # package copy with the window size changed
  sed -E "s/(localparam int WINDOW_ENTRIES = )[0-9]+;/\1$entries;/" rtl/mdu_pkg.sv > "$dir/mdu_pkg.sv"
  if ! grep -q "WINDOW_ENTRIES = $entries;" "$dir/mdu_pkg.sv"; then
    echo "WINDOW_ENTRIES not found in rtl/mdu_pkg.sv"
    exit 1
  fi
  rtl="$dir/mdu_pkg.sv $(echo rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv)"

  # build and run
  make -s -f tools/sim.mk SIM_BUILD="$dir" SIM_RTL="$rtl" "$dir/verilator/Vmdu_tb" || exit 1
  "$dir/verilator/Vmdu_tb" +test=workload +period_ns=1.176 > "$dir/workload.log" 2>&1

  rate=$(awk '/^FIGURE forward_rate/ {print $3}' "$dir/workload.log")
  verdict=$(grep -v "^- " "$dir/workload.log" | tail -n 1)
  echo "WINDOW_ENTRIES $entries: forward_rate ${rate:-missing}, run ends with: $verdict"
  if [ -z "$rate" ] || ! awk -v rate="$rate" 'BEGIN { exit !(rate >= 3.96) }'; then
    status=1
  fi
done

exit $status
