#!/usr/bin/env bash
# usage: platform_copies.sh OUTPUT_DIR
set -euo pipefail

output=$1
sram=sky130_sram_2kbyte_1rw1r_32x512_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$output"

# The 0.04 ns limit on the address and mask pins is below what any driver
# meets at the slow corner and stops repair_design (RSZ-0090). Those pins
# take the view's own default for its inputs, 0.5 ns, instead. The data,
# chip-select and write-enable pins have no limit of their own, and the
# repair did not apply the view's default to them: the closure run at
# 9f88bbd left 59 of them over 0.5 ns at the slow corner. Every input
# except the clocks therefore gets 0.5 ns written out.
sed -E 's/max_transition([[:space:]]*):([[:space:]]*)0\.04[[:space:]]*;/max_transition\1:\2 0.5 ;/' \
  "$kit/lib/${sram}_TT_1p8V_25C.lib" | awk '
  /^ *(pin|bus) *\(/ { clock = 0 }
  /clock *: *true/ { clock = 1 }
  { print }
  !clock && /direction *: *input *;/ { print "        max_transition : 0.5 ;" }
' > "$output/$sram.lib"
limited=$(grep -c '^        max_transition : 0.5 ;' "$output/$sram.lib")
if grep -q 'max_transition *: *0.04' "$output/$sram.lib" || ! grep -q 'default_max_transition *: *0.5 *;' "$output/$sram.lib" \
  || [ "$limited" != 7 ]; then
  echo "platform_copies: input limits of $output/$sram.lib are not 0.5 ns ($limited of 7 input groups limited)" >&2
  exit 1
fi

# The LEF has no antenna values, so nets into the macro would pass
# check_antennas and still break the rule in the GDS.
awk '
  /^ *PIN / { input = 0 }
  /DIRECTION INPUT ;/ { input = 1 }
  { print }
  input && /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }
' "$kit/lef/$sram.lef" > "$output/$sram.lef"
inputs=$(grep -c 'DIRECTION INPUT ;' "$output/$sram.lef")
antennas=$(grep -c 'ANTENNAGATEAREA 0.06 ;' "$output/$sram.lef")
if [ "$inputs" != "$antennas" ] || [ "$inputs" = 0 ]; then
  echo "platform_copies: $antennas antenna values for $inputs inputs" >&2
  exit 1
fi
echo "platform_copies: $sram views in $output ($inputs inputs)"
