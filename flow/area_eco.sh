#!/bin/sh
# area recovery on the routed design: extraction, then the swaps and the route of the whole design
set -e
ECO_DB=$FLOW_DIR/5_2_clock.odb ECO_SPEF=$FLOW_DIR/5_2_area.spef \
    openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/eco_extract.tcl
AREA_DB=$FLOW_DIR/5_2_clock.odb AREA_SPEF=$FLOW_DIR/5_2_area.spef AREA_OUT_DB=$FLOW_DIR/5_2_area.odb \
    openroad -no_init -no_splash -exit -threads $FLOW_THREADS flow/area_eco.tcl
