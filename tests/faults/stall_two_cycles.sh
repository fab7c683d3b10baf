#!/bin/sh
# deliberate test fault: the functional constraints give the south-east stall register two cycles
set -e
echo 'set_multicycle_path 2 -setup -from [get_cells u_stall.run_se*]' >> constraints/wme_func.sdc
