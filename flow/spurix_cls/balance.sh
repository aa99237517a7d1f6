#!/bin/bash
# ==============================================================================
# balance.sh        The top's clock arrivals: port skew, then the slices' balance
# ==============================================================================
# Usage: INPUT=vt.odb SPEF=spef OUTPUT=db SLICE_NETLIST=v SLICE_SPEF=spef
#        SLICE_LIB_SS=lib SLICE_LIB_FF=lib SDC=func.sdc LOGS=dir [LIMIT_PS=30]
#        [BALANCE_TARGET_PS=26] [BALANCE_ROUNDS=6] [PORT_SKEW_MARGIN=3]
#        [THREADS=4] balance.sh
#
# The last change to either clock tree, ahead of the close stage (close.sh).
# Every step is a threshold-voltage swap, which keeps each cell's footprint
# and pins, so every routed wire stays and the extraction of the input (SPEF)
# stands for each step's database. In order:
#
# 1. Port skew (port_skew_swap.tcl): the registers on the top's port paths
#    within 5% of the period of the clock's mean arrival, less a margin, at
#    SS with the slices' views, as sign-off times it. On B0 (run 90) the
#    clock-net repairs and the skew stage had left 29 of them outside at SS.
# 2. Clock balance: the slices' port registers within LIMIT_PS of the top's
#    at SS and at FF, timed flat. The routed trim's rounds
#    (clock_trim_routed.sh) come first; then up to three swaps a round, of
#    trunk, branch or delay-element stages, chosen from each swap's effect
#    measured alone at both corners (balance_swap.tcl, balance_choose.py),
#    down to BALANCE_TARGET_PS or for BALANCE_ROUNDS rounds, where the
#    trim's added-up prediction missed (A0, run 93: 29.2 ps predicted,
#    32.4 ps measured). The stage fails if the balance is left outside the
#    limit.

set -euo pipefail

for name in INPUT SPEF OUTPUT SLICE_NETLIST SLICE_SPEF SLICE_LIB_SS SLICE_LIB_FF SDC LOGS; do
    if [ -z "${!name:-}" ]; then
        echo "balance.sh: $name is not set" >&2
        exit 2
    fi
done
limit=${LIMIT_PS:-30}
threads=${THREADS:-4}
work=$(dirname "$OUTPUT")/balance
logs=$LOGS/balance
rm -rf "$work" "$logs"
mkdir -p "$work" "$logs"

apply() {
    env INPUT="$1" OUTPUT="$2" NETLIST="$3" SWAPS="${4:-}" \
        openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/close_apply.tcl \
        > "$logs/apply_$(basename "$2" .odb).log" 2>&1 \
        || { tail -20 "$logs/apply_$(basename "$2" .odb).log" >&2; exit 1; }
}
views() {
    env INPUT="$1" SPEF="$SPEF" SLICE_LIB_SS="$SLICE_LIB_SS" SLICE_LIB_FF="$SLICE_LIB_FF" \
        LOAD=flow/spurix_cls/load_corner.tcl CORNER="$2" SDC="$SDC" THREADS="$threads" "${@:3}"
}

# 1. Port skew
views "$INPUT" ss OUTPUT="$work/skew.odb" PORT_SKEW_MARGIN="${PORT_SKEW_MARGIN:-3}" \
    flow/openroad.sh "$logs/skew.log" flow/spurix_cls/port_skew_swap.tcl
grep -E '^port_skew_swap: (before|after|[0-9]+ swaps)' "$logs/skew.log"
if grep -q '^port_skew_swap: [0-9]* port registers outside' "$logs/skew.log"; then
    grep '^port_skew_swap: [0-9]* port registers outside' "$logs/skew.log" >&2
    echo "balance.sh: port registers are left outside the band" >&2
    exit 1
fi

# 2. Clock balance: the routed trim's rounds, then measured swaps a round at a time
env INPUT="$work/skew.odb" SPEF="$SPEF" OUTPUT="$work/trim.odb" SLICE_NETLIST="$SLICE_NETLIST" \
    SLICE_SPEF="$SLICE_SPEF" SDC="$SDC" LOGS="$logs" LIMIT_PS="$limit" \
    flow/spurix_cls/clock_trim_routed.sh > "$logs/trim.log" 2>&1 \
    || { tail -20 "$logs/trim.log" >&2; echo "balance.sh: the clock trim failed" >&2; exit 1; }
grep '^trim: kept' "$logs/trim.log" || { echo "balance.sh: the clock trim kept no round" >&2; exit 1; }
apply "$work/trim.odb" "$work/balance0.odb" "$work/balance0.v"
# Both corners' tables side by side, then one swap a round.
balance_tables() {
    local stem=$1 measure=$2 status=0
    for corner in ss ff; do
        env CORNER=$corner MEASURE="$measure" TOP_NETLIST="$work/$stem.v" TOP_SPEF="$SPEF" \
            SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" SDC="$SDC" \
            OUTPUT="$work/$stem.$corner.table" \
            timeout 3600 sta -no_init -exit flow/spurix_cls/balance_swap.tcl \
            > "$logs/balance_$stem.$corner.log" 2>&1 &
    done
    wait -n || status=1
    wait -n || status=1
    for corner in ss ff; do
        if [ $status -ne 0 ] || ! grep -q "^balance $corner: table" "$logs/balance_$stem.$corner.log"; then
            grep -v '^Warning' "$logs/balance_$stem.$corner.log" | tail -20 >&2
            echo "balance.sh: the $corner balance session of $stem failed" >&2
            exit 1
        fi
    done
}
target=${BALANCE_TARGET_PS:-26}
rounds=${BALANCE_ROUNDS:-6}
round=0
balance_tables balance0 base
while :; do
    stem=balance$round
    set +e
    python3 flow/spurix_cls/balance_choose.py "$work/$stem.ss.table" "$work/$stem.ff.table" \
        "$work/$stem.swaps" "$target" > "$logs/balance_choose_$round.log" 2>&1
    status=$?
    set -e
    cat "$logs/balance_choose_$round.log"
    [ $status -eq 1 ] && { echo "balance.sh: balance_choose.py failed" >&2; exit 1; }
    if grep -q 'within the target' "$logs/balance_choose_$round.log" || [ $status -eq 3 ] \
        || [ "$round" -ge "$rounds" ]; then
        break
    fi
    if [ $status -eq 4 ]; then
        balance_tables "$stem" moves
        continue
    fi
    next=balance$((round + 1))
    apply "$work/$stem.odb" "$work/$next.odb" "$work/$next.v" "$work/$stem.swaps"
    round=$((round + 1))
    balance_tables "$next" moves
done
worst=$(sed -n 's/^balance choose: present .*, worst \([0-9.]*\) ps$/\1/p' "$logs/balance_choose_$round.log" | tail -1)
if [ -z "$worst" ]; then
    echo "balance.sh: no balance measured" >&2
    exit 1
fi
if ! python3 -c "import sys; sys.exit(0 if float('$worst') <= float('$limit') else 1)"; then
    echo "balance.sh: the clock balance is $worst ps from the top's port registers, over $limit ps" >&2
    exit 1
fi
cp "$work/balance$round.odb" "$OUTPUT"
