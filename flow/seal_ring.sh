#!/bin/sh
# Seal ring of the chip
set -eu

# Read the die size from the DEF
# The kit's script places the ring's boundary on the die edge, and its metal 32 um inside it,
# which leaves 34 um to the bond pads that the floorplan puts 70 um in.
die=$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;$/\1 \2/p' "$DEF_FILE")
if [ -z "$die" ]; then
  echo "seal_ring: FAIL no DIEAREA ( 0 0 ) ( X Y ) in $DEF_FILE"
  exit 1
fi
units=$(sed -n 's/^UNITS DISTANCE MICRONS \([0-9]*\) ;$/\1/p' "$DEF_FILE")
width=$(echo "$die" | awk -v units="$units" '{printf "%.3f", $1 / units}')
height=$(echo "$die" | awk -v units="$units" '{printf "%.3f", $2 / units}')
echo "seal_ring: die $width x $height um"

# Run the kit's generator
kit=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout
mkdir -p "$(dirname "$SEAL_GDS")"
rm -f "$SEAL_GDS"
PDK=ihp-sg13g2 KLAYOUT_PATH=$kit klayout -n sg13g2 -zz -r "$kit/tech/scripts/sealring.py" \
  -rd width="$width" -rd height="$height" -rd output="$(realpath -m "$SEAL_GDS")" 2>&1 \
  | grep -v "Box.destroy: already destroyed\|not a git repository" || true
if [ ! -s "$SEAL_GDS" ]; then
  echo "seal_ring: FAIL the kit's sealring.py wrote no $SEAL_GDS"
  exit 1
fi
echo "seal_ring: wrote $SEAL_GDS"
