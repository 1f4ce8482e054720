#!/usr/bin/env bash
# Layout picture of a placed database

set -euo pipefail

# usage: scripts/layout_picture.sh ODB PNG WIDTH HEIGHT [EXTRA_LEF ...]
odb=$(realpath "$1")
picture=$(realpath -m "$2")
width=$3
height=$4
shift 4
work=$(mktemp -d /tmp/layout_picture.XXXXXX)

# write the database as DEF
echo "read_db $odb" >"$work/write_def.tcl"
echo "write_def $work/design.def" >>"$work/write_def.tcl"
openroad -no_init -exit "$work/write_def.tcl" >"$work/write_def.log" 2>&1

# Draw it with the views of the kit copy. The cell views give only outlines, so
# one flavour serves. SHOW (a layer regular expression, default OUTLINE) picks the
# layers, and BOX ("X1 Y1 X2 Y2" in um) a region to zoom to.
kit=$(realpath build/kit/asap7/lef)
lefs="$kit/asap7_tech_1x_201209.lef $kit/asap7sc7p5t_28_R_1x_220121a.lef $kit/fakeram_256x64.lef $kit/fakeram7_256x32.lef $kit/fakeram_32x46.lef $kit/fakeram7_128x64.lef $kit/fakeregfile_64x64.lef $kit/fakeregfile_32x46.lef $*"
klayout -zz -e -rd defp="$work/design.def" -rd lefs="$lefs" -rd png="$picture" -rd show="${SHOW:-OUTLINE}" \
  -rd width="$width" -rd height="$height" -rd box="${BOX:-}" -r scripts/layout_picture.py
rm -rf "$work"
