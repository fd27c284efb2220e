#!/bin/sh
# The detailed route of an ECO round on the top (eco_route_top.tcl), from ROUTE_DIR/ECO_NAME_unrouted.odb,
# run again where the router stops on a pin without access point (DRT-1231): each new attempt names
# that pin as well, and the third and last attempt routes every signal net again from its guide.
# Reads ROUTE_DIR, ECO_NAME, FLOW_DIR and TOP_ECO_THREADS; each attempt's log goes to ROUTE_DIR and
# into this script's output.
set -u
attempts=3
unrouted=$ROUTE_DIR/${ECO_NAME}_unrouted.odb
pins=$ROUTE_DIR/${ECO_NAME}_noaccess.txt
[ -f "$unrouted" ] || { echo "eco_route.sh: no $unrouted" >&2; exit 1; }
: > "$pins"
attempt=1
while :; do
  log=$ROUTE_DIR/${ECO_NAME}_route_$attempt.log
  last=0
  [ $attempt -eq $attempts ] && last=1
  ECO_ATTEMPT=$attempt ECO_LAST_ATTEMPT=$last IN_ODB=$unrouted NOACCESS=$pins \
    openroad -no_init -no_splash -threads "$TOP_ECO_THREADS" -exit "$FLOW_DIR/eco_route_top.tcl" > "$log" 2>&1
  status=$?
  cat "$log"
  [ $status -eq 0 ] && exit 0
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ] || [ $attempt -ge $attempts ]; then
    echo "eco_route.sh: attempt $attempt of $attempts failed with status $status" >&2
    exit 1
  fi
  echo "$pin" >> "$pins"
  echo "eco_route.sh: attempt $attempt stopped with DRT-1231 on $pin; routing again"
  attempt=$((attempt + 1))
done
