#!/bin/bash
# ==============================================================================
# close.sh          The top's last timing stage: setup and hold, flat hold
# ==============================================================================
# Usage: INPUT=hold_buffer.odb SPEF=spef OUTPUT=db SLICE_NETLIST=v SLICE_SPEF=spef
#        SLICE_LIB_SS=lib SLICE_LIB_FF=lib SDC=func.sdc SHIFT_SDC=shift.sdc
#        LOGS=dir [LIMIT_PS=30] [HOLD_MARGIN=3] [SETUP_MARGIN=10]
#        [RESTORE_MARGIN=3] [GUARD_FACTOR=2.0] [CLOSE_MISSES=file] [THREADS=4]
#        close.sh
#
# After the balance stage (balance.sh), which made the last change to either
# clock tree, and the delay-buffer stage (hold_buffer.sh). Every step is a threshold-voltage swap, which keeps each cell's
# footprint and pins, so every routed wire stays and the extraction of the
# input (SPEF) stands for each step's database. In order:
#
# 1. Setup and hold at SS with the slices' views (flow/common/vt_swap.tcl),
#    as sign-off times the top.
# 2. Hold on the flat netlist (flat_repair.tcl), in one session a corner and
#    mode: func at SS (which also writes the setup guard's table), func at FF,
#    shift at FF, shift at SS. Each session reads the mode's constraints as
#    sign-off resolves them for that corner (effective_sdc.tcl, on the
#    stage-1 database): the source SDC's port budgets count from the register
#    nearest the mean clock arrival, and read in a flat session that mean
#    counts the slices' registers too (B0, run 101: a path from scan_in[2]
#    met by 3.1 ps against the source SDC and missed by 0.5 ps flat against
#    sign-off's). The views read more hold than the flat netlist on some
#    paths into and out of the slices; on B0 (run 90) a path into slice 0
#    missed by 11.0 ps at FF flat and met with the views.
# 3. Setup at SS given back, flat (flat_restore.tcl): each endpoint under
#    RESTORE_MARGIN has the repair's swaps on its worst setup path taken
#    back a flavour at a time, since a swap on a launching register, its
#    clock or a cell shared by paths to several slices costs more at SS
#    than the repair's guard allows for.
# 4. Setup and hold at SS with the views once more (vt_swap.tcl).
# 5. Verdict: the project's flat timing check (checks/flat_timing.tcl) in both
#    modes at SS and FF and the clock balance check (checks/clock_balance.tcl)
#    at SS and FF, each against constraints resolved anew on the last
#    database, since the repair's clock swaps can move the reference
#    register; setup and hold with the views at SS and FF (close_views.tcl);
#    and the port registers within the full band at SS (port_skew_swap.tcl
#    with PORT_SKEW_CHECK=1), since the flat repair's clock swaps move
#    registers. All run side by side; any failure fails the stage.

set -euo pipefail

for name in INPUT SPEF OUTPUT SLICE_NETLIST SLICE_SPEF SLICE_LIB_SS SLICE_LIB_FF SDC SHIFT_SDC LOGS; do
    if [ -z "${!name:-}" ]; then
        echo "close.sh: $name is not set" >&2
        exit 2
    fi
done
limit=${LIMIT_PS:-30}
hold_margin=${HOLD_MARGIN:-3}
setup_margin=${SETUP_MARGIN:-10}
threads=${THREADS:-4}
work=$(dirname "$OUTPUT")/close
logs=$LOGS/close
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

# Both modes' constraints at both corners, resolved on database $1 as
# sign-off resolves them, into $work/sdc_$2/MODE_CORNER/effective.sdc.
effective() {
    local pids=() mode corner
    for mode in func shift; do
        for corner in ss ff; do
            env INPUT="$1" SPEF="$SPEF" CORNER=$corner SLICE_LIB_SS="$SLICE_LIB_SS" SLICE_LIB_FF="$SLICE_LIB_FF" \
                SDC="$(sdc_of $mode)" OUTPUT="$work/sdc_$2/${mode}_$corner/effective.sdc" \
                openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/effective_sdc.tcl \
                > "$logs/effective_$2_${mode}_$corner.log" 2>&1 &
            pids+=($!)
        done
    done
    local status=0
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    grep -h '^effective_sdc .*: reference' "$logs"/effective_"$2"_*.log | sort | uniq -c
    if [ $status -ne 0 ]; then
        grep -h -E '^(FAIL|Error|\[ERROR)' "$logs"/effective_"$2"_*.log >&2 || true
        echo "close.sh: the effective constraints of $1 could not be written" >&2
        exit 1
    fi
}
sdc_of() {
    if [ "$1" = shift ]; then echo "$SHIFT_SDC"; else echo "$SDC"; fi
}

# 1. Setup and hold at SS with the views
views "$INPUT" ss OUTPUT="$work/vt.odb" VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 \
    flow/openroad.sh "$logs/vt.log" flow/common/vt_swap.tcl
grep -E '^vt_swap: [0-9]+ (cells swapped|swaps for hold)' "$logs/vt.log"
effective "$work/vt.odb" vt

# 2. Hold on the flat netlist
apply "$work/vt.odb" "$work/flat0.odb" "$work/flat0.v"
step=0
for session in "func ss" "func ff" "shift ff" "shift ss"; do
    read -r mode corner <<< "$session"
    sdc=$work/sdc_vt/${mode}_$corner/effective.sdc
    next=$((step + 1))
    table=()
    if [ "$mode $corner" = "func ss" ]; then
        table=(WRITE_SETUP_TABLE="$work/setup.table")
    else
        table=(SETUP_TABLE="$work/setup.table")
    fi
    env MODE="$mode" CORNER="$corner" TOP_NETLIST="$work/flat$step.v" TOP_SPEF="$SPEF" \
        SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" SDC="$sdc" \
        SWAPS="$work/flat$next.swaps" HOLD_MARGIN="$hold_margin" SETUP_MARGIN="$setup_margin" "${table[@]}" \
        GUARD_FACTOR="${GUARD_FACTOR:-2.0}" \
        timeout 3600 sta -no_init -exit flow/spurix_cls/flat_repair.tcl > "$logs/flat_${mode}_$corner.log" 2>&1 \
        || { grep -v '^Warning' "$logs/flat_${mode}_$corner.log" | tail -20 >&2
             echo "close.sh: the flat repair session $mode $corner failed" >&2; exit 1; }
    grep -E "^flat repair $mode $corner: (before|after|[0-9]+ swaps)|, under the hold margin" "$logs/flat_${mode}_$corner.log"
    apply "$work/flat$step.odb" "$work/flat$next.odb" "$work/flat$next.v" "$work/flat$next.swaps"
    step=$next
done

# 3. Setup at SS given back where the hold swaps took it, flat
cat "$work"/flat[0-9].swaps.from > "$work/origins"
env TOP_NETLIST="$work/flat$step.v" TOP_SPEF="$SPEF" SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" \
    SDC="$work/sdc_vt/func_ss/effective.sdc" ORIGINS="$work/origins" SWAPS="$work/restore.swaps" SETUP_MARGIN="${RESTORE_MARGIN:-3}" \
    timeout 3600 sta -no_init -exit flow/spurix_cls/flat_restore.tcl > "$logs/restore.log" 2>&1 \
    || { grep -v '^Warning' "$logs/restore.log" | tail -20 >&2; echo "close.sh: the restore session failed" >&2; exit 1; }
grep -E '^flat restore: (before|after|[0-9]+ instances)' "$logs/restore.log"
apply "$work/flat$step.odb" "$work/restored.odb" "$work/restored.v" "$work/restore.swaps"

# 4. Setup and hold at SS with the views once more: the views read some
# paths into and out of the slices otherwise than the flat netlist, so a
# path that the flat restore leaves met can miss with the views (A0, run 96,
# with the source SDC in the flat sessions: g_port[1].u_key_port/
# head_table[13], +5.5 ps flat and -0.5 ps with the views).
views "$work/restored.odb" ss OUTPUT="$work/vt_last.odb" VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 \
    flow/openroad.sh "$logs/vt_last.log" flow/common/vt_swap.tcl
grep -E '^vt_swap: [0-9]+ (cells swapped|swaps for hold)' "$logs/vt_last.log"
apply "$work/vt_last.odb" "$work/last.odb" "$work/last.v"

# 5. Verdict, side by side
final=last
effective "$work/$final.odb" $final
pids=()
for mode in func shift; do
    for corner in ss ff; do
        env MODE=$mode CORNER=$corner TOP_NETLIST="$work/$final.v" TOP_SPEF="$SPEF" \
            SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" SDC="$work/sdc_$final/${mode}_$corner/effective.sdc" \
            timeout 3600 sta -no_init -exit checks/flat_timing.tcl > "$logs/verdict_flat_${mode}_$corner.log" 2>&1 &
        pids+=($!)
    done
done
views "$work/$final.odb" ss THREADS=1 PORT_SKEW_CHECK=1 \
    openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/port_skew_swap.tcl \
    > "$logs/verdict_port_skew_ss.log" 2>&1 &
pids+=($!)
for corner in ss ff; do
    env CORNER=$corner LIMIT_PS="$limit" TOP_NETLIST="$work/$final.v" TOP_SPEF="$SPEF" \
        SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" SDC="$work/sdc_$final/func_$corner/effective.sdc" \
        timeout 3600 sta -no_init -exit checks/clock_balance.tcl > "$logs/verdict_balance_$corner.log" 2>&1 &
    pids+=($!)
    views "$work/$final.odb" $corner THREADS=1 \
        openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/close_views.tcl \
        > "$logs/verdict_views_$corner.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
# A miss that CLOSE_MISSES lists ("CHECK reason" lines, CHECK the verdict
# log's name less verdict_) is reported as such and lets the stage end; a
# listed check that passes fails the stage, so that the list holds only
# what still misses. Only a miss that the layout's swaps cannot mend, with
# its cause written beside it, belongs there.
listed() {
    [ -n "${CLOSE_MISSES:-}" ] && grep -q "^$1 " "$CLOSE_MISSES"
}
if [ -n "${CLOSE_MISSES:-}" ] && [ ! -f "$CLOSE_MISSES" ]; then
    echo "close.sh: no file $CLOSE_MISSES" >&2
    exit 1
fi
status=0
for log in "$logs"/verdict_*.log; do
    check=$(basename "$log" .log)
    check=${check#verdict_}
    line=$(grep -E '^(PASS|FAIL)' "$log" | tail -1) || line=""
    if [ -z "$line" ]; then
        echo "FAIL $check: no verdict"
        tail -5 "$log"
        status=1
    elif [[ $line == PASS* ]]; then
        echo "$line"
        if listed "$check"; then
            echo "FAIL $check: listed in $CLOSE_MISSES as a miss, but passes"
            status=1
        fi
    elif listed "$check"; then
        echo "MISS $line (listed: $(grep "^$check " "$CLOSE_MISSES" | cut -d' ' -f2-))"
    else
        echo "$line"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    echo "close.sh: the verdict fails" >&2
    exit 1
fi
cp "$work/$final.odb" "$OUTPUT"
