#!/bin/bash
# ==============================================================================
# hold_buffer.sh    Delay buffers at the slices' boundary where hold misses flat
# ==============================================================================
# Usage: INPUT=db SPEF=spef OUTPUT=db SLICE_NETLIST=v SLICE_SPEF=spef
#        SLICE_LIB_SS=lib SLICE_LIB_FF=lib SDC=sdc SHIFT_SDC=sdc LOGS=dir [BELOW_PS=0]
#        [PORT_BELOW_PS=ps] [HOLD_MARGIN=3] [PER_BUFFER_PS=9] [PER_BUFFER_SS_PS=18]
#        [BUFFER_CELL=BUFx2_ASAP7_75t_R]
#        [THREADS=4] hold_buffer.sh
#
# On B0, hold into slice 0's up_data inputs misses at FF timed flat (run 90:
# -11.0 ps), and each bit reaches all six slices from one register and one
# inverter of u_update_front, whose swaps cost setup into slice 5 at SS; the
# cells on slice 0's own branch are at R already. A buffer in front of the
# slice pin delays that slice's input alone. On A0, the path from slice 0's
# rs_tag[1] to u_result_return/received_result[1] misses at SS through one
# R buffer, and the capture clock swaps that would mend it cost setup at the
# key ports; a buffer in front of the register's data pin delays that
# register alone. In order:
#
# 1. The input's netlist (flow/spurix_cls/close_apply.tcl, no swap), and
#    both modes' constraints resolved at SS and FF on the input as sign-off
#    resolves them (effective_sdc.tcl): read from the source SDC in a flat
#    session, the port budgets would count from another reference register
#    (B0: a path from scan_in[2] into slice 0, +3.1 ps against the source
#    SDC and -0.5 ps flat against sign-off's, run 102).
# 2. A flat session at each corner in each mode lists each slice input
#    whose worst endpoint reads under BELOW_PS (PORT_BELOW_PS where the path
#    starts at a port), and each of the top's register inputs reached from
#    inside a slice under BELOW_PS, with the buffers that its shortfall to
#    HOLD_MARGIN needs at PER_BUFFER_PS each at FF and PER_BUFFER_SS_PS at
#    SS (hold_buffer_list.tcl); a pin listed in several sessions takes the
#    largest count.
# 3. The buffers are inserted, placed and their nets routed
#    (hold_buffer.tcl, in flow/eco.sh's attempts).
# 4. The router's markers are routed again as in the DRC stage after the
#    hold stage (flow/drc_fix.sh), which passes the database on unchanged
#    when there are none.
#
# With no input listed, the input is passed on as it is.

set -euo pipefail

for name in INPUT SPEF OUTPUT SLICE_NETLIST SLICE_SPEF SLICE_LIB_SS SLICE_LIB_FF SDC SHIFT_SDC LOGS; do
    if [ -z "${!name:-}" ]; then
        echo "hold_buffer.sh: $name is not set" >&2
        exit 2
    fi
done
work=$(dirname "$OUTPUT")/hold_buffer
logs=$LOGS/hold_buffer
rm -rf "$work" "$logs"
mkdir -p "$work" "$logs"

# 1. The netlist
env INPUT="$INPUT" OUTPUT="$work/input.odb" NETLIST="$work/input.v" \
    openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/close_apply.tcl \
    > "$logs/netlist.log" 2>&1 || { tail -20 "$logs/netlist.log" >&2; exit 1; }

sessions=("func ss" "func ff" "shift ss" "shift ff")
pids=()
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    sdc=$SDC
    [ "$mode" = shift ] && sdc=$SHIFT_SDC
    env INPUT="$INPUT" SPEF="$SPEF" CORNER=$corner SLICE_LIB_SS="$SLICE_LIB_SS" SLICE_LIB_FF="$SLICE_LIB_FF" \
        SDC="$sdc" OUTPUT="$work/sdc/${mode}_$corner/effective.sdc" \
        openroad -no_init -no_splash -exit -threads 1 flow/spurix_cls/effective_sdc.tcl \
        > "$logs/effective_${mode}_$corner.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || { grep -h -E '^(FAIL|Error|\[ERROR)' "$logs"/effective_*.log >&2 || true
                     echo "hold_buffer.sh: the effective constraints could not be written" >&2; exit 1; }
done
grep -h '^effective_sdc .*: reference' "$logs"/effective_*.log | sort | uniq -c

# 2. The lists, one a session, side by side, and their union
pids=()
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    per=${PER_BUFFER_PS:-9}
    [ "$corner" = ss ] && per=${PER_BUFFER_SS_PS:-18}
    env MODE=$mode CORNER=$corner TOP_NETLIST="$work/input.v" TOP_SPEF="$SPEF" SLICE_NETLIST="$SLICE_NETLIST" \
        SLICE_SPEF="$SLICE_SPEF" SDC="$work/sdc/${mode}_$corner/effective.sdc" \
        OUTPUT="$work/buffers_${mode}_$corner.list" BELOW_PS="${BELOW_PS:-0}" PORT_BELOW_PS="${PORT_BELOW_PS:-}" \
        HOLD_MARGIN="${HOLD_MARGIN:-3}" PER_BUFFER_PS="$per" \
        timeout 3600 sta -no_init -exit flow/spurix_cls/hold_buffer_list.tcl > "$logs/list_${mode}_$corner.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid" || true
done
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    summary=$(grep "^hold buffer list: $mode $corner [0-9]* pins" "$logs/list_${mode}_$corner.log") \
        || { grep -v '^Warning' "$logs/list_${mode}_$corner.log" | tail -20 >&2
             echo "hold_buffer.sh: the $mode $corner list session wrote no summary" >&2; exit 1; }
    echo "$summary"
done
{
    echo "# union of the four sessions' lists (buffers_MODE_CORNER.list), the largest count of a pin listed in several"
    cat "$work"/buffers_*_*.list | grep -v '^#' | sort -k1,1 -k2,2nr | awk '!seen[$1]++'
} > "$work/buffers.list"
echo "hold_buffer.sh: $(grep -c '^[^#]' "$work/buffers.list" || true) pins listed"
if ! grep -q '^[^#]' "$work/buffers.list"; then
    cp "$INPUT" "$OUTPUT"
    exit 0
fi

# 3. The buffers, placed and routed
env INPUT="$INPUT" OUTPUT="$work/inserted.odb" CLOCK_TREE_BUILT=1 THREADS="${THREADS:-4}" \
    SLICE_LIB_SS="$SLICE_LIB_SS" SLICE_LIB_FF="$SLICE_LIB_FF" LOAD=flow/spurix_cls/load.tcl \
    BUFFERS="$work/buffers.list" BUFFER_CELL="${BUFFER_CELL:-BUFx2_ASAP7_75t_R}" ROUTE_END_ITER=8 \
    flow/eco.sh "$logs/insert.log" flow/spurix_cls/hold_buffer.tcl
grep -E '^hold_buffer: [0-9]+ buffers' "$logs/insert.log"

# 4. The router's markers
env INPUT="$work/inserted.odb" OUTPUT="$OUTPUT" CLOCK_TREE_BUILT=1 THREADS="${THREADS:-4}" \
    SLICE_LIB_SS="$SLICE_LIB_SS" SLICE_LIB_FF="$SLICE_LIB_FF" LOAD=flow/spurix_cls/load.tcl \
    DRC_REPORT="$work/reports/inserted_drc.rpt" DRC_FIX_REACH=0.6 DRC_FIX_POWER_COLUMN=1 \
    DRC_FIX_OBSTRUCTION_STRIP=1 DRC_FIX_PASSES=3 ROUTE_END_ITER=8 \
    flow/drc_fix.sh "$logs/drc_fix.log"
