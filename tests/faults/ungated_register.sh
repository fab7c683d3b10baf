#!/bin/sh
# deliberate test fault: a quantizer register of the routed layout clocked straight from the clk port
set -e
def=build/wme/final/wme.def
register=$(grep -o -m1 'u_quant\.lookup_scale[^ ]*' $def)
REGISTER="$register" perl -pi -e 's/\Q( $ENV{REGISTER} CLK )\E//; s/^(    - clk \( PIN clk \))/$1 ( $ENV{REGISTER} CLK )/' $def
