#!/bin/bash
# ==============================================================================
# hold_buffer.sh      Delay buffers in front of slice inputs that miss hold flat
# ==============================================================================
# Usage: INPUT=db SPEF=spef OUTPUT=db SLICE_NETLIST=v SLICE_SPEF=spef
#        SLICE_LIB_SS=lib SLICE_LIB_FF=lib SDC=sdc LOGS=dir [BELOW_PS=0]
#        [HOLD_MARGIN=3] [PER_BUFFER_PS=9] [BUFFER_CELL=BUFx2_ASAP7_75t_R]
#        [THREADS=4] hold_buffer.sh
#
# On B0, hold into slice 0's up_data inputs misses at FF timed flat (run 90:
# -11.0 ps), and each bit reaches all six slices from one register and one
# inverter of u_update_front, whose swaps cost setup into slice 5 at SS; the
# cells on slice 0's own branch are at R already. A buffer in front of the
# slice pin delays that slice's input alone. In order:
#
# 1. The input's netlist (flow/spurix_cls/close_apply.tcl, no swap).
# 2. A flat session at FF in func mode lists each slice input whose worst
#    endpoint reads under BELOW_PS, with the buffers that its shortfall to
#    HOLD_MARGIN needs at PER_BUFFER_PS each (hold_buffer_list.tcl).
# 3. The buffers are inserted, placed and their nets routed
#    (hold_buffer.tcl, in flow/eco.sh's attempts).
# 4. The router's markers are routed again as in the DRC stage after the
#    hold stage (flow/drc_fix.sh), which passes the database on unchanged
#    when there are none.
#
# With no input listed, the input is passed on as it is.

set -euo pipefail

for name in INPUT SPEF OUTPUT SLICE_NETLIST SLICE_SPEF SLICE_LIB_SS SLICE_LIB_FF SDC LOGS; do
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

# 2. The list
env TOP_NETLIST="$work/input.v" TOP_SPEF="$SPEF" SLICE_NETLIST="$SLICE_NETLIST" SLICE_SPEF="$SLICE_SPEF" \
    SDC="$SDC" OUTPUT="$work/buffers.list" BELOW_PS="${BELOW_PS:-0}" HOLD_MARGIN="${HOLD_MARGIN:-3}" \
    PER_BUFFER_PS="${PER_BUFFER_PS:-9}" \
    timeout 3600 sta -no_init -exit flow/spurix_cls/hold_buffer_list.tcl > "$logs/list.log" 2>&1 \
    || { grep -v '^Warning' "$logs/list.log" | tail -20 >&2; echo "hold_buffer.sh: the list session failed" >&2; exit 1; }
summary=$(grep '^hold buffer list: [0-9]* slice inputs' "$logs/list.log") \
    || { echo "hold_buffer.sh: the list session wrote no summary" >&2; exit 1; }
echo "$summary"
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
