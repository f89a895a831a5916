#!/bin/sh
# hold eco on the routed design, in rounds: extraction, endpoint slacks of every mode and corner, delay cells
set -e
rounds=$1
# a run can start at a later round from the database that the round before it kept
round=${2:-1}
export ECO_DB=$FLOW_DIR/5_2_area.odb
if [ $round -gt 1 ]; then
    export ECO_DB=$FLOW_DIR/5_3_eco_$((round - 1)).odb
fi

# the round after the last times the final database only
while [ $round -le $((rounds + 1)) ]; do
    export ECO_ROUND=$round
    export ECO_SPEF=$FLOW_DIR/5_3_eco_$round.spef
    openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco_extract.tcl

    # three sessions at a time on two threads each
    for mode in func shift capture; do
        for corner in ss tt ff; do
            echo $mode $corner
        done
    done | xargs -P 3 -n 2 sh -c 'ECO_MODE=$0 ECO_CORNER=$1 ECO_OUT=$FLOW_DIR/reports/eco_${ECO_ROUND}_$0_$1.txt \
        openroad -no_init -no_splash -exit -threads 2 flow/eco_slack.tcl \
        > $FLOW_DIR/logs/5_3_eco_${ECO_ROUND}_$0_$1.log 2>&1 || { echo "slack session $0 $1 failed"; exit 255; }'

    slacks=""
    for mode in func shift capture; do
        for corner in ss tt ff; do
            slacks="$slacks $FLOW_DIR/reports/eco_${round}_${mode}_$corner.txt"
        done
    done
    export ECO_SLACKS="$slacks"
    if [ $round -gt $rounds ]; then
        ECO_TIMING_ONLY=1 openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco.tcl
        break
    fi

    # a later round whose route of its changed nets stops (exit 3) is done again from the same database,
    # with every signal wire taken up as in the first round
    status=0
    ECO_OUT_DB=$FLOW_DIR/5_3_eco_$round.odb \
        openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco.tcl || status=$?
    if [ $status -eq 3 ] && [ $round -gt 1 ]; then
        status=0
        ECO_WHOLE=1 ECO_OUT_DB=$FLOW_DIR/5_3_eco_$round.odb \
            openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco.tcl || status=$?
    fi
    [ $status -eq 0 ] || exit $status
    export ECO_DB=$FLOW_DIR/5_3_eco_$round.odb
    round=$((round + 1))
done
cp $ECO_DB $FLOW_DIR/5_3_eco.odb
