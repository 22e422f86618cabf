#!/usr/bin/env bash
# Full sign-off: every level rebuilt to GDS, the sign-off command at each level, then the own checks.
set -uo pipefail

mkdir -p build/signoff_run
status=0

# Runs one own check into its log and prints its verdict
own_check() {
  if make "$1" > "build/signoff_run/$1.log" 2>&1; then
    echo "PASS  $1"
  else
    echo "FAIL  $1 (build/signoff_run/$1.log)"
    status=1
  fi
}

# PARTITION
make partition-final THREADS=8 || exit 1

# TOP LAYOUT BESIDE THE PARTITION'S SIGN-OFF
# The top's flow holds eight threads and twelve while it routes. The partition's sign-off
# takes seven beside it and ends before the top's first route.
signoff run signoff/dispatch_partition.toml -j 7 --record > build/signoff_run/dispatch_partition.log 2>&1 &
partition_signoff=$!
make top-views top-final THREADS=8 || { wait $partition_signoff; exit 1; }
make handoff || { wait $partition_signoff; exit 1; }
wait $partition_signoff || status=1
tail -n 1 build/signoff_run/dispatch_partition.log

# TOP SIGN-OFF BESIDE THE CHECKS OF ONE LEVEL
# The three checks take two threads each.
signoff run signoff/chimbote_a2a.toml -j 9 --record > build/signoff_run/chimbote_a2a.log 2>&1 &
top_signoff=$!
for target in scan-shift four-state targets; do
  own_check $target
done
wait $top_signoff || status=1
tail -n 1 build/signoff_run/chimbote_a2a.log

# FLAT CHECKS
# Both read the sign-off folders of the two levels.
for target in flat-timing clock-targets; do
  own_check $target
done

exit $status
