#!/bin/sh
# deliberate test fault: a quantizer register of the routed layout clocked straight from the clk port
# usage: sh tests/faults/ungated_register.sh [BUILD_FOLDER], build/wme by default
set -e
def=${1:-build/wme}/final/wme.def
register=$(grep -o -m1 'u_quant\.lookup_scale[^ ]*' $def)
REGISTER="$register" perl -pi -e 's/\Q( $ENV{REGISTER} CLK )\E//; s/^(    - clk \( PIN clk \))/$1 ( $ENV{REGISTER} CLK )/' $def
