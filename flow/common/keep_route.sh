#!/bin/sh
# Run the detailed route, then keep its database and violation report under their own
# names, from which the route ECO starts.
# usage: keep_route.sh RESULTS_DIR REPORTS_DIR COMMAND...
set -eu

results=$1
reports=$2
shift 2

"$@"

cp "$results/5_2_route.odb" "$results/5_2_route_drt.odb"
cp "$reports/5_route_drc.rpt" "$reports/5_route_drt_drc.rpt"
markers=$(grep -c '^violation type:' "$reports/5_route_drt_drc.rpt" || true)
echo "detailed route: $markers violations left to the route ECO"
