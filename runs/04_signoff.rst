Whole sign-off
==============

``make signoff`` rebuilt the flow from synthesis with the new power grid and the input buffers,
and ran every check of the sign-off configuration on the routed DEF and GDS. The run took
about an hour on 8 cores while other jobs shared the machine.

Results
-------

Layout, timing and the decks passed::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed

Figures of the run:

=============================  ============  ====================================
Figure                         Sign-off      Note
=============================  ============  ====================================
setup slack, func, SS          +38.1 ps      flow: +31.7 ps
hold slack, FF, both modes     +4.1 ps       flow: +6.9 ps
hold slack, SS                 +24.8 ps
hold slack, TT                 +15.8 ps
clock skew                     29.2 ps       port skew 19.2 ps
clock pin slew                 32.4 ps
router and deck markers        0 and 0       203,043 stock deck markers
IR drop                        0.38%         fed over all M9 pins, see below
power                          59.7 mW       power virus
cell area                      12,030 um2    utilisation 40.7%
=============================  ============  ====================================

The IR figure is lower than that of the run with the bump feed points (1.51%, in the power
grid record), because the configuration does not include them and the nets are fed over every
M9 pin.

Three checks failed::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         ring_in_data[1], ring_in_data[2], ring_in_data[3]
   FAIL  crossings    9 of 11 items passed
         fail qualified/u_ring_node.request_write*: scan_out[15] takes
         u_ring_node.request_address with no select, enable or clock gate that follows from
         a listed synchroniser out of ring_clk
         fail static/scan_in: scan_in: matches no crossing that an earlier entry has not taken
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for brunig_lcm: run once with --record, and
         commit it

Diagnosis and fix
-----------------

The three ring inputs each drove one buffer that the global placement's repair had put in, so
``buffer_ports`` left them alone, and the repair at detailed placement then moved an OR4 input
back onto the ports. The flow now marks every input net that drives a single buffer as not to
be touched. Marking the scan enable's net as well left its top buffer's input at 327 ps against
a 320 ps limit, which the repair stage on the routed design could no longer mend, so that net
stays free. On the rebuilt layout every input but the clocks, ``scan_en`` and ``scan_mode``
drives exactly one buffer, and the repair stage had nothing left to do. Sign-off's electrical
and slack checks on that layout, with a run-time copy of the configuration that points at it::

   PASS  electrical   13 of 13 items passed, 721 s
   PASS  slack        36 of 36 items passed, 723 s
   figures: period_ns=1 setup_slack_ns=0.044619 hold_slack_ns=0.006772

The other checks were not run again on it.

The crossing failures are not the layout's. The sixteenth chain holds the ring domain's flops,
and its output ``scan_out[15]`` is timed against ``clk`` in the functional constraints, so the
ring node's request address reaches a ``clk`` output. That chain's output needs ``ring_clk`` in
the functional mode, or an entry of its own. The static entry for ``scan_in`` matches nothing,
because the constraints time the chain inputs against ``clk``.

The record check wants a whole run with ``--record``, which was not made.
