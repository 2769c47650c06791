#!/bin/bash
# Usage: make_bad_inputs.sh WORK_FOLDER ROUTED_TILE_FOLDER
work=$1
tile=$2
if [ -z "$work" ] || [ ! -f "$tile/6_final.odb" ] || [ ! -f "$tile/6_final.spef" ]; then
    echo "FAIL no routed tile in '$tile'"
    exit 1
fi
rm -rf $work
mkdir -p $work/no_spef $work/cut_spef

# MISSING PARASITICS
cp $tile/6_final.odb $work/no_spef/

# CUT PARASITICS
# The SPEF file stops in its name map, before any net.
cp $tile/6_final.odb $work/cut_spef/
head -c 200000 $tile/6_final.spef > $work/cut_spef/6_final.spef
