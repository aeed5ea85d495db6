First route to GDS
==================

The first run through every stage, from synthesis to the GDS, with the old power grid. The
flow's figures were read at each stage, and sign-off then timed the routed DEF with
``--only slack,electrical,clocks``.

Results
-------

The global route started with 7,551 tracks of overflow and ended with none after five extra
rounds. Its tightest spot lies between two bank pairs at the south edge::

   [INFO GRT-9011] Tightest area (179.0, 5.7) (181.3, 8.0) um: 119% of what detailed routing
   can fill; 1.4% of the die is above 100%.

The detailed route ended with no violation in 32 s, and the router's check of the filled
layout found none. The repair stage on the routed design found the shift mode's FF hold at
+1.9 ps, under its 5 ps margin, and added 1,314 hold buffers, whose 598 nets routed clean.

=========================  =============  ============  =================
Figure                     Flow           Sign-off      Note
=========================  =============  ============  =================
setup, func, SS            +33.4 ps       +40.7 ps      clk group
hold, func, FF             +12.4 ps       +11.4 ps
hold, func, TT             +21.2 ps       +21.8 ps
hold, func, SS             +26.5 ps       +27.4 ps
clock skew, clk            21 ps (tree)   29.7 ps
port skew                  --             16.5 ps       limit 30 ps
clock pin slew, TT         --             34.5 ps       limit 60 ps
=========================  =============  ============  =================

Sign-off's slack check passed all 36 items and its clocks check all 13, though the clocks
check took 46 minutes of the run, most of it tracing every register's paths in the shift
mode. Its electrical check failed one::

   FAIL  electrical   12 of 13 items passed, 553 s
         fail port_buffers: 36 ports meet logic with no buffer or pad between: rd_ready,
         rq_c[0], rq_c[10], rq_c[1], rq_c[6] and 31 more

Fix
---

Repair had taken out the buffers behind these inputs, so the detailed placement stage now puts
``buffer_ports -inputs`` ahead of its repairs, which keep such buffers. Outputs are driven by
registers and were not listed.
