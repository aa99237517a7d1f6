#!/bin/bash
# ==============================================================================
# drc_fix.sh              The DRC stage, or a copy where the router left none
# ==============================================================================
# Usage: drc_fix.sh LOG, with INPUT, OUTPUT and DRC_REPORT set as for
# flow/common/drc_fix.tcl. A stage that follows a routed repair cannot know
# beforehand whether that repair's router left markers: with a report that
# lists none, the database goes on unchanged; with one that lists any, the
# markers' nets are routed again (flow/common/drc_fix.tcl, which fails on a
# report that names no net). A missing or unreadable report fails.
#
# DRC_FIX_PASSES (1 unless set) bounds the passes: while a pass's router
# leaves markers, the next pass takes them up from that pass's database and
# report. On A0's top, the pass after the hold stage's setup repair moved two
# buffers out of a VSS strap's column, and the router still left one short
# there, on the net between them. A pass before the last writes
# <OUTPUT's stem>_pass<N>.odb, its report in reports/ and its log in
# LOG.pass<N>; the last report is copied to reports/<OUTPUT's stem>_drc.rpt.

set -euo pipefail

log=$1
passes=${DRC_FIX_PASSES:-1}
stem=$(basename "${OUTPUT:?}" .odb)
report_dir=$(dirname "$OUTPUT")/reports
input=${INPUT:?}
report=${DRC_REPORT:?}
for pass in $(seq 1 "$passes"); do
    if [ ! -r "$report" ]; then
        echo "drc_fix.sh: no marker report $report" >&2
        exit 1
    fi
    if [ -s "$report" ] && grep -q '^violation type: ' "$report"; then
        if [ "$pass" -lt "$passes" ]; then
            output=$(dirname "$OUTPUT")/${stem}_pass$pass.odb
            pass_log=$log.pass$pass
        else
            output=$OUTPUT
            pass_log=$log
        fi
        echo "drc_fix.sh: pass $pass of $passes takes up $(grep -c '^violation type: ' "$report") markers of $report"
        INPUT=$input OUTPUT=$output DRC_REPORT=$report flow/openroad.sh "$pass_log" flow/common/drc_fix.tcl
        input=$output
        report=$report_dir/$(basename "$output" .odb)_drc.rpt
        if [ "$output" = "$OUTPUT" ]; then
            exit 0
        fi
    elif [ -s "$report" ]; then
        echo "drc_fix.sh: $report is not empty but lists no marker" >&2
        exit 1
    else
        echo "drc_fix.sh: $report lists no marker, $input goes on as $OUTPUT" | tee -a "$log"
        cp "$input" "$OUTPUT"
        if [ "$report" != "$report_dir/${stem}_drc.rpt" ]; then
            cp "$report" "$report_dir/${stem}_drc.rpt"
        fi
        exit 0
    fi
done
