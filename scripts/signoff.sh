#!/usr/bin/env bash
# Full sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
source scripts/steps.sh

mkdir -p build/signoff-logs

# Both levels to GDS, the partition's views first
step build make THREADS="$threads" tsched_part tsched_top
step bumps make THREADS="$threads" check-bumps

# The signoff command on each level
step part-signoff verdict "PASS|OPEN" build/signoff-logs/tsched_part.log run signoff/tsched_part.toml -j "$threads" \
    --out build/signoff/tsched_part
step top-signoff verdict "PASS|OPEN" build/signoff-logs/tsched_top.log run signoff/tsched_top.toml -j "$threads" \
    --out build/signoff/tsched_top

# The project's own checks
step scan-part make THREADS="$threads" check-scan-tsched_part
step scan-top make THREADS="$threads" check-scan-tsched_top
step scan-damaged make THREADS="$threads" check-scan-damaged
step xprop make THREADS="$threads" check-xprop
step review make THREADS="$threads" check-review
step eco-revisions make THREADS="$threads" check-eco-revisions
step flat-timing make THREADS="$threads" check-flat-timing
step flat-timing-faults make THREADS="$threads" check-flat-timing-faults
step layout-figures make THREADS="$threads" check-layout-figures
step eco-room make THREADS="$threads" check-eco-room

finish signoff
