#!/bin/bash
set -eu
OUT=$DIAGNOSIS_OUT/timing
BASE=$DIAGNOSIS_BUILD/flow/results/sky130hd/upe/base
PARASITICS=$DIAGNOSIS_SIGNOFF/parasitics
HERE=$(dirname "$0")
mkdir -p "$OUT"

run() {
  local stage=$1 corner=$2 parasitics=$3 propagated=$4 label=$5
  DIAGNOSIS_DB=$BASE/$stage.odb DIAGNOSIS_CORNER=$corner DIAGNOSIS_PARASITICS=$parasitics \
    DIAGNOSIS_PROPAGATED=$propagated DIAGNOSIS_SPEF_OUT=$OUT/$stage.$label.spef DIAGNOSIS_TABLE=$OUT/$stage.$label.tsv \
    $LAYOUT_TOOL "$HERE/cell_timing.tcl" >"$OUT/$stage.$label.log" 2>&1
  grep -E "^(session|wns|tns|worst)" "$OUT/$stage.$label.log" | tr '\n' ' '
  echo
}

# PLACEMENT, IDEAL CLOCKS
for stage in 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing; do
  run $stage ss_100C_1v60 placement 0 ss
done

# CLOCK TREE AND ROUTING, PROPAGATED CLOCKS
for corner in ss_100C_1v60 ff_n40C_1v95; do
  label=${corner%%_*}
  run 4_1_cts $corner placement 1 $label
  run 5_1_grt $corner global_routing 1 $label
  run 5_3_fillcell $corner extract 1 $label
  run 5_route $corner extract 1 $label
  run 6_final $corner $PARASITICS/$corner.spef 1 $label
done
