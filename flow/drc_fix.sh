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

set -euo pipefail

log=$1
if [ ! -r "${DRC_REPORT:?}" ]; then
    echo "drc_fix.sh: no marker report $DRC_REPORT" >&2
    exit 1
fi
if [ -s "$DRC_REPORT" ] && grep -q '^violation type: ' "$DRC_REPORT"; then
    exec flow/openroad.sh "$log" flow/common/drc_fix.tcl
fi
if [ -s "$DRC_REPORT" ]; then
    echo "drc_fix.sh: $DRC_REPORT is not empty but lists no marker" >&2
    exit 1
fi
echo "drc_fix.sh: $DRC_REPORT lists no marker, ${INPUT:?} goes on unchanged" | tee "$log"
cp "$INPUT" "${OUTPUT:?}"
