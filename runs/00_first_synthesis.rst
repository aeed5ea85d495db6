First synthesis and READ_ENTRIES
================================

The first synthesis of the full RTL set the number of read entries. The specification plans
16 entries and accepts 12 to 32, with ``READ_ENTRIES`` chosen to come nearest 50,000 cells.
Both runs used the same synthesis script, the functional SDC and the SS libraries, with every
register kept.

==============  ========  =========  ================  =========================
READ_ENTRIES    Cells     Flops      Area (um2)        Source
==============  ========  =========  ================  =========================
16              64,720    19,268     16,007            ``build/flow/synth``
12              59,407    16,880     15,011            ``build/synth_entries12``
==============  ========  =========  ================  =========================

Each entry costs about 1,330 cells (600 flops of row, order and 512-bit data slot, plus its
share of the slot read mux and the hazard compare), more than the plan's 950, and the switch
table alone came to about 12,700 cells. So even the smallest accepted value lies above 50,000,
and 12 is the nearest. Twelve entries still cover the read latency: a read holds its entry from
its handshake to the cycle its data leaves, ten cycles, and ``rq_ready`` needs two free
entries, so reads can be accepted every cycle while ``rd_ready`` stays high. The bench's
workload run confirms it at 1,000 vectors per thousand cycles.

The outline was then sized from the synthesis at 12 entries (``make outline``): 213.5 by
213.5 um less a 106.75 by 106.75 um notch, for 47.8% of the L.

Placement of that netlist met the first timing target, worst setup slack +44 ps at SS with
scan flops, clock gates, OCV and uncertainty, against -50 ps allowed. The worst paths end in
the address units' second stage, after the stride products::

   44 ps  u_read_address.s1_product_h  ->  s2_banks   (21 levels)
   46 ps  u_write_address.s1_product_c ->  s2_banks   (23 levels)
