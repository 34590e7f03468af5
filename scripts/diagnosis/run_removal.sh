#!/bin/bash
set -eu
export DIAGNOSIS_DB=$DIAGNOSIS_BUILD/flow/results/sky130hd/upe/base/6_final.odb
export DIAGNOSIS_CORNER=${DIAGNOSIS_CORNER:-ss_100C_1v60} DIAGNOSIS_PROPAGATED=1
OUT=$DIAGNOSIS_OUT/removal
HERE=$(dirname "$0")
SIGNOFF_SPEF=$DIAGNOSIS_SIGNOFF/parasitics/$DIAGNOSIS_CORNER.spef
MODE=$(basename "$DIAGNOSIS_SDC" .sdc)
LABEL=${MODE#upe_}.${DIAGNOSIS_CORNER%%_*}

# REMOVAL OF EACH LIST
# Each list is removed twice, once timed on estimates everywhere and once on sign-off's extraction with the
# estimates of the first session for the changed nets only.
for list in "$@"; do
  DIAGNOSIS_CELLS=$OUT/$list.txt DIAGNOSIS_PARASITICS=placement DIAGNOSIS_AFTER=placement \
    DIAGNOSIS_SPEF_OUT=$OUT/$list.estimates.spef DIAGNOSIS_NETS_OUT=$OUT/$list.nets.txt \
    $LAYOUT_TOOL "$HERE/removal.tcl" >"$OUT/$list.$LABEL.placement.log" 2>&1
  python3 "$HERE/spef_subset.py" --spef "$OUT/$list.estimates.spef" --nets "$OUT/$list.nets.txt" \
    --out "$OUT/$list.changed.spef"
  DIAGNOSIS_CELLS=$OUT/$list.txt DIAGNOSIS_PARASITICS=$SIGNOFF_SPEF DIAGNOSIS_AFTER=hybrid \
    DIAGNOSIS_ESTIMATES=$OUT/$list.changed.spef \
    $LAYOUT_TOOL "$HERE/removal.tcl" >"$OUT/$list.$LABEL.hybrid.log" 2>&1
  for mode in placement hybrid; do
    echo "$list $LABEL $mode: $(grep -E '^(session|removal|worst|tns|slew|setup vio|hold ends)' "$OUT/$list.$LABEL.$mode.log" | tr '\n' ' ')"
  done
done
