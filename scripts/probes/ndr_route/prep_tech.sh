#!/bin/sh
# Seven-layer tech LEF: drop V7..Pad and the vias and via rules that use them
# Part of probe N1 (run.sh).
awk '
/^LAYER (V7|M8|V8|M9|V9|Pad)$/ {skip=1}
/^VIA (VIA9Pad|VIA89|VIA78) /   {skip=1}
/^VIARULE (Pad_M9|M9_M8|M8_M7) / {skip=1}
{ if (!skip) print }
skip && /^END / {skip=0}
' "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" > tech_m7.lef
