#!/bin/sh
# Top outline check
set -e
if [ $# -lt 2 ]; then
  echo "usage: $0 TOP.def SEAM_TILE.lef" >&2
  exit 2
fi
platform=$FLOW_HOME/platforms/asap7/lef
TOP_DEF=$1
TOP_LEFS="$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_*_1x_220121a.lef | tr '\n' ' ') $2"
export TOP_DEF TOP_LEFS
exec openroad -exit -no_init "$(dirname "$0")/check_top_outline.tcl"
