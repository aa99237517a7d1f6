#!/bin/bash
# ==============================================================================
# eco.sh                      The routed repair, run again on a pin the router
#                             could not reach
# ==============================================================================
# Usage: eco.sh LOG SCRIPT, as flow/openroad.sh.
# The router of the repair can stop with DRT-1231, a pin without an access
# point, on a net that the repair did not touch: the slice's stopped so on the
# D pin of u_src_ip/g_separator[3].value[20], whose access the other nets'
# kept wires block. Routed again in the same session, after that net's wires
# were taken off, the slice stayed at 735 markers for six passes. So each
# attempt is a session of its own, and the pins that the earlier attempts'
# logs name reach the next one in ECO_RIPUP_PINS, whose nets then lose their
# wires with the repaired ones. At most four attempts are made.

set -uo pipefail

log=$1
script=$2
# A pin already known to need it can be given from the start, which yields
# what the second attempt would.
export ECO_RIPUP_PINS=${ECO_RIPUP_PINS:-}
# The setup repair (setup_eco.tcl) can stop with RSZ-0074 when it cannot
# build a net's buffer tree from the incremental global route: that net goes
# to the next attempt in ECO_KEEP_NETS, and the repair leaves it as it is.
export ECO_KEEP_NETS=${ECO_KEEP_NETS:-}
for attempt in 1 2 3 4; do
    if flow/openroad.sh "$log" "$script"; then
        exit 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | tail -1)
    net=$(sed -n "s/.*\[ERROR RSZ-0074\] Failed to build tree from global routes for pin '.*' and net '\(.*\)' at grid.*/\1/p" "$log" | tail -1)
    if [ -n "$pin" ]; then
        cp "$log" "$log.attempt$attempt"
        echo "eco.sh: attempt $attempt stopped on $pin, which the next attempt routes again" >&2
        ECO_RIPUP_PINS="$ECO_RIPUP_PINS $pin"
    elif [ -n "$net" ]; then
        case " $ECO_KEEP_NETS " in
            *" $net "*) echo "eco.sh: attempt $attempt stopped on net $net again, although it was left out" >&2
                        exit 1 ;;
        esac
        cp "$log" "$log.attempt$attempt"
        echo "eco.sh: attempt $attempt stopped on net $net, which the next attempt leaves unrepaired" >&2
        ECO_KEEP_NETS="$ECO_KEEP_NETS $net"
    else
        exit 1
    fi
done
exit 1
