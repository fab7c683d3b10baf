#!/bin/sh
# deliberate test fault: window bank 0 of the routed layout turned upside down
set -e
perl -pi -e 's/^(    - u_window\.bank0\.u_macro \S+ \+ \S+ \( \d+ \d+ \)) FN ;/$1 S ;/' build/wme/final/wme.def
grep -q 'u_window.bank0.u_macro .* S ;' build/wme/final/wme.def
