#!/bin/sh
# Usage: flow/pnr.sh SEED [OUTPUT_FOLDER]
set -e
seed=$1
out=${2:-${BUILD:-build}/pnr/seed$seed}
mkdir -p "$out"

CROSSINGS_JSON=$out/crossings.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json ${NETLIST:-${BUILD:-build}/impl/gowanda_top.json} \
    --lpf constraints/gowanda.lpf \
    --pre-place flow/floorplan.py \
    --placer static --router router2 --seed "$seed" --threads 1 \
    --report "$out/report.json" --detailed-timing-report \
    --post-route flow/crossings.py \
    --sdf "$out/gowanda_top.sdf" \
    --textcfg "$out/gowanda_top.config" \
    --write "$out/routed.json" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1
