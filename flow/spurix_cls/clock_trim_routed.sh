#!/bin/bash
# ==============================================================================
# clock_trim_routed.sh          Top clock balance trimmed on routed wires
# ==============================================================================
# Usage: INPUT=route.odb SPEF=route.spef OUTPUT=db SLICE_NETLIST=v
#        SLICE_SPEF=spef SDC=sdc LOGS=dir [ROUNDS=2] [LIMIT_PS=30]
#        clock_trim_routed.sh
#
# The tree and its global-route trim balance the clock on estimates, which
# the detailed route moved by up to 70 ps at SS on the last A0 top (the
# branches' stages had been sized on global routes, and weak stages driving
# half a pitch of wire slow down more at SS than the estimate said). Here
# the routed top and the slices' final netlists are timed flat on their
# extracted wires, one corner to a session, and threshold-voltage swaps of
# the slices' branch stages and of the delay elements ahead of the top's
# registers' tree bring the slices' port registers to the top's. A swap
# keeps footprint and pins, so the routed wires and route.spef stand.
#
# Each round measures what every swap does at both corners
# (clock_trim_routed.tcl), chooses the swaps (clock_trim_solve.py) and
# applies them (clock_trim_apply.tcl). The swaps' effects do not add
# exactly, so a second round starts from the measured result. The round
# whose measured worst difference is smallest is kept.

set -euo pipefail

for name in INPUT SPEF OUTPUT SLICE_NETLIST SLICE_SPEF SDC LOGS; do
    if [ -z "${!name:-}" ]; then
        echo "clock_trim_routed.sh: $name is not set" >&2
        exit 2
    fi
done
rounds=${ROUNDS:-2}
limit=${LIMIT_PS:-30}
work=$(dirname "$OUTPUT")/route_trim
rm -rf "$work"
mkdir -p "$work" "$LOGS"

# A flat session of each corner side by side; both must end with a table.
measure() {
    local netlist=$1 stem=$2 mode=$3 status=0
    for corner in ss ff; do
        env CORNER=$corner TOP_NETLIST="$netlist" TOP_SPEF="$SPEF" \
            SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" SDC="$SDC" \
            OUTPUT="$work/$stem.$corner.table" MEASURE=$mode \
            timeout 3600 sta -no_init -exit flow/spurix_cls/clock_trim_routed.tcl \
            > "$LOGS/route_trim_$stem.$corner.log" 2>&1 &
    done
    wait -n || status=1
    wait -n || status=1
    for corner in ss ff; do
        if [ $status -ne 0 ] || ! grep -q "^trim $corner: table" "$LOGS/route_trim_$stem.$corner.log"; then
            tail -20 "$LOGS/route_trim_$stem.$corner.log" >&2
            echo "clock_trim_routed.sh: the $corner session of $stem failed" >&2
            exit 1
        fi
        grep "^trim $corner: g_slice" "$LOGS/route_trim_$stem.$corner.log"
    done
}

# The worst difference of a measured round, from its tables.
worst() {
    python3 - "$work/$1.ss.table" "$work/$1.ff.table" <<'EOF'
import sys
worst = 0.0
for path in sys.argv[1:]:
    means = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "mean":
            means[words[1]] = float(words[2])
    worst = max([worst] + [abs(value - means["top"]) for level, value in means.items() if level != "top"])
print(f"{worst:.2f}")
EOF
}

apply() {
    env INPUT="$1" OUTPUT="$2" NETLIST="$3" SWAPS="${4:-}" \
        openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/clock_trim_apply.tcl \
        > "$LOGS/route_trim_apply_$(basename "$2" .odb).log" 2>&1 \
        || { tail -20 "$LOGS/route_trim_apply_$(basename "$2" .odb).log" >&2; exit 1; }
    grep "^trim apply" "$LOGS/route_trim_apply_$(basename "$2" .odb).log"
}

# Whether round $1 measured a smaller worst difference than round $2.
less() {
    python3 -c "import sys; sys.exit(0 if $(worst "$1") < $(worst "$2") else 1)"
}

apply "$INPUT" "$work/round0.odb" "$work/round0.v"
best=""
for round in $(seq 1 "$rounds"); do
    previous=round$((round - 1))
    measure "$work/$previous.v" "$previous" moves
    echo "trim round $round: measured worst $(worst "$previous") ps"
    if [ -z "$best" ] || less "$previous" "$best"; then
        best=$previous
    fi
    python3 flow/spurix_cls/clock_trim_solve.py "$work/$previous.ss.table" "$work/$previous.ff.table" \
        "$work/round$round.swaps" "$limit"
    apply "$work/$previous.odb" "$work/round$round.odb" "$work/round$round.v" "$work/round$round.swaps"
done
last=round$rounds
measure "$work/$last.v" "$last" balance
echo "trim round $rounds: measured worst $(worst "$last") ps"
if less "$last" "$best"; then
    best=$last
fi
echo "trim: kept $best, worst $(worst "$best") ps from the top's port registers at SS or FF, limit $limit ps"
cp "$work/$best.odb" "$OUTPUT"
