#!/bin/bash
set -eu

# INPUTS
# Paths are relative to the checkout, from which the script runs.
export LAYOUT_TOOL=${LAYOUT_TOOL:?the command that runs a Tcl script in the layout tool}
export DIAGNOSIS_BUILD=${DIAGNOSIS_BUILD:-build}
export DIAGNOSIS_SDC=${DIAGNOSIS_SDC:-constraints/upe_func.sdc}
export DIAGNOSIS_SHIFT_SDC=${DIAGNOSIS_SHIFT_SDC:-constraints/upe_shift.sdc}
export DIAGNOSIS_SIGNOFF=${DIAGNOSIS_SIGNOFF:-$DIAGNOSIS_BUILD/signoff/upe}
export DIAGNOSIS_OUT=${DIAGNOSIS_OUT:-build/diagnosis}
HERE=$(dirname "$0")
BASE=$DIAGNOSIS_BUILD/flow/results/sky130hd/upe/base
PARASITICS=$DIAGNOSIS_SIGNOFF/parasitics
LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
OUT=$DIAGNOSIS_OUT
mkdir -p $OUT/names $OUT/classes $OUT/stage $OUT/timing $OUT/setup $OUT/removal $OUT/scan $OUT/sram $OUT/long \
  $OUT/sizing $OUT/power $OUT/channel

# INSTANCES OF EACH STAGE
for stage in 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_6_place_repair_timing 4_1_cts 5_1_grt 5_3_fillcell \
  5_route; do
  DIAGNOSIS_DB=$BASE/$stage.odb DIAGNOSIS_TABLE=$OUT/names/$stage.tsv $LAYOUT_TOOL $HERE/stage_names.tcl \
    >$OUT/names/$stage.log 2>&1
done

# CLASSES AND INSERTING STAGE
python3 $HERE/../repair_classes.py --tool "$LAYOUT_TOOL" --db final=$BASE/6_final.odb --work $OUT/classes \
  >$OUT/classes/summary.txt
python3 $HERE/repair_stages.py --classes $OUT/classes/final.tsv --names $OUT/names --out $OUT/stage/cells.tsv \
  >$OUT/stage/summary.txt

# SLACK AT EACH STAGE AND AT SIGN-OFF
$HERE/run_stages.sh >$OUT/timing/run_stages.txt
python3 $HERE/stage_slack.py --cells $OUT/stage/cells.tsv --timing $OUT/timing --out $OUT/stage/slack.tsv \
  >$OUT/stage/slack.txt

# SETUP CLASS AND REBUFFER CELLS
awk -F'\t' 'NR>1 && ($4=="setup" || $1 ~ /^rebuffer/) {print $1}' $OUT/stage/cells.tsv >$OUT/setup/cells.txt
final="DIAGNOSIS_DB=$BASE/6_final.odb DIAGNOSIS_CORNER=ss_100C_1v60 DIAGNOSIS_PROPAGATED=1"
env $final DIAGNOSIS_CELLS=$OUT/setup/cells.txt DIAGNOSIS_PARASITICS=$PARASITICS/ss_100C_1v60.spef \
  DIAGNOSIS_TABLE=$OUT/setup/nets.signoff.tsv $LAYOUT_TOOL $HERE/cell_nets.tcl >$OUT/setup/nets.signoff.log 2>&1
env $final DIAGNOSIS_CELLS=$OUT/setup/cells.txt DIAGNOSIS_PARASITICS=placement \
  DIAGNOSIS_TABLE=$OUT/setup/nets.placement.tsv $LAYOUT_TOOL $HERE/cell_nets.tcl >$OUT/setup/nets.placement.log 2>&1
python3 $HERE/setup_paths.py --cells $OUT/stage/cells.tsv --slack $OUT/stage/slack.tsv \
  --signoff $OUT/setup/nets.signoff.tsv --placement $OUT/setup/nets.placement.tsv >$OUT/setup/summary.txt

# REMOVAL TRIALS
awk -F'\t' 'NR>1 && $4=="setup" {print $1}' $OUT/stage/cells.tsv >$OUT/removal/setup.txt
awk -F'\t' 'NR>1 && $5=="3_3_place_gp" && $1 ~ /^rebuffer/ {print $1}' $OUT/stage/cells.tsv \
  >$OUT/removal/gp_rebuffer.txt
awk -F'\t' 'NR>1 && $1 ~ /^hold/ {print $1}' $OUT/stage/cells.tsv >$OUT/removal/hold_all.txt
awk -F'\t' 'NR>1 && $1 ~ /^hold/ && $4=="scan" {print $1}' $OUT/stage/cells.tsv >$OUT/removal/hold_scan.txt
{
  $HERE/run_removal.sh setup gp_rebuffer
  DIAGNOSIS_CORNER=ff_n40C_1v95 $HERE/run_removal.sh hold_scan hold_all
  DIAGNOSIS_CORNER=ff_n40C_1v95 DIAGNOSIS_SDC=$DIAGNOSIS_SHIFT_SDC $HERE/run_removal.sh hold_scan hold_all
} >$OUT/removal/summary.txt
for list in setup gp_rebuffer; do
  env $final DIAGNOSIS_CELLS=$OUT/removal/$list.txt DIAGNOSIS_PARASITICS=placement DIAGNOSIS_AFTER=placement \
    DIAGNOSIS_REPAIR=1 DIAGNOSIS_SPEF_OUT=/dev/null DIAGNOSIS_NETS_OUT=/dev/null $LAYOUT_TOOL $HERE/removal.tcl \
    >$OUT/removal/$list.repair.log 2>&1
done

# SCAN HOPS AT FF
env DIAGNOSIS_DB=$BASE/6_final.odb DIAGNOSIS_CORNER=ff_n40C_1v95 DIAGNOSIS_PROPAGATED=1 \
  DIAGNOSIS_PARASITICS=$PARASITICS/ff_n40C_1v95.spef DIAGNOSIS_CHAINS=$DIAGNOSIS_BUILD/flow/placed/scan_chains.txt \
  DIAGNOSIS_TABLE=$OUT/scan/hops.ff.tsv $LAYOUT_TOOL $HERE/scan_hops.tcl >$OUT/scan/hops.ff.log 2>&1
python3 $HERE/scan_hops.py --hops $OUT/scan/hops.ff.tsv --hold-cells $(grep -c '^hold' $OUT/stage/cells.tsv) \
  >$OUT/scan/summary.txt

# SRAM PINS
for corner in ss_100C_1v60 ff_n40C_1v95; do
  env DIAGNOSIS_DB=$BASE/6_final.odb DIAGNOSIS_CORNER=$corner DIAGNOSIS_PROPAGATED=1 \
    DIAGNOSIS_PARASITICS=$PARASITICS/$corner.spef DIAGNOSIS_TABLE=$OUT/sram/pins.${corner%%_*}.tsv \
    $LAYOUT_TOOL $HERE/sram_pins.tcl >$OUT/sram/pins.${corner%%_*}.log 2>&1
done
python3 $HERE/sram_pins.py --ss $OUT/sram/pins.ss.tsv --ff $OUT/sram/pins.ff.tsv --cells $OUT/stage/cells.tsv \
  >$OUT/sram/summary.txt

# LONG EAST-WEST NETS
DIAGNOSIS_DB=$BASE/5_route.odb DIAGNOSIS_TABLE=$OUT/long/layers.tsv $LAYOUT_TOOL $HERE/layer_lengths.tcl \
  >$OUT/long/layers.log 2>&1
awk -F'\t' 'NR>1 && $4=="long" {print $1}' $OUT/stage/cells.tsv >$OUT/long/cells.txt
env $final DIAGNOSIS_CELLS=$OUT/long/cells.txt DIAGNOSIS_PARASITICS=$PARASITICS/ss_100C_1v60.spef \
  DIAGNOSIS_TABLE=$OUT/long/nets.signoff.tsv $LAYOUT_TOOL $HERE/cell_nets.tcl >$OUT/long/nets.signoff.log 2>&1
python3 $HERE/long_nets.py --liberty $LIBERTY --spef $PARASITICS/ss_100C_1v60.spef --layers $OUT/long/layers.tsv \
  --cells $OUT/stage/cells.tsv --timing $OUT/timing/6_final.ss.tsv --nets $OUT/long/nets.signoff.tsv \
  >$OUT/long/summary.txt

# GATE SIZES
for slack in 1.0 3.0; do
  python3 $HERE/gate_sizes.py --timing $OUT/timing/6_final.ss.tsv --before $OUT/timing/3_2_place_iop.ss.tsv \
    --classes $OUT/classes/final.tsv --liberty $LIBERTY --slack $slack
done >$OUT/sizing/summary.txt
# POWER BY CLASS
# From sign-off's own instance table of the workload.
python3 $HERE/power_by_class.py --classes $OUT/classes/final.tsv --power $DIAGNOSIS_SIGNOFF/power/instances.tsv \
  >$OUT/power/summary.txt

# LOOKUP CHANNEL AND THE CUT THROUGH U_CONTEXT_1
# The crossing list is the one that make flow-cuts writes for the build.
DIAGNOSIS_DB=$BASE/5_route.odb DIAGNOSIS_TABLE=$OUT/channel/places.tsv $LAYOUT_TOOL $HERE/cell_places.tcl \
  >$OUT/channel/places.log 2>&1
python3 $HERE/channel_density.py --places $OUT/channel/places.tsv --window 1400 449 1880 811 >$OUT/channel/summary.txt
crossings=$DIAGNOSIS_BUILD/flow/cuts/crossings.csv
python3 $HERE/cut_nets.py --crossings $crossings --cut 1640.1 --nets $OUT/channel/cut_nets.txt
DIAGNOSIS_DB=$BASE/5_1_grt.odb DIAGNOSIS_NETS=$OUT/channel/cut_nets.txt DIAGNOSIS_TABLE=$OUT/channel/cut_pins.tsv \
  $LAYOUT_TOOL $HERE/cut_nets.tcl >$OUT/channel/cut_pins.log 2>&1
python3 $HERE/cut_nets.py --crossings $crossings --cut 1640.1 --pins $OUT/channel/cut_pins.tsv >>$OUT/channel/summary.txt
for adjustments in "met1 0.3 met2 0.3 met3 0.1 met4 0.1" "met1 0.2 met2 0.2 met3 0.1 met4 0.1"; do
  echo "fresh global route with $adjustments:"
  DIAGNOSIS_DB=$BASE/5_1_grt.odb DIAGNOSIS_ADJUSTMENTS="$adjustments" $LAYOUT_TOOL $HERE/fresh_route.tcl 2>&1 \
    | grep -E "GRT-9010|GRT-0018" || echo "FAIL no route summary"
done >>$OUT/channel/summary.txt

echo "figures in $OUT/*/summary.txt"
