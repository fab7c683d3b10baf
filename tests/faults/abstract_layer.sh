#!/bin/sh
# deliberate test fault: enc_level[0] of the hand-off abstract moved from M4 to M5
# usage: sh tests/faults/abstract_layer.sh [BUILD_FOLDER], build/wme by default
set -e
perl -pi -e '$in = 1 if /^\s*PIN enc_level\[0\]\s*$/; if ($in && s/LAYER M4 ;/LAYER M5 ;/) { $in = 0 }' ${1:-build/wme}/handoff/wme.lef
