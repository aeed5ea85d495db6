Brunig-LCM interface
====================

``brunig_lcm`` is the 16 KB vector memory beside a tensor core that converts BF16 tensors between the NHWC, NCHW and
channel-blocked layouts. The DMA fabric writes 32-element vectors into it on the write port, and the tensor core reads
them back on the read request and read data ports, in the tensor's own order or in the blocked order. Software programs
the tensors and starts memory BIST over a byte-wide register ring that joins the 32 instances of the die. This guide
gives what you see at those ports and registers. The structure behind them and the reasons for the rules are in the
Brunig-LCM specification. The 8 KB derivative ``brunig_lcm_8k`` (release 1.6) has the same ports and registers, and
section 8 KB derivative lists what differs.

Ports
-----

=====================  =====  ====  ==========  ==========================================================
port                   dir    bits  clock       meaning
=====================  =====  ====  ==========  ==========================================================
``clk``                in     1                 core clock, 1.0 ns
``rst_n``              in     1                 core reset, asynchronous, active low
``wr_valid``           in     1     ``clk``     write request valid
``wr_ready``           out    1     ``clk``     write request ready, from a register
``wr_tensor``          in     3     ``clk``     tensor number
``wr_view``            in     2     ``clk``     view
``wr_n``, ``wr_c``     in     11    ``clk``     coordinates of element 0
``wr_h``, ``wr_w``     in     11    ``clk``     coordinates of element 0
``wr_data``            in     512   ``clk``     elements 0 to 31
``rq_valid``           in     1     ``clk``     read request valid
``rq_ready``           out    1     ``clk``     read request ready, from a register
``rq_tensor``          in     3     ``clk``     tensor number
``rq_view``            in     2     ``clk``     view
``rq_n``, ``rq_c``     in     11    ``clk``     coordinates of element 0
``rq_h``, ``rq_w``     in     11    ``clk``     coordinates of element 0
``rd_valid``           out    1     ``clk``     read data valid, held until ``rd_ready``
``rd_ready``           in     1     ``clk``     read data ready
``rd_error``           out    1     ``clk``     the read had an error and its data is zero, low while ``rd_valid`` is low
``rd_data``            out    512   ``clk``     elements 0 to 31, meaningful only while ``rd_valid`` is high
``ring_clk``           in     1                 ring clock, 4.0 ns, asynchronous to ``clk``
``ring_rst_n``         in     1                 ring reset, asynchronous, active low
``ring_in_valid``      in     1     ring        ring byte valid
``ring_in_data``       in     8     ring        ring byte
``ring_out_valid``     out    1     ring        ring byte valid
``ring_out_data``      out    8     ring        ring byte
``scan_mode``          in     1                 test mode, ring domain clocked from ``clk``
``scan_en``            in     1                 scan shift enable
``scan_in``            in     16                chain inputs
``scan_out``           out    16                chain outputs
=====================  =====  ====  ==========  ==========================================================

Element ``e`` of a vector is bits ``[16e+15:16e]`` of ``wr_data`` and ``rd_data``. In functional operation
``scan_mode`` and ``scan_en`` are 0. In scan shift both are 1 and ``clk`` runs at 10 ns. The parameter
``READ_ENTRIES`` (12 to 32) sets how many reads can be in flight.

Addressing
----------

The memory holds 2048 quads. A quad is a 64-bit bank word of four 16-bit elements, and lane ``j`` is bits
``[16j+15:16j]`` of it. FP8 data is stored as element pairs, so the block moves 16-bit elements whatever the format.
Quad address ``q`` (eleven bits) is stored in row ``q[10:3]`` of bank ``q[2:0] ^ {p2, p1, p0}``, where ``pi`` is the
parity of ``mask_i & q[10:3]`` and the three masks are the tensor's XOR matrix ``M``. Your testbench can model the
memory as eight banks of 256 rows (128 in the 8 KB derivative). Quads of two tensors with different matrices can fall into the same bank word, so
give each row to one tensor only.

A request names a tensor, a view and the coordinates (n, c, h, w) of the vector's first element. The tensor's
descriptor gives the quad address of element (n, c, h, w), modulo 2048, as

``q = 8 * base_row + n * stride_n + h * stride_h + w' * stride_w + c' * stride_c``

A quad holds four consecutive elements of the innermost stored dimension, which is ``c`` for NHWC and blocked and ``w``
for NCHW. That coordinate is divided by four (``c' = c / 4`` and ``w' = w`` for NHWC and blocked, ``c' = c`` and
``w' = w / 4`` for NCHW) and must be a multiple of four. Products and sums wrap at eleven bits, and coordinates are not
range checked.

The view sets the order of the 32 elements:

====  ====  ==================================================================
code  view  element ``e``
====  ====  ==================================================================
0     C     channel ``c + e`` of pixel (n, h, w)
1     W     pixel ``w + e`` of channel c, at (n, h)
2     B     channel ``c + (e % 4)`` of pixel ``w + e / 4``, at (n, h)
3     none  always an error
====  ====  ==================================================================

Six pairs of view and layout fall in exactly eight quads, which are the vector's slots ``k = 0..7``:

=====  =============  =================================================  ==============================
view   layout         quad of slot k                                     element in lane j of slot k
=====  =============  =================================================  ==============================
C      NHWC, blocked  ``q + k * stride_c``                               ``4k + j``
W      NCHW           ``q + k * stride_w``                               ``4k + j``
B      NHWC, blocked  ``q + k * stride_w``                               ``4k + j``
B      NCHW           ``q + (k / 2) * stride_c + (k % 2) * stride_w``    ``4 * (4 * (k % 2) + j) + k / 2``
=====  =============  =================================================  ==============================

Any other pair (C on NCHW, W on NHWC or blocked, view 3, layout 3) is an error.

Banks and the switch table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight slots must fall in eight different banks. The descriptor names a switch-table entry for each view, and the
entry gives the expected bank ``pattern[k]`` of each slot for a vector whose slot 0 is in bank 0. Let ``b0`` be the bank
of slot 0. A request is served when the eight pattern values are all different and slot k lies in bank
``b0 ^ pattern[k]`` for all k. Otherwise it has a bank conflict, which is an error. The Brunig-LCM specification,
section Switch table and bank pattern, explains why the pattern depends on the strides and ``M``.

The entry's switch settings route the elements through a 32-input Benes network. Position ``p`` on the bank side is lane
``p % 4`` of bank ``p / 4``. The network has nine stages of sixteen 2x2 switches:

=============  ===  ===  ===  ===  ===  ===  ===  ===  ===
stage ``s``    0    1    2    3    4    5    6    7    8
bit ``d(s)``   4    3    2    1    0    1    2    3    4
=============  ===  ===  ===  ===  ===  ===  ===  ===  ===

Switch ``i`` of stage s joins position ``lo``, which is ``i`` with a zero inserted at bit ``d(s)``, and position
``hi = lo + 2^d(s)``. A setting of 1 crosses the two (out[lo] = in[hi] and out[hi] = in[lo]), and 0 passes them
straight. A write applies stages 0 to 8 in order, from element index to position, and then each position is XORed
with ``b0 << 2``. A read takes the same path backwards, through stages 8 to 0, so one entry serves both directions. The
block folds ``b0`` into stages 6 to 8 to do this, as the Brunig-LCM specification, section Benes network, describes.
The row of slot k is read or written in bank ``b0 ^ pattern[k]``.

An entry is therefore correct when its settings take the element that lane j of slot k holds (table above) to position
``4 * pattern[k] + j``. The reset contents of the table cover the six legal pairs with the identity pattern
(``pattern[k] = k``), and you program other entries yourself.

Core ports
----------

The write request, read request and read data ports are valid/ready interfaces on ``clk``. A transfer takes place at a
rising edge of ``clk`` at which valid and ready are both high, and that cycle is cycle 0 of the request. A write carries
its data with the request. A read returns one vector on ``rd_data``.

==============  ===========================================================================================
signal          behaviour
==============  ===========================================================================================
``wr_ready``    High in cycle t+1 when the two-entry skid at the write input holds at most one write at the end
                of cycle t.
``rq_ready``    High in cycle t+1 when at least two read entries are free in cycle t, counted before the
                allocations and releases of cycle t.
both readies    Also low while the logic behind them is in reset, in the configuration state and while memory
                BIST runs.
``rd_valid``    High while the output register holds the data of a read. It stays high, with ``rd_data`` and
                ``rd_error`` unchanged, until a cycle in which ``rd_ready`` is high.
``rd_error``    High with ``rd_valid`` when the read had an error, in which case ``rd_data`` is zero.
==============  ===========================================================================================

A read that meets no contention offers its data in cycle 10. Each cycle that it waits at the banks or behind older read
data adds one cycle, and ``rd_ready`` low holds the data in the output register. Read data leaves in acceptance order.
A read holds an entry from its acceptance until its data leaves the port. With ``rd_ready`` high and no write traffic,
at most ten entries are held at the start of a cycle, so ``rq_ready`` stays high and you can issue a read each
cycle. In the same way, writes alone do not fill the skid, and you can issue a write each cycle.

A write is not answered. Its effect is seen by all reads accepted after it, as described under Requests that meet below.

Register ring
-------------

The ring is a daisy chain of byte-wide stages on ``ring_clk``. A byte is sampled at a rising edge at which
``ring_in_valid`` is high, and a packet is a run of consecutive valid bytes. You must separate packets by at least one
cycle with valid low. A node forwards what is not addressed to it one ``ring_clk`` cycle later on ``ring_out_valid`` and
``ring_out_data``.

A request packet has three bytes for a read and four for a write:

=====  ======  ====================================================================================
byte   bits    request
=====  ======  ====================================================================================
0      7       0, a request
0      6:0     hop count, where 0 addresses this node and any other value is forwarded less one
1      7       1 write, 0 read
1      6:0     address bits 14:8
2      7:0     address bits 7:0
3      7:0     write data (writes only)
=====  ======  ====================================================================================

The first node after the ring master is therefore reached with hop count 0, the next with 1, and so on. A node consumes
a request with hop count 0 and answers it with a two-byte response on ``ring_out``, which the later nodes forward
unchanged:

=====  ======  ==========================================
byte   bits    response
=====  ======  ==========================================
0      7       1, a response
0      1:0     0 done, 1 refused
1      7:0     read data, 0 for a write or a refusal
=====  ======  ==========================================

The ring master must keep at most one request outstanding on the whole ring and wait for its response before it sends
the next. For example, the node at hop count 0 enters the configuration state on ``00 80 00 01`` and returns STATUS on
``00 00 01``.

Inside the node, a request crosses to the core through a four-phase handshake with two-flop synchronizers in each
direction, and the core side performs it. The request is raised at the ``ring_clk`` edge that samples the gap after the
last byte. The core takes it two ``clk`` cycles after its synchronizer's output rises and performs it in the next cycle.
The ring-clocked part of that path takes a fixed time, so the number of ``clk`` cycles from a ring byte to the
write's effect differs between the grades and can move by one with the phase of the two clocks. That number is not
specified. Rely instead on the window that section Errors gives for a write to ERROR_MASK, which holds at every period.
A request is refused (response 1) when

* it has the wrong length (not three bytes for a read or four for a write),
* its address is not mapped,
* it writes any byte of a descriptor or table entry, read-only bytes included, or ``bist_start`` = 1, outside the
  configuration state or before ``idle`` is 1,
* the core is in reset.

Registers
---------

Registers are eight bits wide, and unused bits read 0. Access ``rw`` is read and write, and ``r`` is read only. Reading
never clears a register.

========================  ======  =========================================================================
address                   access  contents
========================  ======  =========================================================================
0x0000 CONTROL            rw      bit 0 ``configure``, 1 enters the configuration state and 0 leaves it. Bit 1
                                  ``bist_start``, writing 1 starts memory BIST, reads 0.
0x0001 STATUS             r       bit 0 ``idle`` (configuration state reached, BIST not running), bit 1
                                  ``bist_busy``, bit 2 ``bist_done``, bit 3 ``bist_fail``, bit 4 ``error``
                                  (ERROR_KIND is not zero, whatever ERROR_MASK holds)
0x0002 ERROR_KIND         rw      bits 3:0 error kinds seen, bit 6 seen on a write, bit 7 seen on a read.
                                  A write of any value to ERROR_KIND or ERROR_TENSOR clears ERROR_KIND,
                                  ERROR_TENSOR and ERROR_COUNT, and leaves ERROR_MASK as it is.
0x0003 ERROR_TENSOR       rw      bit 7 valid, bits 2:0 tensor of the first error since the clear
0x0004 BIST_FAIL          r       bit b set when bank b failed the last BIST
0x0005 ERROR_COUNT        r       requests recorded with an error since the error registers were last
                                  cleared, saturating at 255. New in release 1.1.
0x0006 ERROR_MASK         rw      bit k (k = 0 to 3) set keeps requests of error kind k out of the error
                                  registers. A write loads bits 3:0, and bits 7:4 read 0 and ignore
                                  writes. Core state, cleared by ``rst_n`` alone. New in release 1.4.
0x0100 + 16t + i          rw      descriptor t (0 to 7), byte i. Written only in the configuration state.
0x1000 + 32e + i          rw      table entry e (0 to 15), byte i. Written only in the configuration state.
========================  ======  =========================================================================

All addresses inside the descriptor block (0x0100 to 0x017F) and the table block (0x1000 to 0x11FF) are mapped, as
are 0x0000 to 0x0006 (0x0000 to 0x0004 before release 1.1, 0x0000 to 0x0005 before release 1.4). A byte written takes effect at once. A write to a
read-only register is answered as done and has no effect.

=====  ========  ==============  ==============================================================
byte   bits      field           meaning
=====  ========  ==============  ==============================================================
0      7:0       ``base_row``    first row, so the base quad address is ``8 * base_row``
1      1:0       ``layout``      0 NHWC, 1 NCHW, 2 channel-blocked by four, 3 reserved
1      2         ``format``      0 BF16, 1 FP8 pairs, stored and read back only
1      7         ``valid``       the descriptor is programmed
2, 3   7:0, 2:0  ``stride_n``    bits 7:0, then bits 10:8, in quads
4, 5   7:0, 2:0  ``stride_c``    bits 7:0, then bits 10:8, in quads
6, 7   7:0, 2:0  ``stride_h``    bits 7:0, then bits 10:8, in quads
8, 9   7:0, 2:0  ``stride_w``    bits 7:0, then bits 10:8, in quads
10     7:0       ``mask0``       row 0 of ``M``
11     7:0       ``mask1``       row 1 of ``M``
12     7:0       ``mask2``       row 2 of ``M``
13     3:0       ``entry_c``     table entry for view C
13     7:4       ``entry_w``     table entry for view W
14     3:0       ``entry_b``     table entry for view B
15                               reads 0
=====  ========  ==============  ==============================================================

==========  ===========  ===========================================================================
byte        field        meaning
==========  ===========  ===========================================================================
0 to 17     ``switch``   byte i holds setting bits ``[8i+7:8i]``, and bit ``16s + i`` is switch i of stage s
18 to 20    ``pattern``  bits 7:0, 15:8, 23:16, where bits ``[3k+2:3k]`` are ``pattern[k]``
21          ``valid``    bit 0, the entry is programmed
22 to 31                 read 0
==========  ===========  ===========================================================================

After reset all descriptors are zero with ``valid`` low. Table entries 6 to 15 are zero with ``valid`` low, and entries
0 to 5 hold the six legal pairs with the identity pattern:

=====  ============  ============================================================================
entry  pair          switch settings
=====  ============  ============================================================================
0      C on NHWC     all straight
1      C on blocked  all straight
2      W on NCHW     all straight
3      B on NHWC     all straight
4      B on blocked  all straight
5      B on NCHW     route element ``4 * (4 * (k % 2) + j) + k / 2`` to position ``4k + j``
=====  ============  ============================================================================

Programming a tensor
--------------------

Descriptors and table entries change only in the configuration state, while no request is in flight. To program a
tensor:

1. Write CONTROL = 0x01. Both readies fall from the next ``clk`` cycle. Requests accepted before then complete, and the
   tensor core must still take the data of all reads.
2. Read STATUS until ``idle`` is 1. ``idle`` rises in the cycle after the first cycle in which, in the configuration
   state and with BIST neither starting nor running, no read holds an entry or waits in the input register and no write
   is in the skid, the address unit, the bank stage or the issue register.
3. Write the descriptor bytes and, where the tensor needs a pattern that no programmed entry holds, the table entry
   (settings, pattern and ``valid`` = 1). Set the descriptor's ``valid`` bit.
4. Write CONTROL = 0x00. The readies rise in the next cycle.

As an example, tensor 2 is an NHWC activation of one image, 4 by 8 pixels and 32 channels, placed at row 64. The
channels of a pixel take eight quads, so ``stride_c`` is 1, ``stride_w`` is 8 and ``stride_h`` is 64. With the masks
0x01, 0x02 and 0x04 the bank of a quad is ``q[2:0]`` XOR the low three bits of its row. A C vector at c = 0 then fills
one row, and a B vector at w = 0 takes one quad from each of eight consecutive rows. Both get the identity pattern, so
the descriptor names entry 0 for view C and entry 3 for view B. A W request on this tensor is an undefined pair while
``entry_w`` names a valid entry, and unprogrammed otherwise.

==================  ==================  ===============================================
address             data                meaning
==================  ==================  ===============================================
0x0000              0x01                enter the configuration state
0x0001              read                repeat until bit 0 is 1
0x0120              0x40                ``base_row`` 64, base quad 512
0x0121              0x80                NHWC, BF16, valid
0x0122, 0x0123      0x00, 0x01          ``stride_n`` 256
0x0124, 0x0125      0x01, 0x00          ``stride_c`` 1
0x0126, 0x0127      0x40, 0x00          ``stride_h`` 64
0x0128, 0x0129      0x08, 0x00          ``stride_w`` 8
0x012A to 0x012C    0x01, 0x02, 0x04    ``mask0`` to ``mask2``
0x012D              0x00                ``entry_c`` 0, ``entry_w`` 0
0x012E              0x03                ``entry_b`` 3
0x1015, 0x1075      0x01, 0x01          ``valid`` of entries 0 and 3
0x0000              0x00                leave the configuration state
==================  ==================  ===============================================

The tensor then takes C requests at (0, 0, h, w) and B requests at (0, c, h, 0) for c = 0, 4, ..., 28.

Memory BIST
-----------

Memory BIST runs March C- on all eight banks at once with two data backgrounds (all zeros, then 0x5555555555555555) and
takes 5,120 ``clk`` cycles, ending within 6,000 (2,560 and 3,440 in the 8 KB derivative). To run it, enter the configuration state, wait for ``idle``, and write
CONTROL = 0x03, which keeps ``configure`` set. ``bist_busy`` is high while BIST runs and both readies stay low. When it
ends, ``bist_done`` is set, ``bist_fail`` is set if any read differed, and BIST_FAIL gives the failing banks. A new start
clears ``bist_done``, ``bist_fail`` and BIST_FAIL. BIST overwrites all banks, and you must write the tensors again
afterwards. Descriptors and table entries are kept.

Special cases
-------------

Requests that meet
~~~~~~~~~~~~~~~~~~

The banks serve one vector per cycle, read or write. Every request carries its acceptance order across both ports, and a
read accepted in the same cycle as a write counts as the older. Reads reach the banks in acceptance order, and so do
writes. A read never goes before an older write. A write may go before older reads that it does not overlap, and it is
held while it overlaps an older read that has not been issued. Two requests overlap when they use the same row in some
bank, which within one tensor means that they share a quad. A request with an error overlaps nothing. When a read and a
write could both go, the write goes first, unless the read has already given way once. The Brunig-LCM specification,
section Ordering, shows that neither port can be starved and that no deadlock can occur.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A read and a write accepted in the same cycle, overlapping
     - The read is the older. The write is held until the read has been issued, so the read returns the data from before
       the write. Its data comes in cycle 10 when nothing else contends.
   * - A read and a write accepted in the same cycle, not overlapping
     - The write goes first and the read gives way once, so its data comes in cycle 11 when nothing else contends.
   * - A write accepted after a read, overlapping
     - The write is held while the read has not been issued. The read returns the data from before the write.
   * - A read accepted after a write, overlapping
     - The read waits until every older write has been issued, overlapping or not, and returns the written data.
   * - Two writes to one quad
     - They reach the bank in acceptance order, and the later one stays. A read accepted between them returns the data of
       the first.
   * - A held write
     - Writes behind it stall. ``wr_ready`` is low in the cycle after the skid fills with two writes. Reads accepted
       after the held write wait for it, and ``rq_ready`` falls when fewer than two entries are free. Older reads are not
       delayed.
   * - A read and a younger write that could both go
     - The write goes first. A read gives way at most once, and it then goes in the next cycle. Each give-way delays
       the data of that read and of all younger reads by one cycle.
   * - ``rd_ready`` low
     - The output register holds its data, reads finish into their entries, and ``rq_ready`` falls when fewer than two
       entries are free. Writes go on.

Configuration and BIST with traffic in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - CONTROL = 0x01 written while requests are in flight
     - Both readies are low from the next cycle. A request accepted in the cycle of the write completes. Reads
       deliver their data, and ``idle`` rises only after the tensor core has taken all of it.
   * - A descriptor or table entry written while requests are in flight
     - Refused and nothing changes, because such writes are accepted only in the configuration state with ``idle`` = 1.
       A table entry or descriptor therefore cannot change under a request.
   * - CONTROL = 0x00 written
     - The readies rise in the next cycle, unless BIST is running, in which case they stay low until it ends.
   * - ``bist_start`` = 1 written while requests are in flight
     - Refused, for the same reason, and BIST does not start.
   * - A descriptor or table write while BIST runs
     - Refused, because ``idle`` is 0.

Errors
~~~~~~

A request has at most one error kind, the first of these that applies:

===  ==============  =======================================================================
bit  kind            cause
===  ==============  =======================================================================
0    unprogrammed    the descriptor, or the table entry that it names for the view, is not valid
1    undefined pair  view 3, layout 3, C on NCHW, W on NHWC or blocked
2    misaligned      the quad dimension's coordinate is not a multiple of four
3    bank conflict   the pattern repeats a bank, or a slot lies outside its expected bank
===  ==============  =======================================================================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A read with an error
     - Reads no bank. It returns zeros with ``rd_error`` high at the usual latency and in acceptance order.
   * - A write with an error
     - Dropped, writes no bank. Reads of its quads return the older data.
   * - An error request among good traffic
     - It keeps its slot in the pipeline and overlaps nothing. It is not held and holds no other request. The good
       requests around it complete as usual.
   * - Any error recorded (from release 1.4, any error whose kind ERROR_MASK does not mask)
     - Its kind is ORed into ERROR_KIND with bit 6 for a write or bit 7 for a read. ERROR_TENSOR takes its tensor if
       ERROR_TENSOR is not yet valid, and STATUS ``error`` is set.
   * - Two requests with errors recorded in the same cycle
     - ERROR_KIND holds both kinds and both port bits. When both name the same tensor, ERROR_TENSOR holds it. The
       registers do not show which kind came from which port.
   * - A write to ERROR_KIND or ERROR_TENSOR
     - Clears ERROR_KIND and ERROR_TENSOR, and ERROR_COUNT from release 1.1. ERROR_MASK keeps its value.
   * - Any error recorded, from release 1.1
     - ERROR_COUNT rises by one, or by two when a read and a write record errors in the same cycle. It stays at 255
       once it gets there.
   * - An error recorded in the cycle of a write that clears the error registers, from release 1.1
     - ERROR_COUNT restarts from that cycle's errors (1 or 2), as ERROR_KIND and ERROR_TENSOR keep theirs.
   * - A write to ERROR_COUNT
     - Answered as done, with no effect.
   * - A request whose kind is set in ERROR_MASK, from release 1.4
     - Handled at its port as any error (a read returns zeros with ``rd_error`` high, a write is dropped), but not
       recorded. ERROR_KIND, ERROR_TENSOR, ERROR_COUNT and STATUS ``error`` keep their values.
   * - A read and a write whose errors are taken in the same cycle, one of them masked, from release 1.4
     - The other is recorded as if it were alone: its kind and port bit in ERROR_KIND, its tensor in ERROR_TENSOR if
       that is not yet valid, and ERROR_COUNT rises by one.
   * - A write to ERROR_MASK and an error taken by the error registers in the same core cycle, from release 1.4
     - The error is judged by the mask before the write. An error taken in the next cycle or later is judged by the
       written mask. From the ports, an error taken before the request's last byte reaches the core side is judged by
       the old mask, a request accepted after the response has left is judged by the new one, and in between either
       may apply.
   * - A write to ERROR_MASK, from release 1.4
     - Answered as done in the configuration state, during BIST and with traffic running, and refused like any access
       while the core is in reset. It loads bits 3:0 and clears no error register. ``rst_n`` clears ERROR_MASK, and
       ``ring_rst_n`` leaves it as it is.

Ring
~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - A request to a node whose previous request has not been answered
     - Dropped without a response.
   * - A request while the core is in reset
     - Refused.
   * - A request of the wrong length or to an unmapped address
     - Refused.
   * - A packet with a hop count other than 0
     - Forwarded one ``ring_clk`` cycle later with the hop count less one.
   * - A response packet
     - Forwarded unchanged.
   * - ``ring_rst_n`` ends in the middle of a packet
     - The node ignores bytes until ``ring_in_valid`` has been low for one cycle, and the rest of the cut packet is not
       decoded.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are asynchronous, and each passes through a three-flop synchronizer on its own clock
whose third stage resets the logic. ``wr_ready`` and ``rq_ready`` are cleared from the second stage on ``clk``. They
fall at the edge before the one at which the core logic enters reset, rise one edge after it leaves, and change only at
a clock edge.
``rst_n`` must be low for at least 16 ns and 8 ``clk`` cycles, and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles.
The first access after a reset may come in the first cycle in which the ready is high.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``rst_n`` alone, with traffic in flight
     - The readies fall, and no transfer is accepted while the core logic is in reset. Accepted requests are lost and
       return no data, though a write issued in a cycle that ends before the logic's first reset edge is written.
       ``rd_valid`` and ``rd_error`` are low. Descriptors become invalid, the switch table returns to its
       reset contents, the registers are cleared, BIST stops and the configuration state is left. A ring access in
       progress is refused, and the ring goes on forwarding.
   * - End of ``rst_n``
     - The readies rise. Requests are unprogrammed errors until you program the descriptors again. The core acts on a
       ring request only after it has seen the request low once since its reset, so a request refused during the reset
       is not performed afterwards. A ring request whose last byte comes three or more ``ring_clk`` cycles after
       ``rst_n`` rises is served. An earlier one may be refused.
   * - ``ring_rst_n`` alone, with traffic in flight
     - The ring node and the ring side of the bridge are reset. ``ring_out_valid`` is low from the ring logic's first
       reset edge (edge 4), so a packet or response that it cuts leaves short. A request in progress gets no response.
       Core state and traffic on the core ports are untouched.
   * - End of ``ring_rst_n``
     - The node ignores bytes until ``ring_in_valid`` has been low for one cycle.
   * - Both resets together
     - Each domain behaves as under its own reset. While ``ring_rst_n`` is low the node sends nothing. While only
       ``rst_n`` is low a request is refused. Either reset may end first.

8 KB derivative
---------------

``brunig_lcm_8k`` is the 16 KB block with eight banks of 128 rows. It has the same ports and port widths, pin order,
clocks, read latency and throughput, ring protocol and its timing, register addresses and byte layout, error rules and
reset contents. ``brunig_lcm_8k`` has ``READ_ENTRIES`` = 12. The memory holds 1024 quads. Quad address ``q``
has ten bits and is stored in row ``q[9:3]`` of bank ``q[2:0] ^ {p2, p1, p0}``, where ``pi`` is the parity of
``mask_i & q[9:3]``, and every product and sum of the address wraps at ten bits. Your testbench can model the memory as
eight banks of 128 rows.

The coordinate ports keep eleven bits. The descriptor keeps its bytes, but ``base_row`` and the masks store seven bits
and the strides ten, and the bits above read 0. No address depends on those bits, because the dropped bits of
``base_row`` and the strides only add multiples of 1024 and the masks act on a seven-bit row. The examples below use
tensor 2 of section Programming a tensor (``base_row`` 64, ``stride_n`` 256, ``stride_h`` 64, ``stride_w`` 8,
``stride_c`` 1, masks 0x01, 0x02 and 0x04), which fits the derivative as it is.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome in the 8 KB derivative
   * - Descriptor byte 0 written with ``base_row`` 200 (0xC8)
     - Reads back 72 (0x48). The tensor starts at row 72, quad 576. The 16 KB block keeps 200 and starts at quad 1600.
   * - A stride's upper byte (descriptor byte 3, 5, 7 or 9) written with bit 2 set, for example ``stride_h`` written
       as 0x40, 0x04 (1088)
     - Bit 2 is ignored and reads 0, and ``stride_h`` reads back 0x40, 0x00 (64). The addresses are those that 1088
       gives, since 1088 and 64 differ by 1024.
   * - A mask byte (descriptor byte 10, 11 or 12) written with bit 7 set, for example ``mask0`` = 0x81
     - Bit 7 is ignored and reads 0, so ``mask0`` reads back 0x01. No bank changes, because a row has seven bits.
   * - A request whose address sum reaches 1024, for example view C at (n, c, h, w) = (3, 0, 1, 0), which sums to
       512 + 768 + 64 = 1344
     - The sum wraps to quad 320, row 40, and the request is served without an error. The 16 KB block addresses quad
       1344, row 168.
   * - A request in which a coordinate times its stride reaches bit 10, for example view C at (5, 0, 1, 0)
     - The product 5 * 256 = 1280 keeps its low ten bits, 256. The request addresses quads 832 to 839 in row 104, where
       the 16 KB block addresses 1856 to 1863 in row 232.
   * - A vector whose slots pass quad 1023, for example view B at (1, 0, 3, 4), whose slot 0 lies at quad 992
     - The slot quads wrap at 1024 like the sum. Slots 0 to 3 lie in rows 124 to 127 and slots 4 to 7 in rows 0 to 3,
       in banks 4 to 7 and 0 to 3. The 16 KB block uses rows 128 to 131 for slots 4 to 7.
   * - Bit 10 set in ``n``, ``h``, or in the coordinate that is not the quad dimension (``w`` for NHWC and blocked,
       ``c`` for NCHW)
     - No effect. A request at h = 1025 addresses what h = 1 does, whatever ``stride_h`` holds. Bit 10 of the quad
       dimension's coordinate still counts, since that coordinate is divided by four first.
   * - A write and a read whose 16 KB addresses differ by 1024, for example a write at n = 4 and a read at n = 0
     - They address the same quads and overlap, so the ordering rules of section Requests that meet apply. A read
       accepted after the write returns the written data.
   * - Memory BIST
     - Runs over 128 words a bank and takes 2,560 ``clk`` cycles, ending within 3,440. BIST_FAIL and the
       STATUS bits are as in the 16 KB block.
