ECO scripts
===========

Release 1.4 adds ERROR_MASK to release 1.3 as a metal-only ECO. The committed ``rtl/`` and ``tb/`` stay release 1.3's,
and ``make`` builds release 1.3's routed database from them first. The ECO then changes only wires and vias of that
database: its new logic is made of the spare cells that release 1.3 placed, and no cell is added, removed, resized or
moved. ``make eco-final`` builds the ECO layout, and ``make signoff`` signs off both releases.

==========================  ==========================================================================================
File                        Job
==========================  ==========================================================================================
``rtl.patch``               the RTL change, applied to a copy under ``build/eco/src``
``tb.patch``                the testbench and reference model change, applied to the same copy
``design_json.py``          the design description of the copy, with the error_mask test in the errors run
``mask_patch.v``            the patch: the new unit ``lcm_error_mask`` of the patched RTL, joined to release 1.3's
                            registers
``mask_patch.sdc``          the timing budgets of the patch's ports
``mask_patch.bind``         the pin of release 1.3's database that each port of the patch takes
``patch_place.py``          assigns each patch cell to a free spare and writes the edit list and the new chain file
``eco_connect.tcl``         applies the edit list to a copy of the routed database
``eco_route.tcl``           routes the nets whose pins changed on M2 to M5 and holds every other wire
``eco_final.tcl``           checks the whole layout and times the paths through the patch
``eco_units.tcl``           steps that the stages share
``wire_diff.py``            compares the wiring of two DEFs net by net and layer by layer (``make eco-wires``)
``mutants.py``              runs the named mutants of the error mask (``make eco-mutants``)
``eco.mk``                  the make rules, included by the Makefile
==========================  ==========================================================================================

Stages
------

==================  ======================================  ================================================================
target              output                                  step
==================  ======================================  ================================================================
``eco-src``         ``build/eco/src``                       copy of ``rtl/``, ``tb/`` and ``tests/`` with both patches
``eco-synth``       ``build/eco/synth/brunig_lcm.v``        the patched RTL with the release's synthesis script, the
                                                            sign-off's reference netlist
``eco-patch``       ``build/eco/patch``                     the patch mapped with every master but the spare types barred
                                                            (``tools/patch_synth.tcl``), and the spare assignment
``eco-connect``     ``build/eco/2_eco_connect``             the edits on a copy of ``build/flow/11_final.odb``
``eco-route``       ``build/eco/3_eco_route``               the route of the touched nets
``eco-final``       ``build/eco/4_eco_final`` and ``.gds``  checks, timing and the GDS
``eco-views``       ``build/eco/views``                     the hand-off views of the ECO layout
``eco-signoff``     ``build/signoff/brunig_lcm_eco``        ``signoff/brunig_lcm_eco.toml`` and the own scripts
==================  ======================================  ================================================================

The patch
---------

The patched RTL puts the new logic into one unit, ``lcm_error_mask``. ``mask_patch.v`` instantiates that unit on the
release's register outputs and joins its results where release 1.3's logic takes them: the kept error kinds take over
the loads of the kind registers' outputs, the read-back is ORed into the bridge's ring-side capture of the answer, and
the refusal of 0x0006 is dropped at the bridge's core-side capture. The release's registers drive only QN, so the ports
come in that polarity. The release already decodes the register block (address bits 14:3 all zero) and a valid write,
and the patch takes those two nets in place of twelve address bits, valid and write, which keeps its decode three
levels deep. Synthesis maps the patch onto the spare types alone, and the sign-off's ``equiv`` and ``rtl`` checks prove
the ECO netlist equal to the patched RTL.

``patch_place.py`` gives each patch cell a free spare of its type. It places the cells greedily, then anneals the
assignment from four fixed seeds and keeps the best, on the half-perimeter wire length, a price on the slack of a simple
delay model of the x1 spare cells against the budgets of ``mask_patch.sdc``, and a price on every island that the patch
leaves without a spare of some type, so that the free spares still reach every point. A port bound to a release net may take any copy of that net
behind buffers and inverter pairs, and copies wired below M6 come first, so that their new route leaves M6 and M7 alone.
The patch flops join the core chain link nearest their middle, with scan enable from the nearest net of its tree.

Routing a metal-only change
---------------------------

``eco_route.tcl`` routes the nets whose pins the change has changed, and leaves every other wire of the database as it
was. For the route, every net outside the list becomes a special net whose shapes are copies of its wire, and its
regular wire is detached, so that the router neither routes nor moves it. The held nets then get their wires, guides
and properties back, and the stage stops when any of them has changed.

A touched net whose old wire reaches M6 or higher is routed first, on the flow's layers, with every other net held, so
that the router joins its new pins to its old wire and trims the branches to the pins that it lost. The other touched
nets follow on M2 to M5 alone, with their pins reached through V1. A kept net whose upper wire the router changed all
the same is routed anew with them and listed in ``3_eco_route.upper``. The log gives the global route's overflow of
each pass (``eco: ... global route overflow``). The stage stops without a database when a touched net has no wire or
``drt::check_drc`` finds a violation anywhere.

``make eco-wires`` then compares the ECO layout with release 1.3's. It prints how many nets changed their wires or vias
on each layer and lists them, and fails when M8, V8, M9 or V9 changed or a net outside the touched list changed its
wiring.

Mutants of the error mask
-------------------------

The sign-off's mutant check draws its mutants over the whole design, so it may draw none in the error mask. ``make
eco-mutants`` runs named mutants of the new logic instead. Each is a copy of the patched RTL with one textual edit, and
the bench is built on it with Verilator as the sign-off builds it. The run ``+test=errors,error_count,error_mask`` must
pass on the unmutated copy and fail on every mutant. An edit whose text is not found exactly once fails the check, and
so does a mutant that does not build.

===========================  =========================  ============================================================
mutant                       file                       edit
===========================  =========================  ============================================================
mask_read_bit3_ignored       ``lcm_error_mask.v``       read kinds masked by ``{1'b0, error_mask[2:0]}``
mask_write_bits_1_0_swapped  ``lcm_error_mask.v``       write kinds masked with bits 1 and 0 swapped
write_without_reg_write      ``lcm_error_mask.v``       mask written on ``reg_valid & mask_hit``
write_without_reg_valid      ``lcm_error_mask.v``       mask written on ``reg_write & mask_hit``
decode_0x0007                ``lcm_error_mask.v``       ``REGISTER_ERROR_MASK`` at 0x0007
decode_bit3_ignored          ``lcm_error_mask.v``       address bit 3 left out of ``mask_hit``
read_back_bits_3_2_swapped   ``lcm_error_mask.v``       read-back with bits 3 and 2 swapped
read_back_not_decoded        ``lcm_error_mask.v``       read-back of the mask at every address
read_back_high_bits          ``lcm_register_bridge.v``  read-back ORed into bits 7:4
mapped_range_0x0005          ``lcm_control.v``          ``register_mapped`` ends at ``REGISTER_ERROR_COUNT``
===========================  =========================  ============================================================

The builds run four at a time on two threads each. With the error_mask test of ``tb.patch`` all ten mutants fail the
run, and the check takes about 80 s. With the same patch but the error_mask test emptied, seven of the nine mutants of
the first set passed the run and the check failed. CI runs the check in the background, after the ECO's bench check.

Release 1.1
-----------

Release 1.1 changed release 1.0 by an ECO that added cells to the routed database. That change is part of ``rtl/``
and ``tb/`` since release 1.2, and its scripts (cone copy, placement, scan entry and repair) are at commit ``867ded7``.
