ECO scripts
===========

These scripts change a routed database of the block in metal alone, from the spare cells that the flow places. They
were written for release 1.4, which added ERROR_MASK to release 1.3 that way, and are kept for the next change of a
frozen layout. Release 1.4's change is part of ``rtl/`` and ``tb/`` since release 1.5, so no make rule runs them at
the head.

==========================  ==========================================================================================
File                        Job
==========================  ==========================================================================================
``patch_place.py``          assigns each patch cell to a free spare and writes the edit list and the new chain file
``eco_connect.tcl``         applies the edit list to a copy of the routed database
``eco_route.tcl``           routes the nets whose pins changed on M2 to M5 and holds every other wire
``eco_final.tcl``           checks the whole layout and times the paths through the patch
``eco_units.tcl``           steps that the stages share
``wire_diff.py``            compares the wiring of two DEFs net by net and layer by layer
==========================  ==========================================================================================

The patch itself is mapped by the synthesis script ``tools/patch_synth.tcl`` with every master but the spare types
barred.

Setting up the next ECO
-----------------------

Start from the commit of the release that the ECO changes, so that ``make`` rebuilds its routed database. Commit
``16bb206`` holds release 1.4's set-up in full: the RTL and bench patches applied to a copy under ``build/eco/src``,
the patch netlist with its port bindings and budgets (``mask_patch.v``, ``.bind``, ``.sdc``), the make rules
(``eco/eco.mk``), the named mutants of the new logic, and the three sign-off configurations (``brunig_lcm_eco``, its
workload run and the frozen run of the upper layers). Take those files from that commit and change the patch.

Routing a metal-only change
---------------------------

``patch_place.py`` gives each patch cell a free spare of its type. It places the cells greedily, then anneals the
assignment from four fixed seeds and keeps the best, on the half-perimeter wire length, a price on the slack of a
simple delay model of the x1 spare cells against the patch's budgets, and a price on every island that the patch leaves
without a spare of some type, so that the free spares still reach every point.

``eco_route.tcl`` routes the nets whose pins the change has changed, and leaves every other wire of the database as it
was. For the route, every net outside the list becomes a special net whose shapes are copies of its wire, and its
regular wire is detached, so that the router neither routes nor moves it. The held nets then get their wires, guides
and properties back, and the stage stops when any of them has changed.

A touched net whose old wire reaches M6 or higher is routed first, on the flow's layers, with every other net held, so
that the router joins its new pins to its old wire and trims the branches to the pins that it lost. The other touched
nets follow on M2 to M5 alone, with their pins reached through V1. The stage stops without a database when a touched
net has no wire or ``drt::check_drc`` finds a violation anywhere.

``wire_diff.py`` compares the ECO layout with the release's. It prints how many nets changed their wires or vias on
each layer and lists them, and fails when a held layer changed or a net outside the touched list changed its wiring.

Release 1.1
-----------

Release 1.1 changed release 1.0 by an ECO that added cells to the routed database. That change is part of ``rtl/``
and ``tb/`` since release 1.2, and its scripts (cone copy, placement, scan entry and repair) are at commit ``867ded7``.
