Release 1.4
===========

Release 1.4 adds ERROR_MASK at 0x0006 to release 1.3 as an ECO in metal alone. The committed RTL, testbench, constraints
and flow are release 1.3's, and ``make`` builds release 1.3's routed database from them. The RTL and testbench changes
are ``eco/rtl.patch`` and ``eco/tb.patch`` on a copy, and the stages of ``eco/eco.mk`` make the new logic out of the
spare cells that release 1.3 placed, by changing wires and vias only. ``eco/README.rst`` describes the stages.

The change
----------

The patched RTL puts the register, its decode, the masking of both ports' kinds and the read-back into a new unit,
``lcm_error_mask``, inside ``lcm_control``. ``register_mapped`` reaches 0x0006, and ERROR_MASK reads 0 through
``register_data``. Its read-back is ORed into the answer where the bridge's ring side takes it, because the read path
from the address registers to the bridge's ``core_rdata`` had only 25 to 30 ps of setup slack at SS in release 1.3. A
first patch that joined the read-back at ``core_rdata``'s D pins added two gates there, and the sign-off's timing missed
by 54 ps (run 21).

The testbench patch gives the reference model ERROR_MASK and adds the test ``error_mask`` to the errors run
(``+test=errors,error_count,error_mask``). Two expectations of release 1.3 change, each to its new outcome. The ring
test's list of unmapped addresses expected 0x0006 to be refused, and now expects it to be answered and to read back a
written value; 0x0007 and the rest of the list are still refused. The error counter's test wrote its unmapped
neighbour 0x0006 and expected a refusal, and now expects the write to be done and to clear nothing. The new test covers
each kind masked alone, all four and none, read-back, reset, masked reads and writes still erroring at their ports,
STATUS bit 4, a sweep of a mask write against an error of the same cycle, a read and a write erroring together with one
masked, writes in every state, and 0x0007 refused. A scratch copy with the read kinds left unmasked failed it with 39
mismatches, and five other broken copies failed too.

The specification was reviewed from its register and error sections alone, and the review's eight findings changed
the text (the design review's rows 3.1 to 3.8). ``make eco-mutants`` runs ten named mutants of the new logic (mask
bits, write enable, decode, read-back and mapped range), and the patched bench kills all ten.

The patch
---------

``eco/mask_patch.v`` instantiates ``lcm_error_mask`` of the patched RTL on release 1.3's nets and joins its results
where release 1.3 takes them, and ``eco/mask_patch.bind`` names those nets by their pins:

* the kept kinds take over every load of the eight kind report registers' outputs but the scan inputs, in QN polarity;
* the read-back is ORed into ``ring_rdata``'s D pins under the ring side's ``request`` and ``acknowledge_seen``;
* the refusal of 0x0006 is dropped at ``core_refused``'s D pin while ``valid`` is high;
* the decode takes the release's own nets for a valid write (``_064369_``) and for the register block
  (``_076637_``, address bits 14:3 all zero), which an exhaustive simulation of the address registers' cone found, in
  place of twelve address bits, ``valid`` and ``core_write``.

``tools/patch_synth.tcl`` maps the patch with every master barred but the spare types, against the budgets of
``eco/mask_patch.sdc``. The patch has 58 cells, none of them a buffer:

======  ========  ========  ========  ========  ========  ===========
INVx1   NAND2x1   NOR2x1    AOI21x1   OAI21x1   SDFHx1    cells
======  ========  ========  ========  ========  ========  ===========
22      19        3         2         8         4         58
======  ========  ========  ========  ========  ========  ===========

``eco/patch_place.py`` put them on 58 spares of ten islands (cells an island: 15 with 6, 16 with 1, 23 with 10, 24 with
8, 25 with 3, 33 with 8, 34 with 11, 35 with 5, 36 with 2, 46 with 4). The four mask flops joined chain 8 between
``core_rdata[3]`` and ``core_rdata[1]``, which grew from 1,121 to 1,125 flops, each with scan enable from the nearest
net of its tree. The 58 patch nets have 1,342 um of wire, the longest 87.5 um (``eco_mask_006``), and
``build/eco/4_eco_final.nets.rpt`` lists each. No release gate was replaced, so none is left with an open output: the
kind registers keep driving their scan links and the patch, and the old D drivers of ``core_refused`` and ``ring_rdata``
drive the patch.

The route
---------

99 nets changed pins: the 58 patch nets, the tie nets of the ten islands, and 31 release nets, which
``build/eco/2_eco_connect.touched.rpt`` names with the pins that each gained and lost:

==================================================  =====  ==========================================================
release nets                                        count  why rerouted
==================================================  =====  ==========================================================
kind report registers' outputs                      8      lost their two loads in the error logic, gained the patch
``ring_rdata`` and ``core_refused`` D nets          5      lost the register's D pin to the patch, gained the patch
decode and control inputs of the patch              13     gained patch inputs (address bits 2:0, ``valid``,
                                                           ``request``, ``acknowledge_seen``, wdata bits, reset, the
                                                           two decodes)
scan enable nets and the chain link                 5      gained the mask flops' SE, and SI of the first mask flop
==================================================  =====  ==========================================================

Every other net was held as a special net while these were routed. The global routes of both passes had an overflow
of 0, detailed routing ended with 0 violations, and ``drt::check_drc`` found none on the whole layout. ``make
eco-wires`` shows wiring changed on 99 nets, on V1 to M5, and on V5 and M6 on one net, ``_003517_``. M7, V6, V7 and the
power layers M8, V8, M9 and V9 are unchanged, and the sign-off's frozen check holds the power layers.

``_003517_`` is the output of ``u_bank_control.read_report_kind[3]`` at (38.1, 64.8) um. Its two loads in the error
logic sit 30 um north at (40, 94), and the wire to them jumps twice onto M6 around y = 71 to 76 um. The patch takes both
loads, so that whole branch goes. Three attempts to keep M6 and V5 as released were made:

1. Ports bound to a release net take a copy of it wired below M6 where one exists. This kept seven of eight such nets
   off M6 in the first patch.
2. Touched nets with wire above M5 are routed first in a pass of their own on the flow's layers, so that the router
   joins their new pins to the old wire. Two of the three such nets kept their upper wire, and ``_003517_`` did not,
   because the router trims the branch to the lost loads, M6 jumps included.
3. Only the V1 vias on the lost pins were taken out of the connected DEF before that pass (commit ``48d0e08``, taken out
   again in ``10c964e``), so that the old branch no longer touched them. The router still routed ``_003517_`` anew,
   since the branch then dangles.

What limits it is the release's own wire: the pins that the patch must take hang at the end of an M6 branch. A fix
that leaves that branch in place would have to leave a 30 um dangling wire on the net. The chip must therefore make
the V5 and M6 masks again as well as V1 to V4 and M2 to M5. ``make eco-frozen-upper`` runs the frozen check with M6, M7
and V5 to V7 held and names that net as the only change. On the released ECO layout it reads::

   FAIL  frozen       13 of 15 items passed
           fail layer/V5: 1 changes: _003517_ (VIA56 gone from 39.852 75.92)
           fail layer/M6: 1 changes: _003517_ (VIA56 gone from 39.852 75.92)

Timing
------

The first patches missed setup on the flow's timing, because the decode of fifteen address bits became a chain of up
to twelve x1 spare gates across islands, and the ``valid`` flop, loaded with five more pins, broke the 320 ps slew limit
at 14 pins (run 22). Taking the release's own decodes made the patch's decode three levels deep and left ``valid``
with one more load. On the flow's timing of the final layout, the paths through the patch meet setup at SS by 78.7 ps
and hold at FF by 43.5 ps (``build/eco/4_eco_final.patch.rpt``), and the design has no slew or load violation.
With the sign-off's parasitics read into the flow's timer (a probe outside the flow, on the final layout), the worst
paths through the patch meet setup at SS by 107.1 ps, at ``spare_35_flop_0/D`` (ERROR_MASK bit 1), and hold by
17.6 ps. The read-back's join at ``ring_rdata`` meets its 1 ns bound by 166 ps.

Iterations
----------

======  ==========================================================  =========================================
run     patch                                                       result
======  ==========================================================  =========================================
20      62 cells mapped for area, read-back at ``core_rdata``       flow setup -191.8 ps on the mask write
21      mapped for the boundary's timing, assignment annealed       sign-off setup -53.9 ps at ``core_rdata[2]``
22      read-back on the ring side through a register, 78 cells     sign-off setup +37.7 ps, but 14 pins on
                                                                    ``valid`` over the slew limit and four
                                                                    unlisted crossings
23      the release's two decodes, 60 cells                         flow setup on the patch +106.4 ps, but
                                                                    the equivalence could not pair the
                                                                    read-back registers
24      read-back without a register, 58 cells                      flow setup on the patch +176.9 ps, free
                                                                    inverters' reach 33.1 um over 30
25      the islands that the patch empties priced                   flow setup on the patch +78.7 ps,
                                                                    spare-reach passes, sign-off timing,
                                                                    equivalence and crossings pass
======  ==========================================================  =========================================

Between runs 22 and 23, taking ``valid`` from its inverter's output and tightening the decode's budget by a
``set_max_delay`` in the patch synthesis were tried by hand on the flow's timing (setup -31.0 and -20.8 ps) and
dropped.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at ``a1367f4`` rebuilt release 1.3 and gave SIGNOFF PASS
for it with every own script passing, the equivalence with release 1.2's RTL among them, and then built the ECO and
gave (excerpt in ``signoff/report_excerpt_1_4.txt``)::

   SIGNOFF PASS brunig_lcm_eco: 30 passed; not applicable: antenna, levels, faults, record

   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
           note: nets_rerouted = 99, with no bound
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 33 of 51801 compare points rest on 20000 random cycles

The own scripts passed on the ECO layout: scan shift through all 16 chains with chain 8 at 1,125 flops, the four-state
check of the control outputs on the patched RTL and the ECO netlist, SLVT share, clock skew, scaled IR drop, the power
comparison with the workload's goal of 18.44 mW, the hold buffer goals, the check of the views, spare reach and the
wiring check. The gate-level check ran ``+test=mbist`` and the errors run with ``error_mask`` on the ECO netlist from
four start states and passed. ``make eco-mutants`` killed all ten mutants. With the figures recorded in
``runs/signoff.csv`` at ``3357baf``, ``signoff run signoff/brunig_lcm_eco.toml --release`` on the same database gave
``SIGNOFF PASS brunig_lcm_eco: 31 passed; not applicable: antenna, levels, faults``, the record check among the passed
(excerpt in ``signoff/report_excerpt_1_4_release.txt``). It took 34 minutes.

==========================================  =====================  =====================
figure                                      1.3                    1.4
==========================================  =====================  =====================
cells added, removed, resized, moved        --                     0, 0, 0, 0
spares used (inv, nand2, nor2, aoi21,       none                   22, 19, 3, 2, 8, 4
oai21, flop)
spares left                                 201, 268, 201, 134,    179, 249, 198, 132,
                                            134, 67                126, 63
nets rerouted                               --                     99
layers changed                              --                     V1 to V4, M2 to M5,
                                                                   V5 and M6 on one net
scan chain 8                                1,121 flops            1,125 flops
setup, SS, both modes                       +36.6 ps               +37.4 ps
hold, FF, both modes                        +13.0 ps               +13.0 ps
clock skew, SS and FF                       29.0 and 26.1 ps       27.8 and 26.1 ps
IR drop, VDD                                1.58%                  1.58%
standard-cell power, workload               18.256 mW              18.259 mW
standard-cell power, virus                  20.858 mW              20.862 mW
DRC, LVS                                    clean                  clean
==========================================  =====================  =====================

The 1.3 figures are those of the same ``make signoff`` run. The clock tree is release 1.3's, and its earliest and
latest sinks at SS are the same on both layouts, but the earliest (``u_read_address.s1_product_c[10]``) is reached 1.2
ps later on the ECO layout's extraction, so the skew reads 27.8 ps against 29.0 ps. Why its arrival moved was not
traced.

Power of the spare cells
------------------------

The power breakdown by group ran on this run's sign-off power checks (``16_power_breakdown_1_4.rst``). The 1,072 spare
cells draw 0.081 mW on both the workload and the virus, 0.44% and 0.39% of the standard cells, almost all of it in the
clock pins of the 67 spare flops, which are clocked whether they are used or not. The 58 used spares draw 0.0048 mW,
nearly all in the clock pins of the four mask flops, and the free ones 0.076 mW. Release 1.1's breakdown had estimated
the spare flops' clock power at 0.07 mW.

Not run or not met
------------------

* V5 and M6 change on one net, as above.
* The bench does not write ERROR_MASK across a ring reset (design review row 3.6).
* The patch's delay model in ``patch_place.py`` is rough: its slack differed from the routed timing by up to about
  100 ps either way, so the routed timing decides.
* The decodes that the patch takes from the release are named by gate (``_064369_``, ``_076637_``). A release database
  built otherwise would fail the sign-off's equivalence rather than pass wrongly.
* The open items of release 1.0 stand: the SRAM's typical-only view, no antenna rules, the DRT-1231 recovery never
  exercised, and no chip-level timing.
