#!/bin/sh
# usage: kit_views.sh OUTPUT_FOLDER
set -eu

out=$1
name=sky130_sram_2kbyte_1rw1r_32x512_8
kit=${PDK_ROOT:?}/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# The LEF gives no antenna gate area, so antenna repair would leave the nets
# into the macro unprotected. Every input gets one here.
awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' \
  "$kit/lef/$name.lef" >"$out/$name.lef"
inputs=$(grep -c 'DIRECTION INPUT' "$kit/lef/$name.lef")
added=$(grep -c 'ANTENNAGATEAREA' "$out/$name.lef")
if [ "$added" -ne "$inputs" ]; then
  echo "kit_views: antenna area on $added of $inputs inputs" >&2
  exit 1
fi

# No cell meets the 0.04 ns limit on the address and mask pins, and the tables
# end there. Every input pin but the clocks is held to 0.15 ns instead, which
# a strong buffer close to the pin meets at the slow corner, so that the
# flow's repair puts one there.
lib=${name}_TT_1p8V_25C.lib
pin_limit=0.15
limits=$(grep -c 'max_transition *: *0\.04 *;' "$kit/lib/$lib")
if [ "$limits" -ne 3 ]; then
  echo "kit_views: expected 0.04 ns limits on addr0, wmask0 and addr1 in $lib, found $limits" >&2
  exit 1
fi
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/$lib" |
  awk -v limit="$pin_limit" '
    { print }
    /^ *(bus|pin)\((din0|addr0|wmask0|csb0|web0|addr1|csb1)\) *\{/ {
      print "        max_transition : " limit ";"
    }' >"$out/$lib"
held=$(grep -c "max_transition : $pin_limit;" "$out/$lib")
if [ "$held" -ne 7 ]; then
  echo "kit_views: $held of 7 input groups held to $pin_limit ns in $out/$lib" >&2
  exit 1
fi

echo "kit_views: $out/$name.lef ($inputs inputs), $out/$lib ($held input groups at $pin_limit ns)"
