Hold margin at the hand-off
===========================

Run 6 signed off with +6.8 ps of hold at FF, and its flow had added 7,866 hold buffers. A
block's hold reads a few ps worse in the chip's flat timing than alone, so the hand-off target
is at least +10 ps at FF in both modes. ``make hold-buffers`` sorts a layout's hold buffers by
the pins that they serve: it walks from each buffer through the other hold buffers to the first
pin that is not one, and through logic to the first register on either side.

Where the buffers were
----------------------

On the final layout of run 6 (flow at commit 6e1c1a8)::

   hold buffers: 7866 instances named hold*
   hold class: scan link                                  6417
   hold class: input port wr_                             1034
   hold class: register path within clk                    257
   hold class: bank input                                  138
   hold class: input port rq_                                9
   hold class: scan input port                               5

Four in five served scan links, the direct QN to SI connections of the chains. The chains were
stitched by location after the first global placement, before the tree existed, so a link often
joined two flops on different leaves, for example two entries' data slots behind different clock
gates. Sign-off's worst hold path at FF was such a link, with the capturing flop clocked 29 ps
after the launching one::

   u_scoreboard.g_entry[4].slot[425]  ->  u_scoreboard.g_entry[2].slot[425]/SI   +6.8 ps

The write port's inputs were the second class. Their budgets count from the register nearest
the registers' mean clock arrival, and at FF a minimum input delay of 0 from that register's
early arrival meets the port register's late arrival, with no common path credited, about 30 ps
later. The banks, whose inputs need 50 ps of hold, took only 138 buffers.

Attempts
--------

Each attempt was judged at the clock tree stage on the same placement (``make cts``), and the
ones kept through the whole flow. The first was run 7, from a clean checkout at commit
e4bc027; its sign-off, stopped after the slack check to make room for the next run, read
+15.0 ps of setup at SS and +15.8 ps of hold at FF.

=====================================================  ============  ============  ===============
Change                                                 Tree stage    Final         Kept
=====================================================  ============  ============  ===============
none (run 6, hold margin 10 ps, 5 ps on the routed     5,675         7,866         --
design)
chains reordered after the tree, leaves by arrival     1,505         --            replaced by the
(latest first), margin 10 ps                                                       next row
same, margins 14 ps and 12 ps                          1,766         3,483         replaced
port registers hung on earlier tree nets               1,815         --            no
chains reordered along the tree, depth first,          1,208         2,291         replaced
margins 14 ps and 12 ps
same, each chain's last flop kept last                 1,205         2,095         yes
=====================================================  ============  ============  ===============

1. Reordering by arrival alone. After the tree is built, each chain keeps its flops and its
   ports, groups its flops by the leaf net that clocks them, and runs from the latest leaf to the
   earliest, so that no link captures later than it launches. At the tree stage the scan links'
   buffers fell from 4,673 to 475. On the whole flow, 1,546 of the 3,483 hold buffers still
   served links between leaves, almost one for each of the 1,653 changes of leaf along the
   chains: two leaves that part near the root differ by the 5% derates on the part of the tree
   that they do not share, about 15 ps at FF, and the mean arrivals that the order followed do
   not show it.
2. Port registers hung on earlier nets. A copy of each late leaf driver, hung higher in the
   tree, would clock the registers that take a port earlier. At FF those registers lay only 5 to
   10 ps after the registers' mean (184.7 to 189.3 ps against 179.4 ps), so the 245 registers
   that could move gained about 3 ps and the buffer count did not fall. The input class comes from
   the derates on the port's reference, not from the tree, and the change was dropped.
3. Reordering along the tree. The leaves of a chain now follow the tree depth first, and at each
   branch the subtree that the clock reaches last comes first, so consecutive leaves share as much
   of the tree as the chain allows and the derates apply to a short unshared part. The scan links'
   buffers fell to 94 at the tree stage and 292 at the end. That order ended the ring domain's
   chain on the ring reset synchronizer's last stage, and the sign-off's crossings check of the
   clean run failed on that flop's path to ``scan_out[15]``, which the sign-off configuration
   lists as a static test pin for the ring node's flops only::

      fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset.s3 (ring_clk)
           to scan_out[15] (clk)

   Each chain now keeps the last flop that the stitch step chose, which is never a
   synchronizer's first stage, and the sign-off configuration stays as it was.

Hold is repaired to 14 ps at the tree and at global route and to 12 ps on the routed design,
so that sign-off reads at least 10 ps. Run 6's margins were 10 ps and 5 ps.

On the final layout of the kept flow, from the clean run of commit 95133e8 (run 8)::

   hold buffers: 2095 instances named hold*
   hold class: input port wr_                             1255
   hold class: register path within clk                    455
   hold class: scan link between leaves                    199
   hold class: bank input                                  156

The write port's inputs are now the largest class. Their cause lies in the boundary's minimum
input delay of 0 under the 5% derates, which the chip's own timing of the port decides, and they
were left as they are.

``make hold-buffers`` fails when it finds no hold buffer, as on the placed design::

   hold buffers: 0 instances named hold*
   hold buffers: none found
   make: *** [Makefile:232: hold-buffers] Error 1

Before and after
----------------

Sign-off figures of run 6 and of the closure run (run 8, ``runs/07_closure.rst``). Skew is the
project's clock skew script, with the banks' clock pins.

===========================  ===============  ===============
Figure                       Run 6            Run 8
===========================  ===============  ===============
hold buffers                 7,866            2,095
standard-cell area           12,013.0 um2     11,569.7 um2
setup slack, SS              +44.6 ps         +41.4 ps
hold slack, FF, both modes   +6.8 ps          +11.3 ps
clock skew, SS and FF        36.0, 35.3 ps    36.0, 30.9 ps
port skew (sign-off)         25.2 ps          20.6 ps
===========================  ===============  ===============

The hold margin at the hand-off is met. What the chip's flat timing takes of it was not
measured here, since no chip top exists in this project.
