Closure run from a clean checkout
=================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 95133e8, with ``build/``
linked to an empty folder, on 8 threads. It rebuilt every stage from synthesis to GDS, wrote the
hand-off views, ran the whole sign-off and then the project's own scripts. The flow and the
views took about 10 minutes, the sign-off 62 and the scripts 47. ``runs/signoff.csv`` was renewed from the
run's figures.

The sign-off's last line::

   SIGNOFF PASS brunig_lcm: 29 passed; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared the committed ``views/brunig_lcm.lef`` and ``views/brunig_lcm.pins.csv``
with the ones just built and passed, and ``goals`` found the die area at 45,582.25 um2, the
frozen outline. The own scripts::

   scan-shift: PASS
   xcheck: PASS
   slvt-share: 1742 SLVT of 68572 standard cells, 2.5% (of their area 1.4%), limit 35.0%
   clock-skew: SS: skew 36.0 ps over 16816 sinks, within the limit of 80 ps
   clock-skew: FF: skew 30.9 ps over 16816 sinks, within the limit of 80 ps
   ir-scaled: VDD: 11.21 mV (1.60%) with dynamic power times 1.25, limit 3.0%
   ir-scaled: VSS: 7.42 mV (1.06%) with dynamic power times 1.25, limit 3.0%
   power-compare: test=virus: 71.588 mW in all, 47.626 mW in macros, 23.962 mW in standard cells
   power-compare: test=workload: 69.021 mW in all, 47.645 mW in macros, 21.377 mW in standard cells
   power-compare: PASS
   check-views: timing: SS: 3425 values of 1183 ports compared, worst difference 1.6 ps
   check-views: timing: FF: 3425 values of 1183 ports compared, worst difference 0.6 ps
   check-views: PASS

Figures against run 6
---------------------

===============================  ============  ============  ===========================
Figure                           Run 6         Run 8         Note
===============================  ============  ============  ===========================
setup slack, func, SS            +44.6 ps      +41.4 ps      an address unit's stage 2
hold slack, FF, both modes       +6.8 ps       +11.3 ps      ``runs/06_hold_margin.rst``
clock skew (sign-off)            34.8 ps       31.1 ps
port skew (sign-off)             25.2 ps       20.6 ps
IR drop, VDD                     1.58%         1.58%         bank 7, east end
power                            71.4 mW       71.6 mW       47.6 mW of it in the banks
logic cells                      60,139        60,139
placed standard cells            --            68,572        fill and taps not counted
standard-cell area               12,013.0 um2  11,569.7 um2
===============================  ============  ============  ===========================

The worst setup path at SS runs from the write address unit's first stage to its second,
as in run 6, and the worst hold path at FF is a functional path into the switch table::

   +41.4 ps  u_write_address.s1_product_c[2]  ->  u_write_address.s2_banks[22]
   +11.3 ps  u_bank_control.wdata[442]        ->  u_switch_table.g_entry[2].settings[123]

Repair on the routed design
---------------------------

The routed design read +12.3 ps of hold at FF, above the repair stage's 12 ps margin, so the
stage found nothing to repair::

   eco: setup 33.8 ps, hold 12.3 ps (margin 12.0), 0 slew and 0 load violations
   eco: nothing to repair

The router therefore did not run in that stage, and its step for a stop on a pin without
access point (DRT-1231) was not exercised. In run 7 the stage repaired 871 cells and the route
finished in its first attempt.

Banks' clock arrival
--------------------

The tree stage reports each bank's clock arrival against the registers' mean in both modes, on
the placement's wire estimates. In ps, over the eight banks:

==========  ==================  ===============
Scene       Registers' mean     Banks
==========  ==================  ===============
func, SS    325.3               333.4 to 356.1
func, FF    179.4               184.0 to 197.9
shift, SS   352.7               360.8 to 383.5
shift, FF   190.3               194.9 to 208.7
==========  ==================  ===============

The shift mode's mean is later because the ring domain's registers join ``clk`` there through
the clock mux. On the routed database the clock skew script counts the banks with the
registers, and the latest sink at SS is bank 7's clock pin at 354.7 ps, 36.0 ps after the
earliest register.

Memory BIST on the final netlist
--------------------------------

The sign-off's gate-level check ran ``+test=mbist`` on the routed netlist from four start
states::

   final/test=mbist    pass    passes from seed1, seed2, seed3, ones

Not run
-------

``signoff run --release`` was not run. The chip's flat timing of the block was not run, since
the project has no chip top.
