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
read -r die_x die_y < <(awk '/^DIEAREA/ { print ($7 - $3) / 1000.0, ($8 - $4) / 1000.0; exit }' "$work/6_final.def")
echo "die ${die_x} x ${die_y} um"

# seal ring
klayout -n sg13g2 -zz -r "$kit_scripts/sealring.py" \
  -rd input="$merged" -rd width="$die_x" -rd height="$die_y" -rd output="$work/6_2_sealed.gds"

# front-end fill and Metal1 over the filler cells
# The kit's filler runs flat over the whole die in its Activ and GatPoly
# step, which does not end in reasonable time at this size, so those two
# layers are filled in tiles here. It comes first, so that the kit's metal
# fill keeps its distance from the Metal1 bars.
klayout -n sg13g2 -zz -r "$here/activ_fill.py" \
  -rd input="$work/6_2_sealed.gds" -rd reference="$merged" -rd output="$work/6_3_front_fill.gds"

# metal fill, only inside the seal ring
klayout -n sg13g2 -zz -r "$kit_scripts/filler.py" \
  -rd output_file="$final" -rd no_activ "$work/6_3_front_fill.gds"
