#!/usr/bin/env bash
# Landing checks: function and coverage at both levels, the partition flow through placement, early constraints at both levels.
set -uo pipefail

mkdir -p build/ci
status=0

# PHYSICAL FLOW IN THE BACKGROUND
# The flow runs at four threads beside the function checks, which take six.
( make partition-place partition-check THREADS=4 && \
  make top-synth THREADS=4 PARTITION_DB=build/partition/3_place.odb PARTITION_SPEF= ) > build/ci/flow.log 2>&1 &
flow=$!

# FUNCTION
signoff run signoff/dispatch_partition.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/partition_function || status=1
signoff run signoff/chimbote_a2a.toml -j 6 --only lock,design,bench,mutants,coverage --out build/ci/top_function || status=1

# FOUR-STATE RESET
make four-state || status=1

# TOKEN SPLIT
make split-check || status=1

# PARTITION THROUGH GLOBAL PLACEMENT
if wait $flow; then
  tail -n 40 build/ci/flow.log
else
  tail -n 80 build/ci/flow.log
  echo "FAIL flow: partition placement, floorplan check or top synthesis"
  status=1
fi

# EARLY CONSTRAINTS
signoff run signoff/dispatch_partition.toml -j 6 --early build/partition/3_place.odb --out build/ci/partition_early || status=1
signoff run signoff/chimbote_a2a.toml -j 6 --early build/top/synth/1_synth.v --out build/ci/top_early || status=1

if [ $status -eq 0 ]; then echo "CI PASS"; else echo "CI FAIL"; fi
exit $status
