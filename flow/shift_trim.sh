#!/bin/sh
set -e
extract() {
    ECO_DB=$1 ECO_SPEF=$2 openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco_extract.tcl
}
trim() {
    TRIM_STEP=$1 TRIM_DB=$2 TRIM_SPEF=$3 TRIM_OUT_DB=$4 \
        openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/shift_trim.tcl
}
# endpoint slacks of every mode and corner, three sessions at a time on two threads each (flow/eco_slack.tcl)
slacks() {
    for mode in func shift capture; do
        for corner in ss tt ff; do
            echo $mode $corner
        done
    done | ECO_DB=$1 ECO_SPEF=$2 TRIM_LABEL=$3 xargs -P 3 -n 2 sh -c 'ECO_MODE=$0 ECO_CORNER=$1 \
        ECO_OUT=$FLOW_DIR/reports/shift_trim_${TRIM_LABEL}_$0_$1.txt \
        openroad -no_init -no_splash -exit -threads 2 flow/eco_slack.tcl \
        > $FLOW_DIR/logs/5_4_trim_${TRIM_LABEL}_$0_$1.log 2>&1 || { echo "slack session $0 $1 failed" >&2; exit 255; }' \
        || return 1
    for mode in func shift capture; do
        for corner in ss tt ff; do
            echo $FLOW_DIR/reports/shift_trim_${3}_${mode}_$corner.txt
        done
    done
}
mkdir -p $FLOW_DIR/logs
rm -f $FLOW_DIR/5_4_trim.odb $FLOW_DIR/5_4_trim_1.odb $FLOW_DIR/reports/shift_trim_decision.txt

# choice and route
# exit 3 is a route that stopped or left violations, exit 4 a choice that changes no cell
extract $FLOW_DIR/5_3_eco.odb $FLOW_DIR/5_4_trim_0.spef
status=0
trim choose $FLOW_DIR/5_3_eco.odb $FLOW_DIR/5_4_trim_0.spef $FLOW_DIR/5_4_trim_1.odb || status=$?
if [ $status -eq 3 ] || [ $status -eq 4 ]; then
    cp $FLOW_DIR/5_3_eco.odb $FLOW_DIR/5_4_trim.odb
    exit 0
fi
[ $status -eq 0 ] || exit $status

# figures and timing after the route against the hold eco's database
extract $FLOW_DIR/5_4_trim_1.odb $FLOW_DIR/5_4_trim_1.spef
before=$(slacks $FLOW_DIR/5_3_eco.odb $FLOW_DIR/5_4_trim_0.spef before) || exit 1
after=$(slacks $FLOW_DIR/5_4_trim_1.odb $FLOW_DIR/5_4_trim_1.spef after) || exit 1
TRIM_SLACKS_BEFORE="$before" TRIM_SLACKS_AFTER="$after" \
    trim report $FLOW_DIR/5_4_trim_1.odb $FLOW_DIR/5_4_trim_1.spef ""
case $(cat $FLOW_DIR/reports/shift_trim_decision.txt) in
    keep) cp $FLOW_DIR/5_4_trim_1.odb $FLOW_DIR/5_4_trim.odb ;;
    revert) cp $FLOW_DIR/5_3_eco.odb $FLOW_DIR/5_4_trim.odb ;;
    *) echo "shift trim: no decision"; exit 1 ;;
esac
