ECO scripts
===========

Release 1.1 changed release 1.0 by an ECO on its routed database. That change is now part of
``rtl/`` and ``tb/``, and release 1.2 is a new implementation of it, so ``make signoff`` runs no
ECO. Release 1.1 is rebuilt from its own commit, as the README says.

This folder keeps the parts of that ECO that serve the next one on a routed release database.

====================  ====================================================================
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

=============================  ===================  ======================================================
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
