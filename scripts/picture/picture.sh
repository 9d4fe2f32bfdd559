#!/bin/bash
# Small PNG of a placed or routed database
#   picture.sh DATABASE.odb OUTPUT.png [UM_PER_PIXEL]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
export PICTURE_ODB=$1
export PICTURE_PNG=$2
export PICTURE_RESOLUTION=${3:-0.5}
export QT_QPA_PLATFORM=offscreen
export XDG_RUNTIME_DIR=${XDG_RUNTIME_DIR:-/tmp/runtime-$(id -u)}

# draw it
echo "picture: $PICTURE_ODB -> $PICTURE_PNG at $PICTURE_RESOLUTION um a pixel"
openroad -no_init -exit "$here/outer.tcl" > "$PICTURE_PNG.log" 2>&1

# a missing picture is a failure
if [ ! -s "$PICTURE_PNG" ]; then
  echo "picture: no image written, see $PICTURE_PNG.log"
  exit 1
fi
rm -f "$PICTURE_PNG.log"
