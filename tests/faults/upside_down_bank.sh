#!/bin/sh
# deliberate test fault: window bank 0 of the routed layout turned upside down
# usage: sh tests/faults/upside_down_bank.sh [BUILD_FOLDER], build/wme by default
set -e
build=${1:-build/wme}
perl -pi -e 's/^(    - u_window\.bank0\.u_macro \S+ \+ \S+ \( \d+ \d+ \)) FN ;/$1 S ;/' $build/final/wme.def
grep -q 'u_window.bank0.u_macro .* S ;' $build/final/wme.def
