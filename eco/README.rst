ECO scripts
===========

Release 1.1 changed release 1.0 by an ECO on its routed database. That change is now part of
``rtl/`` and ``tb/``, and release 1.2 is a new implementation of it, so ``make signoff`` runs no
ECO. Release 1.1 is rebuilt from its own commit, as the README says.

This folder keeps the parts of that ECO that serve the next one on a routed release database.

====================  =============================================================

File                  Job
====================  ====================================================================
``cones.py``          turns the changed fan-in cones of a new synthesis into an edit list
``eco_place.tcl``     applies the edit list to a copy of the routed database and places it
``eco_scan.tcl``      puts the new registers into the scan chains
``eco_route.tcl``     routes the changed nets
``eco_repair.tcl``    repairs timing on the changed layout
``eco_units.tcl``     steps that the three stages share
``frozen_table.py``   writes the sign-off's frozen table from the cells that the ECO removed
``mutants.py``        runs the named mutants of release 1.4's error mask (``make eco-mutants``)
====================  ====================================================================
=======
===================  ======================================================================
File                 Job
===================  ======================================================================
``cones.py``         turns the changed fan-in cones of a new synthesis into an edit list
``eco_place.tcl``    applies the edit list to a copy of the routed database and places it
``eco_scan.tcl``     puts the new registers into the scan chains
``eco_route.tcl``    routes the touched nets on M2 to M5 and holds every other wire
``eco_repair.tcl``   repairs timing on the changed layout
``eco_units.tcl``    steps that the placement and repair stages share
``frozen_table.py``  writes the sign-off's frozen table from the cells that the ECO removed
``wire_diff.py``     compares the wiring of two DEFs net by net and layer by layer
===================  ======================================================================

The next ECO adds its RTL and testbench patches here, with make rules that apply them to a
copy under ``build/eco/src``, and a sign-off configuration of its own with a frozen table. The
rules, the patches and the configuration of release 1.1 at commit 867ded7 (``eco/eco.mk``,
``signoff/brunig_lcm_eco.toml``) show the whole set-up.

Mutants of the error mask
-------------------------

The sign-off's mutant check draws its mutants over the whole design, so it may draw none in the
error mask. ``make eco-mutants`` therefore runs named mutants of release 1.4's new logic. Each
mutant is a copy of the patched RTL under ``build/eco/mutants`` with one textual edit, and the
bench is built on it with Verilator as the sign-off builds it, with the kit's cell models and the
SRAM model of ``sim/``. The run ``+test=errors,error_count,error_mask`` of the patched bench must
pass on the unmutated copy and fail on every mutant. An edit whose text is not found exactly once
in its file fails the check, and so does a mutant that does not build.

=============================  ===================  ===============================================

mutant                         file                 edit
=============================  ===================  ======================================================
mask_read_bit3_ignored         lcm_error_mask.v     read kinds masked by ``{1'b0, error_mask[2:0]}``
mask_write_bits_1_0_swapped    lcm_error_mask.v     write kinds masked with bits 1 and 0 swapped
write_without_reg_write        lcm_error_mask.v     mask written on ``reg_valid & mask_hit``
write_without_reg_valid        lcm_error_mask.v     mask written on ``reg_write & mask_hit``
decode_0x0007                  lcm_error_mask.v     ``REGISTER_ERROR_MASK`` at 0x0007
decode_bit3_ignored            lcm_error_mask.v     address bit 3 left out of ``mask_hit``
read_back_bits_3_2_swapped     lcm_error_mask.v     ``mask_rdata`` with bits 3 and 2 swapped
read_back_high_bits            lcm_control.v        bits 7:4 of 0x0006 read the mask again
mapped_range_0x0005            lcm_control.v        ``register_mapped`` ends at ``REGISTER_ERROR_COUNT``
=============================  ===================  ======================================================

A ``mask_rdata`` that ignores ``mask_hit`` is not among them. ``lcm_control`` selects it only at
0x0006, where ``mask_hit`` is high, so the edit changes no output, and the run passes on it.

The builds run four at a time on two threads each. With the error_mask test of ``eco/tb.patch``,
all nine mutants failed the run, and the check took 74 s on 15 shared cores, each build and run
about 25 s. With the same patch but the error_mask test emptied, seven mutants passed the run and
the check failed. Only ``decode_0x0007`` and ``mapped_range_0x0005`` were still caught by the
errors and error_count tests. CI runs the check in the background, after the ECO's bench check.
=======
Routing a metal-only change
---------------------------

``eco_route.tcl`` routes the nets whose pins a metal-only change has changed, and leaves every
other wire of the database as it was. You run it through ``run_pnr`` like a flow stage, with the
connected database as ``STAGE_INPUT`` and ``ECO_TOUCHED`` naming a file of the touched nets, one
a line.

For the route, every net outside the list becomes a special net whose shapes are copies of its
wire, and its regular wire is detached, so that the router neither routes nor moves it. The
touched nets are routed on M2 to M5, with their pins reached through V1, and the held nets then
get their wires, guides and properties back. A touched net whose old wire reaches M6 or higher
keeps that wire, and the router joins the new pins to it and trims the branches to the lost ones,
so M6, M7 and the power layers stay as released. Since the held nets are not routed, the route
cannot stop on a held net's pin without access, as release 1.1's ECO route could.

======================================  ======================================================
File                                    Contents
======================================  ======================================================
``STAGE_OUTPUT.odb``, ``.def``, ``.v``  routed database, DEF and netlist, written only when
                                        every check of the stage passes
``STAGE_OUTPUT.layers.rpt``             wire length and via count of the touched nets by layer
``STAGE_OUTPUT.drc.rpt``                ``drt::check_drc`` of the whole layout
``STAGE_OUTPUT.route_drc.rpt``          violations left by the detailed route
``STAGE_OUTPUT.congestion.rpt``         congestion of the global route, where there is some
======================================  ======================================================

The log gives the overflow of the global route (``eco: global route overflow``). The stage stops
without a database when a held wire or a supply wire has changed, when a touched net has changed
above M5 or has no wire, or when ``drt::check_drc`` finds a violation. On release 1.3's layout,
with 65,500 nets, it takes about 10 s.

``wire_diff.py`` then compares the result with the release::

    python3 eco/wire_diff.py build/flow/11_final.def RESULT.def \
      --held-layers M6,M7,V5,V6,V7,M8,M9,V8,V9 --allowed-nets TOUCHED

It prints how many nets changed their wires or vias on each layer and lists those nets. It exits
with 1 when a held layer has changed or a net outside the list has changed its wiring, and with 2
when a file cannot be read.
