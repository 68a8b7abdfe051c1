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

# No cell meets the 0.04 ns limit on the address and mask pins at the slow
# corner, so it is dropped here and the constraints hold those pins instead.
lib=${name}_TT_1p8V_25C.lib
limits=$(grep -c 'max_transition *: *0\.04 *;' "$kit/lib/$lib")
if [ "$limits" -ne 3 ]; then
  echo "kit_views: expected 0.04 ns limits on addr0, wmask0 and addr1 in $lib, found $limits" >&2
  exit 1
fi
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/$lib" >"$out/$lib"

echo "kit_views: $out/$name.lef ($inputs inputs), $out/$lib ($limits limits dropped)"
