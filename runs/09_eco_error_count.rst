Release 1.1 ECO, the error counter
==================================

Release 1.1 adds ERROR_COUNT at 0x0005 as a functional ECO on the routed release 1.0 database. The release's RTL,
testbench, constraints and flow scripts are unchanged. The change is ``eco/rtl.patch`` and ``eco/tb.patch``, which
make applies to a copy under ``build/eco/src``, and four scripted stages on a copy of ``build/flow/11_final``
(``make eco-final``), signed off with ``signoff/brunig_lcm_eco.toml``. The run recorded here is the one at commit
``e08a9be`` with the bench of ``563f89f``, on the release database of this session's cache, which is byte for byte the
release run's (the flow repeats exactly at 8 threads).

Patch
-----

The RTL patch adds the eight-bit saturating counter to ``lcm_control``, maps 0x0005 and returns the count there. The
patched RTL was synthesized with the release's script and constraints (59,738 cells against 60,252 for 1.0, because
the synthesis restructures shared decode logic). ``eco/cones.py`` then compares the two netlists::

   eco-cones: eco/read_patch.v: 9 outputs proved equal to the new netlist, 25 gates
   eco-cones: 8 endpoints patched, 43 gates copied, 16 cuts onto old nets proved equal, 0 candidates refused by the proof, 25 proofs
   eco-cones: build/eco/cones/edits.json: 68 gates, 8 registers, 9 endpoints reconnected

The new registers' fan-in cones (43 gates) come from the patched synthesis, cut at 16 release nets whose cones ABC's
SAT proved equal. The read data and refusal endpoints could not be taken from the synthesis at that size: their new
cones run through the descriptor and table read multiplexers, which the synthesis restructured, and copying them would
have brought in 773 gates. They keep their release cones behind ``eco/read_patch.v``, 25 gates that OR the count into
the read data at address 0x0005 and drop the refusal there, and each of its nine outputs was proved equal to the patched
synthesis. ``make eco-cones-fails`` swaps two address bits in a copy of the patch and sees it refused.

Layout
------

============================  ==========================================================================================
stage                         result
============================  ==========================================================================================
2_eco_place                   68 gates and 8 SDFH flops added, 9 endpoints moved, 0 gates swept. Placed by the cells
                              they connect to and legalized with every release cell locked: 344 fill cells displaced,
                              37 new fill cells. The flops take the clock leaf of ``u_control.error_kind[0]`` and join
                              chain 7 after ``u_control.error_kind[2]``, 0.8 um from their middle.
3_eco_route                   wires taken off the 43 routed nets whose pins changed, incremental route, 0 violations,
                              in the first attempt
4_eco_repair                  setup of the change -0.7 ps at SS after routing; one patch gate swapped from RVT to LVT
                              (``eco_patch_u_read_data_6``), +6.0 ps; hold of the change +29.4 ps
============================  ==========================================================================================

The four stages took about five minutes. No release cell was moved, resized or removed. The first ECO layout created
its cells and nets with plain brackets in their names, where the database escapes the names that it reads from
Verilog, and its sign-off failed parasitics on 19 nets and stopped in power and IR. The names are escaped since commit
``e08a9be``, and the run below is on that layout.

Sign-off
--------

``signoff run signoff/brunig_lcm_eco.toml --record`` gave (excerpt in ``signoff/report_excerpt_eco.txt``)::

   SIGNOFF PASS brunig_lcm_eco: 30 passed; not applicable: antenna, levels, faults, record

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 8 changes
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 128, with no bound
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 34 of 51789 compare points rest on 20000 random cycles

``equiv`` proved the layout netlist equal to the patched synthesis, register by register. The frozen check kept ports,
pins, pin order, outline, placement and clock tree of the release, with the eight new registers excepted. It counts no
fill cell, so the fill that the new cells displaced is not listed. The own scripts on the ECO database::

   scan-shift: PASS
   xcheck: PASS
   clock-skew: SS: skew 36.0 ps over 16824 sinks, within the limit of 80 ps
   clock-skew: FF: skew 30.9 ps over 16824 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.21 mV (1.60%) with dynamic power times 1.25, limit 3.0%
   ir-scaled: VSS: 7.42 mV (1.06%) with dynamic power times 1.25, limit 3.0%
   slvt-share: 1757 SLVT of 68648 standard cells, 2.6% (of their area 1.4%), limit 35.0%
   power-compare: test=virus draws 23.974 mW, test=workload 21.389 mW in standard cells (1.12 times)
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 1.6 ps (rd_data[284] hold slack)
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 0.7 ps (rd_data[16] hold slack)
   check-views: constraints: 9414 slacks of 1182 ports in scenes ss ff shift_ss shift_ff compared, worst difference 0.000 ps
   check-views: PASS

Before and after
----------------

===============================  ============  ============  ==================================================
Figure                           1.0           1.1           Note
===============================  ============  ============  ==================================================
setup slack, func, SS            +41.4 ps      +18.2 ps      ``core_address[6]`` to ``core_rdata[0]``, through
                                                             the patch
hold slack, FF, both modes       +11.3 ps      +11.3 ps      release paths
clock skew (sign-off)            31.1 ps       31.1 ps
port skew (sign-off)             20.6 ps       20.6 ps
IR drop, VDD                     1.58%         1.58%         11.08 mV, bank 7
power                            71.6 mW       71.6 mW
placed standard cells            68,572        68,648        76 added, 0 removed, 0 resized, 0 moved
standard-cell area               11,569.7 um2  11,579.1 um2
nets rerouted                    --            128           the sign-off's count
mutants, all and control         96.7/100%     96.7/100%     patched bench
===============================  ============  ============  ==================================================

Not run
-------

``signoff run --release`` on the ECO configuration, and ``make signoff`` of the release and the ECO together from a
clean checkout, were not part of this run. Both ran later and passed (``runs/10_release_1_1.rst``). The DRT-1231
recovery did not run, since the router finished in its first attempt.
