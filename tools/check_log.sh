#!/bin/sh
###############################################################################
# check_log.sh  Fail a layout step on constraint and supply faults
###############################################################################

log=$1

if [ ! -s "$log" ]; then
    echo "check_log: no log at $log" >&2
    exit 1
fi

# A constraint that names nothing, a Tcl error in a stage, or a supply left
# open each stop the flow, whatever the exit code said.
if grep -E 'not found|matches nothing|STA-0337|STA-0338|STA-0339|STA-0340|^Error|unconnected supply' "$log" | grep -v 'generated-by' ; then
    echo "check_log: faults in $log" >&2
    exit 1
fi
exit 0
