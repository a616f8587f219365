#!/usr/bin/env bash
# Seal ring and fill on the merged GDS
set -euo pipefail

merged=$(realpath "$1")
final=$(realpath -m "$2")
work=$(dirname "$final")
here=$(dirname "$(realpath "$0")")

export PDK=ihp-sg13g2
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
kit_scripts=$KLAYOUT_PATH/tech/scripts

# die outline from the final DEF
read -r die_x die_y < <(awk '/^UNITS DISTANCE MICRONS/ { units = $4 }
  /^DIEAREA/ { print ($7 - $3) / units, ($8 - $4) / units; exit }' "$work/6_final.def")
echo "die ${die_x} x ${die_y} um"

# seal ring
klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
  -rd input="$merged" -rd width="$die_x" -rd height="$die_y" -rd output="$work/6_2_sealed.gds"

# own fill
# The kit's filler runs flat over the whole die in its Activ and GatPoly
# step, which does not end in reasonable time at this size, and its fixed
# metal squares leave the gaps between dense wires nearly empty. Activ,
# GatPoly and a close metal fill go in here first, and the kit's fill then
# keeps its distance from them. This step also marks the pad ring and SRAM
# outlines as nofill for the kit's fill, on every metal but Metal5 over the
# SRAMs.
klayout -n sg13g2 -zz -r "$here/layout_fill.py" \
  -rd input="$work/6_2_sealed.gds" -rd reference="$merged" -rd output="$work/6_3_front_fill.gds"

# kit's metal and TopMetal fill, inside the seal ring and outside the nofill outlines
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" \
  -rd output_file="$final" -rd no_activ "$work/6_3_front_fill.gds"
