#!/bin/sh
# One session of the partition's views stage: views.sh STEP MODE CORNER, STEP model or arcs.
# Reads IN_ODB, SPEF, VIEWS_DIR, LOG_DIR, FLOW_DIR, VIEW_LIBS_<corner> and VIEW_CLOCK_SLEW_PS_<corner>.
set -e
step=$1 mode=$2 corner=$3
if [ "$mode" = flow ]; then name=lb_port_$corner; else name=lb_port_${mode}_$corner; fi
eval "libs=\$VIEW_LIBS_$corner"
eval "slew=\$VIEW_CLOCK_SLEW_PS_$corner"
[ -n "$libs" ] && [ -n "$slew" ] || { echo "views.sh: no libraries or clock slew for corner $corner" >&2; exit 1; }
VIEW_STEP=$step VIEW_MODE=$mode CORNER=$corner CORNER_LIBS="$libs" VIEW_CLOCK_SLEW_PS=$slew \
  REPORT=$VIEWS_DIR/clocks_${name#lb_port_}.rpt ARCS=$VIEWS_DIR/$name.arcs THREADS=1 \
  openroad -no_init -no_splash -threads 1 -exit "$FLOW_DIR/views.tcl" > "$LOG_DIR/views_${step}_${mode}_$corner.log" 2>&1 \
  || { echo "views.sh: $step $mode $corner failed, see $LOG_DIR/views_${step}_${mode}_$corner.log" >&2; exit 1; }
