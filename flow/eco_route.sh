#!/bin/bash
# Detailed route of the ECO's changes (flow/eco_route.tcl), tried again after DRT-1231.
#
# The router can stop with DRT-1231 (a pin without an access point) on a net that the repair
# did not touch, next to a cell that legalisation put beside it: trial 2 of release 1.1
# stopped so at sta_aid[53]_reg/SE in the router's third pass. The closing notes' remedy is
# to take out that net's wiring as well and route again. Run again in the same session, the
# router routed the whole die anew (16,725 markers after its first pass against 632 before),
# so each attempt is a new session on the repaired database (eco_repaired.odb), with the
# wiring of the nets on every pin named so far taken out; every net keeps its guides in the
# database. Up to four attempts are made, and any other failure stops the flow.
set -u
stage_dir=${STAGE_DIR:-build/flow}
openroad_cmd=${OPENROAD:-openroad}
pin_file=$stage_dir/eco_route_pins.txt
cleared=""
rm -f "$stage_dir/eco.odb"
for attempt in 1 2 3 4; do
    rm -f "$pin_file"
    count=$(printf '%s' "$cleared" | grep -c . || true)
    echo "eco_route: attempt $attempt, wiring taken out on $count more pins"
    ECO_CLEAR_PINS="$cleared" STAGE_DIR="$stage_dir" $openroad_cmd -no_init -no_splash -exit flow/eco_route.tcl
    rc=$?
    if [ $rc -eq 0 ]; then
        if [ ! -s "$stage_dir/eco.odb" ]; then
            echo "FLOW ERROR: the ECO's detailed route wrote no database"
            exit 1
        fi
        echo "eco_route: routed in $attempt attempts"
        exit 0
    fi
    if [ $rc -ne 3 ] || [ ! -s "$pin_file" ]; then
        echo "FLOW ERROR: the ECO's detailed route failed (exit $rc)"
        exit 1
    fi
    cleared=$(printf '%s\n%s' "$cleared" "$(cat "$pin_file")" | grep . )
done
echo "FLOW ERROR: the ECO's detailed route stopped on DRT-1231 in four attempts"
exit 1
