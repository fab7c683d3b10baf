Release 1.2's ECO
=================

These are the patch and the scripts of release 1.2's ECO on release 1.1's
routed layout: ``wme_regs.patch`` (the AHB request of the register crossing),
``patch.tcl`` (the edit of the routed database), ``eco.mk`` (the make targets),
``design.json`` and ``signoff/wme_eco.toml`` (its sign-off configuration). They
run at commit fde1f68 (tag release-1.2), whose RTL and flow they were written
for. The main line takes the change in ``rtl/wme_regs.sv`` itself and builds
its layout from synthesis, so its Makefile and CI do not include them.
