ECO scripts
===========

Release 1.1 changed release 1.0 by an ECO on its routed database. That change is now part of
``rtl/`` and ``tb/``, and release 1.2 is a new implementation of it, so ``make signoff`` runs no
ECO. Release 1.1 is rebuilt from its own commit, as the README says.

This folder keeps the parts of that ECO that serve the next one on a routed release database.

==================  ====================================================================
File                Job
==================  ====================================================================
``cones.py``        turns the changed fan-in cones of a new synthesis into an edit list
``eco_place.tcl``   applies the edit list to a copy of the routed database and places it
``eco_scan.tcl``    puts the new registers into the scan chains
``eco_route.tcl``   routes the changed nets
``eco_repair.tcl``  repairs timing on the changed layout
``eco_units.tcl``   steps that the three stages share
``frozen_table.py`` writes the sign-off's frozen table from the cells that the ECO removed
==================  ====================================================================

The next ECO adds its RTL and testbench patches here, with make rules that apply them to a
copy under ``build/eco/src``, and a sign-off configuration of its own with a frozen table. The
rules, the patches and the configuration of release 1.1 at commit 867ded7 (``eco/eco.mk``,
``signoff/brunig_lcm_eco.toml``) show the whole set-up.
