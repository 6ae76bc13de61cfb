#!/bin/sh
# Usage: flow/pnr.sh SEED [extra nextpnr options]
set -e
seed=$1
shift
out=${BUILD:-build}/pnr/seed$seed
mkdir -p "$out"

CROSSINGS_JSON=$out/crossings.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json ${BUILD:-build}/impl/gowanda_top.json \
    --lpf constraints/gowanda.lpf \
    --placer ${PLACER:-static} --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --post-route flow/crossings.py \
    --sdf "$out/gowanda_top.sdf" \
    --textcfg "$out/gowanda_top.config" \
    --write "$out/routed.json" \
    --log "$out/nextpnr.log" "$@"
