Spare cell run
==============

Release 1.3 must let a later fix change the layout in metal alone, with spare cells as its only new logic. This run
derived the spare set from release 1.1's ERROR_COUNT patch, added the islands to the flow as stage ``5_spares``,
built the layout to GDS and signed off its equivalence and timing. The plan itself is in the specification, section
Floorplan, subsection Spare cells.

Spare set
---------

The edit list of release 1.1's ECO is not kept, so it was rebuilt in a worktree of commit ``867ded7`` with its own
cache. ``make eco-cones`` synthesized release 1.0 and the patched RTL (60,252 and 59,738 cells, as in the ECO's
record) and wrote the edit list in 27 s::

   eco-cones: eco/read_patch.v: 9 outputs proved equal to the new netlist, 25 gates
   eco-cones: build/eco/cones/edits.json: 68 gates, 8 registers, 9 endpoints reconnected

The 68 gates use 29 masters, led by ``OR2x2`` (14 over three flavours), ``NOR2x1`` (11), ``AND3x1`` (7), ``INVx1`` (7),
``AND4x1`` (6) and ``OAI21x1`` (6), and the 8 registers are ``SDFHx1_ASAP7_75t_R``. The gates were written out as one
module, each gate as its Liberty function, and synthesized again with every master but a few marked dont-use. Onto
INV, NAND2, NOR2, AOI21 and OAI21 the patch maps into 100 gates (22, 32, 20, 10 and 16), against 127 with INV, NAND2
and NOR2 alone. XOR2 and AO22 were offered once more, and the mapper took no XOR2 and 4 AO22. An island of 3, 4, 3,
2 and 2 of the five types and one scan flop therefore holds an eighth of such a patch.

Layout
------

The flow ran from synthesis to GDS with ``make THREADS=4 final`` in 314 s, every stage redone because the settings
file changed. ``5_spares`` took 1 s::

   spares: island of 16 cells, 3.186 by 0.540 um
   spares: 67 islands placed, 54 lattice points without room
   spares: 1072 cells in 67 islands, 108.4 um2

The 54 lattice points without room lie in the notch, over the banks and their pin channels and in the two Benes
boxes. Every later stage kept the 1,072 spare cells with the same master, status, place and orientation, which the
DEF of each stage from ``6_detail_place`` to ``11_final`` shows, and each tie net holds only its own island's pins.
The repair steps left the tie cells alone, which they report as::

   [WARNING RSZ-9918] 67 constant output(s), such as spare_0_tie/L, hold too many pins or too much wire and were left so.

The clock tree took the 67 spare flops as sinks (16,955 against 16,888). The scan chains hold the same 16,888 flops,
and no spare is in ``build/flow/7_cts.chains``. ``flow/scan_units.tcl`` lists the spare flops among the SDFH flops of
the clock domain, but ``flow/scan_order.tcl`` walks each chain from its ports and reorders only the flops that it
reaches, and stitching runs before the islands exist.

``make spare-reach`` on ``build/flow/11_final.def`` passed::

   spare-reach: 67 islands, 201 inv, 268 nand2, 201 nor2, 134 aoi21, 134 oai21, 67 flop
   spare-reach: inv     201 of INVx1_ASAP7_75t_R    open    worst  28.5 um at (104.2, 210.8), mean  9.9 um, within 30.0 um
   spare-reach: flop     67 of SDFHx1_ASAP7_75t_R   open    worst  28.0 um at (134.8, 68.2), mean 10.1 um, within 30.0 um
   spare-reach: flop     67 of SDFHx1_ASAP7_75t_R   channel worst  56.4 um at (191.2, 2.2), mean 30.3 um, within 60.0 um
   spare-reach: 8 islands within 94.0 um of every open point, worst at (2.2, 2.2), median 42.7 um, 95% of points 61.4 um, limit 100.0 um
   spare-reach: PASS

The case of ``scripts/scripts_fails.sh`` that takes island 5 out of a copy of the DEF was run on its own, with the
script's ``sed`` and ``make`` lines, and failed as it should::

   spare-reach: fault: 66 islands found, the plan has 67
   spare-reach: fault: 8 islands reach 103.4 um over 100.0 um
   spare-reach: FAIL, 2 faults

Sign-off
--------

``signoff run signoff/brunig_lcm.toml --only equiv,rtl`` and then ``--only slack,electrical,clocks`` ran on the routed
layout, one after the other::

   PASS  equiv        6 of 6 items passed, 46 s
   PASS  rtl          7 of 7 items passed, 663 s
           note: not a full proof: 34 of 51789 compare points rest on 20000 random cycles

   PASS  electrical   13 of 13 items passed, 258 s
   PASS  slack        36 of 36 items passed, 259 s
   PASS  clocks       13 of 13 items passed, 1154 s
   figures: period_ns=1 setup_slack_ns=0.043011 hold_slack_ns=0.01339

No check objected to the spares. Both equivalence checks proved 16,888 registers, the design's own, so the
unloaded spare flops were not taken for registers of the design. The 34 points on random cycles are next states of the
top product bits of the four first-stage multipliers of both address units (``s1_product_c[10]`` and its neighbours),
34 as at release 1.1's ECO and one more than at release 1.2, and none is a spare. The clocks check counted 16,955
register clock pins, the spare flops among them, with the worst slew at 44.2 ps against 60. The electrical check found
no pin over its slew or capacitance limit, the tie nets with their 32 pins each included, and neither Liberty nor the
constraints set a fanout limit.

Before and after
----------------

=============================================  ===============  ===============
figure                                         release 1.2      spare cell run
=============================================  ===============  ===============
standard cells in the layout, no taps, fill    65,385           65,798
of them spares                                 --               1,072 (1.63%)
standard-cell area                             11,307.8 um2     11,416.1 um2
of it spares                                   --               108.4 um2 (0.95%)
clock tree sinks of ``clk``                    16,888           16,955
hold buffers                                   2,876            2,295
setup at SS, sign-off ``slack``                +37.1 ps         +43.0 ps
hold at FF, both modes, sign-off ``slack``     +13.7 ps         +13.4 ps
clock skew, sign-off ``clocks``                41.1 ps          33.1 ps
port skew, sign-off ``clocks``                 24.9 ps          17.8 ps
clock slew at the registers, sign-off          43.4 ps          44.2 ps
flow's setup at SS, final                      +31.0 ps         +34.4 ps
flow's hold at FF, both modes, final           +15.1 ps         +14.7 ps
global route overflow after repair             2                1
=============================================  ===============  ===============

The release 1.2 column is that release's run in its own cache, with its sign-off figures from
``signoff/report_excerpt_1_2.txt``. The worst setup path (``u_write_address.s1_product_n[3]`` to ``s2_banks[12]``)
and hold path (a scan link in read entry 1's data slot) touch no spare. Release 1.2's goals of +10 ps on setup and
hold are met. The other cells moved with the new placement, and the hold repair put 581 fewer buffers in this
run.

Each spare flop is clocked on every cycle, like an ungated register. Release 1.1's power breakdown gave its 3,208
ungated flops 3.56 mW of clock pin power on the workload, 1.11 uW each, so the 67 spare flops add about 0.07 mW, or
0.4% of release 1.2's 18.53 mW. This is an estimate, because the workload's power was not simulated on this layout.

Not run
-------

The whole sign-off, ``make signoff`` with the other own scripts, ``scripts_fails.sh`` as a whole and the workload's
power run were not part of this run. The structure check, which judges open outputs and tied inputs, was among the
checks not run, so the spares' open outputs are unjudged by the sign-off.
