Brunig-LCM specification
========================

Brunig-LCM is the 16 KB layout-conversion vector memory that sits beside each tensor core. It holds BF16 tensors in eight
single-port 256x64 SRAM banks and moves one 32-element vector (512 bits) per cycle in or out. A tensor is stored in NHWC,
NCHW or channel-blocked layout and can be read and written in its own order or in the blocked order, which is the tile
through which the tensor core and the DMA fabric convert between layouts. FP8 data is stored as element pairs, so the block
moves 16-bit elements in every format. The block is one flat hardened level, ``brunig_lcm``, in ASAP7 with an L-shaped
outline, built for 1.2 GHz and signed off at 1.2 and 1.0 GHz. The die carries 32 instances, one beside each tensor
core, joined by a byte-wide register ring. The 8 KB derivative ``brunig_lcm_8k`` (release 1.6) takes the same RTL
with eight 128x64 banks for a smaller accelerator die, as section 8 KB derivative describes.

Data model
----------

Memory holds 2048 quads (1024 in the 8 KB derivative). A quad is one 64-bit bank word of four 16-bit elements. Lane
``j`` of a quad is bits ``[16j+15:16j]`` of the bank word. A quad address ``q`` has eleven bits and is stored at

* row ``q[10:3]``,
* bank ``q[2:0] ^ {p2, p1, p0}``, where ``pi`` is the parity of ``mask_i & q[10:3]``.

The three masks form the tensor's XOR matrix ``M``. The map from quad address to (bank, row) is a bijection for every
``M``. Quads of two tensors with different matrices can land in one (bank, row), so a row must belong to one tensor. Bases
are therefore given as rows.

Descriptors
~~~~~~~~~~~

Eight descriptors, one per tensor number, are held in flops and written over the ring. A descriptor holds:

=============  =====  ==========================================================================
field          bits   meaning
=============  =====  ==========================================================================
``base_row``   8      first row of the tensor, so the base quad address is ``8 * base_row``
``layout``     2      0 NHWC, 1 NCHW, 2 channel-blocked by four, 3 reserved
``format``     1      0 BF16, 1 FP8 pairs; stored and read back only
``stride_n``   11     quad distance between consecutive n
``stride_c``   11     quad distance between consecutive c (see the quad dimension below)
``stride_h``   11     quad distance between consecutive h
``stride_w``   11     quad distance between consecutive w
``mask0..2``   8 x 3  rows of ``M``
``entry_c``    4      switch-table entry used for view C
``entry_w``    4      switch-table entry used for view W
``entry_b``    4      switch-table entry used for view B
``valid``      1      the descriptor is programmed
=============  =====  ==========================================================================

A quad always holds four consecutive elements of the innermost stored dimension, which is ``c`` for NHWC and the blocked
layout and ``w`` for NCHW. The quad address of element (n, c, h, w) is, modulo 2048,

``q = 8 * base_row + n * stride_n + h * stride_h + w' * stride_w + c' * stride_c``

with ``c' = c / 4`` and ``w' = w`` for NHWC and blocked, and ``c' = c`` and ``w' = w / 4`` for NCHW. The coordinate of the
quad dimension must be a multiple of four. All products and sums wrap at eleven bits, and coordinates are not range
checked. The 8 KB derivative computes the same sum modulo 1024, with ten-bit products and sums.

Views and legal pairs
~~~~~~~~~~~~~~~~~~~~~

A request names a tensor, a view and the coordinates of the vector's first element. The view gives the order of the 32
elements ``e = 0..31`` of the vector:

====  ======  ==================================================================
code  view    element ``e``
====  ======  ==================================================================
0     C       channel ``c + e`` of pixel (n, h, w)
1     W       pixel ``w + e`` of channel c, at (n, h)
2     B       channel ``c + (e % 4)`` of pixel ``w + e / 4``, at (n, h)
3     none    undefined, always an error
====  ======  ==================================================================

Element ``e`` is bits ``[16e+15:16e]`` of ``wr_data`` and ``rd_data``. Six pairs of view and layout fall in exactly eight
quads. They are listed with the quad of each slot ``k = 0..7`` and the element that lane ``j`` of slot ``k`` holds:

==========  ==============  =================================================  ==========================
view        layout          quad of slot k                                     element in lane j
==========  ==============  =================================================  ==========================
C           NHWC, blocked   ``q + k * stride_c``                               ``4k + j``
W           NCHW            ``q + k * stride_w``                               ``4k + j``
B           NHWC, blocked   ``q + k * stride_w``                               ``4k + j``
B           NCHW            ``q + (k / 2) * stride_c + (k % 2) * stride_w``    ``4 * (4 * (k % 2) + j) + k / 2``
==========  ==============  =================================================  ==========================

C on NCHW and W on NHWC or blocked would need 32 quads and are errors, as are view 3 and layout 3.

Switch table and bank pattern
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank of slot k is ``b0 ^ (A * k)`` for a legal descriptor, where ``b0`` is the bank of slot 0 and ``A`` is fixed by the
strides, ``M`` and the view. For NHWC with 16 channels in view B, for example, slot 1 differs from slot 0 only in ``q[2]``.
A switch-table entry therefore holds, for b0 = 0, the expected bank ``pattern[k]`` of every slot and the switch settings
that route the vector's elements to those banks. Sixteen entries are held in flops. Each has

=============  =====  =========================================================================
field          bits   meaning
=============  =====  =========================================================================
``switch``     144    settings of the nine stages of sixteen switches, bit ``16s + i`` for stage s, switch i
``pattern``    24     expected bank of slot k at b0 = 0 in bits ``[3k+2:3k]``
``valid``      1      the entry is programmed
=============  =====  =========================================================================

The address unit computes the eight slot quads, their banks and rows, and ``b0``. A request has a bank conflict when the
eight ``pattern`` values are not all different, or when the bank of some slot k differs from ``b0 ^ pattern[k]``.
Otherwise the eight quads lie in eight different banks, and the row of slot k is read or written in bank
``b0 ^ pattern[k]``.

Benes network
~~~~~~~~~~~~~

A 32-input Benes network of 16-bit elements moves the elements between vector order and bank order. Position ``p`` at the
bank side is lane ``p % 4`` of bank ``p / 4``. The network has nine stages of sixteen 2x2 switches. Stage ``s`` exchanges
positions that differ in bit ``d(s)``, with ``d = 4, 3, 2, 1, 0, 1, 2, 3, 4`` for ``s = 0..8``. Switch ``i`` of stage s
joins position ``lo``, which is ``i`` with a zero inserted at bit ``d(s)``, and ``hi = lo + 2^d(s)``. A setting of 1 crosses
the two (out[lo] = in[hi] and out[hi] = in[lo]), and 0 passes them straight.

The write (scatter) network applies stages 0 to 8 in order, from element index to bank position. The read (gather) network
applies the same stages in reverse order, so one table entry serves both directions. The settings route slot k to bank
``pattern[k]``. To route it to bank ``b0 ^ pattern[k]``, the three stages that act on the bank bits are folded with b0 (bits
2 to 4 of the position):

* stage 6 uses ``switch6[i] ^ b0[0]``,
* stage 7 uses ``switch7[i ^ (b0[0] << 2)] ^ b0[1]``,
* stage 8 uses ``switch8[i ^ (b0[1] << 3) ^ (b0[0] << 2)]``  ``^ b0[2]``.

The fold XORs every final position with ``b0 << 2`` and keeps the table independent of the address.

Reset contents
~~~~~~~~~~~~~~

Descriptors reset to zero, with ``valid`` low. Table entries 0 to 5 reset to the six legal pairs for ``A`` equal to the
identity (``pattern[k] = k``), with ``valid`` high. Entries 6 to 15 reset to zero, with ``valid`` low. SRAM contents are
not reset.

======  ===================  ====================================================================
entry   pair                 switch settings
======  ===================  ====================================================================
0       C on NHWC            all straight
1       C on blocked         all straight
2       W on NCHW            all straight
3       B on NHWC            all straight
4       B on blocked         all straight
5       B on NCHW            the routing of element ``4 * (4 * (k % 2) + j) + k / 2`` to position ``4k + j``
======  ===================  ====================================================================

The settings of entry 5 are generated by ``scripts/benes_route.py`` and typed into ``rtl/lcm_switch_table.v``.

Pipeline
--------

The banks serve one vector per cycle, read or write. The cycle in which a request's handshake completes is cycle 0.

=======  ===============================================  ===============================================
cycle    read                                             write
=======  ===============================================  ===============================================
0        handshake on ``rq_``, entry allocated            handshake on ``wr_``
1        input register, address stage 1                  two-entry skid, address stage 1, scatter stages
                                                          0 and 1
2-3      address registers 1 and 2, address stages 2      address registers 1 and 2, address stages 2 and
         and 3, result written into the entry             3, scatter stages 2 to 5
4        bank stage: waits in its entry, issued or        bank stage: scatter stages 6 to 8, issued or
         held by the bank arbiter                         held by the bank arbiter
5        issue register, bank read at the end of the      issue register, bank written at the end of the
         cycle                                            cycle
6        SRAM read data, gather stages 8 to 6             --
7-8      gather registers 1 and 2, gather stages 5 to 0   --
9        gather register 3, output register loaded        --
10       output register, ``rd_valid`` high               --
=======  ===============================================  ===============================================

A row gives the register that holds the request in that cycle and the logic that runs from it.

Requests follow the usual valid and ready rules. Once a sender raises ``wr_valid`` or ``rq_valid`` it holds the request
stable until the cycle in which ready is also high. ``rd_valid`` stays high, with ``rd_data`` and ``rd_error`` stable,
until ``rd_ready`` is high.

A read therefore offers its data in cycle 10 when nothing contends. The write pipeline holds five writes: two in the
skid, one in each address register and one in the bank stage. A write that is not issued in its bank stage waits there,
and the stages behind it stall. The head of the skid, each address register and the bank stage take the write behind
them when they are empty or their own write moves on in the same cycle, so bubbles close up. Reads never stall before
their entry, and a read waits in its entry for the bank stage. The output register takes the oldest read whose data
has arrived when it is empty or its data leaves in the same cycle, directly from the gather network or from the read's
entry.

Ordering
--------

Every request carries its acceptance order across both ports. A read accepted in the same cycle as a write counts as the
older. Reads issue to the banks in acceptance order, and so do writes. Each cycle the bank stage looks at the oldest
unissued read whose address is computed (the head read) and the oldest unissued write, if it has reached its bank stage
(the head write).

* The head read may issue only if every older write has issued.
* The head write is held while it overlaps a read that is older, unissued and has its address computed. Two requests
  overlap when, in some bank, they use the same row. A request with an error overlaps nothing.
* If both may issue, the write goes first, unless the head read has already given way once, in which case the read goes.
  A read thus gives way at most once in a row.

Neither port can be starved and no deadlock can occur, because the oldest pending request can always go. If it is a read,
no older write exists. If it is a write, no older unissued read exists, so nothing holds it. The scoreboard compares the
head write with all ``8 * READ_ENTRIES`` rows of the entries every cycle. A held write stalls the write pipeline, and
``wr_ready`` falls in the next cycle when the skid fills. The head read waits at most six cycles: one for each of up to
five older writes in the write pipeline, and one when it gives way. The head write waits at most ``READ_ENTRIES`` cycles
for reads. The ordering models reach the head write's bound. At the sizes at which they run, a head read waits at most
two cycles in them, so they do not reach its bound.

Reads and writes take the same number of stages from acceptance to the bank stage, so a read accepted with a write or
before it always has its address in its entry by the cycle that write reaches its bank stage. Otherwise the hold rule
would miss an older read. Acceptance order is kept as each read's count of writes accepted before it, compared with the
count of writes issued as a signed difference. Only unissued requests are compared, and the counters are wide enough
that the difference never reaches half their range (eight bits against at most ``READ_ENTRIES`` + 5). Read data leaves
in the order in which entries were allocated, never by a compare of those counters, since a read held at the port can
let any number of writes pass.

A read entry is allocated at acceptance, leaves the hazard compare when it issues, and is freed when its data leaves the
port. Read data leaves in acceptance order. ``rq_ready`` is a register that is high in cycle t+1 when at least two entries
are free in cycle t (counted before the allocations and releases of cycle t). ``wr_ready`` is a register that is high in
cycle t+1 when the skid holds at most one write at the end of cycle t. Both are also low while the logic behind them is in
reset, during configuration and during memory BIST.

Errors
------

A request keeps its slot in the pipeline whatever its error, and takes part in the bank stage's ordering like any other
(it waits for older writes, gives way and takes a bank cycle). A read with an error returns zeros with ``rd_error`` high at
the usual latency and reads no bank. A write with an error is dropped and writes no bank. Each request gets at most one
kind, the first that applies in this order:

========  ===============  ============================================================
bit       kind             cause
========  ===============  ============================================================
0         unprogrammed     the descriptor, or the table entry that it names for the view, is not valid
1         undefined pair   view 3, layout 3, C on NCHW, W on NHWC or blocked
2         misaligned       the quad dimension's coordinate is not a multiple of four
3         bank conflict    the pattern repeats a bank, or a slot lies outside its expected bank
========  ===============  ============================================================

The kind is ORed into ERROR_KIND together with the port when the address unit's result is taken into the read entry or the
write's bank stage (cycle 4 when nothing contends). ERROR_TENSOR keeps the tensor of the first error so recorded since the
registers were cleared. When a read and a write record errors in the same cycle, the read's tensor is kept. A write to
either register clears both, and an error recorded in the same cycle as the clear is kept. Reading does not clear them.

ERROR_COUNT (new in release 1.1) counts the requests recorded with an error since the error registers were last cleared.
It is eight bits wide and saturates at 255. A read and a write that record errors in the same cycle count two. Every
write that clears ERROR_KIND and ERROR_TENSOR clears ERROR_COUNT too, and the errors recorded in the cycle of the clear
are counted after it. ``rst_n`` clears it.
The unprogrammed check for view 3 looks at the descriptor only, since no table entry is named.

ERROR_MASK (new in release 1.4) keeps error kinds that software expects out of the error registers. The error registers
take a request's error at the point stated above, and the error is recorded there unless bit k of ERROR_MASK is set for
its kind k. A masked request is handled at the ports as above, but it changes neither ERROR_KIND, ERROR_TENSOR,
ERROR_COUNT nor STATUS bit 4. The mask covers both ports and every tensor, so a masked write error leaves no trace, and a
masked read error shows only as ``rd_error``. Every rule above that speaks of recorded errors counts only the unmasked
ones. When a read and a write have their errors taken in the same cycle and only one of them is masked, the other is
recorded exactly as if it were alone: its kind and port bit in ERROR_KIND, its tensor in ERROR_TENSOR if that is not yet
valid, and one count in ERROR_COUNT.

An error is judged by the mask as it stands in the core cycle in which the error registers take it. A write to
ERROR_MASK loads bits 3:0 at the end of the core cycle in which the core side performs the write, so an error taken in
that cycle is judged by the old mask and one taken in a later cycle by the new one. Seen from the ports, an error taken
before the ``clk`` edge that samples the request's last byte on the core side's synchronizer is judged by the old mask,
every request accepted after the response has left the node is judged by the new one, and between the two either may
apply. To change the mask with no request in flight, enter the configuration state and wait for ``idle`` first.
ERROR_MASK is core state. It is written like any register in the configuration state, during BIST and with traffic
running, and like any access it is refused while the core is in reset. A write to it is answered as done and clears
nothing, and a write that clears the error registers leaves it as it is. ``rst_n`` clears it, so software writes it again
after every core reset. ``ring_rst_n`` leaves it as it is, and a write that ``ring_rst_n`` cuts may have been performed
without a response, so software reads the mask back after a ring reset.

Register ring
-------------

The 32 instances form a daisy chain of byte-wide stages on ``ring_clk``. Bytes are sampled at the rising edge when
``ring_in_valid`` is high, and a packet is a run of consecutive valid bytes. Packets are separated by at least one cycle with
valid low. Every node forwards what is not addressed to it one ``ring_clk`` cycle later on ``ring_out_*``.

============  ======  ================================================================================
byte          bits    request
============  ======  ================================================================================
0             7       0, a request
0             6:0     hop count: 0 addresses this node, otherwise the node forwards the packet with the hop count less one
1             7       1 write, 0 read
1             6:0     address bits 14:8
2             7:0     address bits 7:0
3             7:0     write data (writes only)
============  ======  ================================================================================

A node consumes a request with hop count 0 and answers with a two-byte response packet on ``ring_out``:

============  ======  =============================================
byte          bits    response
============  ======  =============================================
0             7       1, a response, forwarded unchanged by every node
0             6:2     0
0             1:0     0 done, 1 refused (2 and 3 are not sent)
1             7:0     read data, 0 for a write or a refusal
============  ======  =============================================

The ring master keeps at most one request outstanding on the whole ring and waits for its response. A node answers
within 16 ``ring_clk`` cycles of the request's last byte while the core clock runs. A request addressed to a node whose
previous request has not been answered is dropped. A request of the wrong length (three bytes for a read, four for a
write) is refused. A request is also refused when the core is in reset, when it writes any byte of a descriptor or table
entry, read-only bytes included, or the BIST start outside the configuration state or before ``idle`` is 1, or when its
address is not mapped. After ``ring_rst_n`` ends, a node ignores bytes, and forwards none, until ``ring_in_valid`` has
been low for one cycle, so a packet cut by the reset is never decoded. A packet that a reset cuts while it passes
through reaches the next node short, and is refused there if it is addressed to that node.

The node passes a request to the core through a four-phase handshake with two-flop synchronizers in each direction. The
address, data and direction are held stable while the request is raised. The core side acts on a request only after it has
seen the request low once since its own reset. The ring side drops a request and answers it as refused when it sees the
core in reset. An access that the core completed before the ring side saw the reset is answered as done, so an access in
progress when ``rst_n`` falls may end either way. After its own reset the ring side raises no request until it has seen
the acknowledge low. A write that the core side has taken is performed even if ``ring_rst_n`` then cuts the handshake.

Register map
~~~~~~~~~~~~

Registers are eight bits wide. Unused bits read 0.

============================  ======  ======================================================================
address                       access  contents
============================  ======  ======================================================================
0x0000 CONTROL                rw      bit 0 ``configure``: 1 enters the configuration state. bit 1 ``bist_start``: writing 1
                                      starts memory BIST (refused outside the configuration state), reads 0
0x0001 STATUS                 r       bit 0 ``idle`` (configuration state reached, BIST not running), bit 1 ``bist_busy``,
                                      bit 2 ``bist_done``,
                                      bit 3 ``bist_fail``, bit 4 ``error`` (ERROR_KIND is not zero, whatever
                                      ERROR_MASK holds)
0x0002 ERROR_KIND             rw      bits 3:0 kinds seen, bit 6 on a write, bit 7 on a read. Any write clears both error
                                      registers
0x0003 ERROR_TENSOR           rw      bit 7 valid, bits 2:0 tensor of the first error since the clear
0x0004 BIST_FAIL              r       bit b: bank b failed the last BIST
0x0005 ERROR_COUNT            r       requests recorded with an error since the clear, saturating at 255 (new in
                                      release 1.1)
0x0006 ERROR_MASK             rw      bit k set keeps error kind k out of the error registers, bits 7:4 read 0 (new in
                                      release 1.4)
0x0100 + 16t + i              rw      descriptor t (0..7), byte i, below. Writes only in the configuration state
0x1000 + 32e + i              rw      table entry e (0..15), byte i, below. Writes only in the configuration state
============================  ======  ======================================================================

Descriptor bytes: 0 ``base_row``; 1 bits 1:0 ``layout``, bit 2 ``format``, bit 7 ``valid``; 2 and 3 ``stride_n`` (bits 7:0,
then 10:8); 4 and 5 ``stride_c``; 6 and 7 ``stride_h``; 8 and 9 ``stride_w``; 10, 11, 12 ``mask0``, ``mask1``, ``mask2``;
13 bits 3:0 ``entry_c`` and 7:4 ``entry_w``; 14 bits 3:0 ``entry_b``; 15 reads 0.

In the 8 KB derivative the addresses and the byte layout are the same, but the bits of ``base_row``, the strides and
the masks above its address width read 0 (section 8 KB derivative, Registers).

Table entry bytes: 0 to 17 the switch settings, byte i holding bits ``[8i+7:8i]``; 18 to 20 the pattern (bits 7:0, 15:8,
23:16); 21 bit 0 ``valid``; 22 to 31 read 0.

A byte written takes effect at once. A write to a read-only register is answered as done and has no effect, and so is a
write to a read-only byte of a descriptor or table entry while ``idle`` is 1. At any other time such a byte write is
refused like the rest of the block. The state checks of a write are made on the state before it. A CONTROL write with
``bist_start`` = 1 outside the idle state is refused whole. One with both bits written while idle starts BIST and sets
``configure`` to bit 0, so with bit 0 clear the readies rise when BIST ends. Addresses inside the descriptor and table
blocks are mapped, as are 0x0000 to 0x0006 (0x0000 to 0x0004 before release 1.1, and 0x0000 to 0x0005 before
release 1.4). Every other address is refused.

Configuration state
~~~~~~~~~~~~~~~~~~~

A table entry or descriptor that changes while requests are in flight would give them half-old settings, so software
changes them only in the configuration state. Writing ``configure`` = 1 lowers ``wr_ready`` and ``rq_ready`` from the next
cycle. Requests already accepted complete, and reads deliver their data. ``idle`` is a register and reads 1 only in the
configuration state, once the pipeline and BIST are quiet. The Brunig-LCM interface, section Programming a tensor,
gives the cycle in which it rises. Descriptor and table writes and the BIST start are accepted only while
``idle`` is 1. Writing ``configure`` = 0 raises the readies in the next cycle, unless BIST is running.

Memory BIST
-----------

Memory BIST runs March C- on all eight banks at once, with two data backgrounds (all zeros, then 0x5555555555555555). For
each background D the elements are: any order write D; ascending read D and write ~D; ascending read ~D and write D;
descending read D and write ~D; descending read ~D and write D; any order read D. That is 20 operations a word over
both backgrounds, and each takes one cycle, so a run takes 20 x ``BANK_ROWS`` cycles: 5,120 cycles here, ending within
6,000, and 2,560 in the 8 KB derivative. ``bist_busy`` is high throughout and both readies stay low. At the end
``bist_done`` is set, ``bist_fail`` is set when any read differed, and BIST_FAIL gives the failing banks. BIST overwrites
every bank. A new start clears ``bist_done``, ``bist_fail`` and BIST_FAIL.

Clocks, resets and modes
------------------------

``clk`` is the core clock, at 0.833 ns in the 1.2 GHz grade and 1.0 ns in the 1.0 GHz grade. ``ring_clk`` is the ring
clock at 4.0 ns, asynchronous to ``clk``. Every crossing is a two-flop synchronizer (``lcm_sync``) or data held stable
and qualified by one, and each is bounded by a maximum delay of one core period. In the scan shift mode
(``scan_mode`` = 1, ``scan_en`` = 1) ``clk`` runs at 10 ns and ``lcm_clock_mux`` clocks the ring domain from ``clk``.

ASAP7's scan flops have no asynchronous reset, so all logic resets synchronously. ``rst_n`` and ``ring_rst_n`` are
asynchronous and active low, and each enters a three-flop synchronizer (``lcm_reset_sync``) on its own clock. The logic
uses the third stage as its reset. The ready registers take the AND of the second and third stages. Counting the clock
edges after the reset input falls, the third stage asserts reset at edge 3, the readies fall at edge 3, and edge 4 is the
logic's first reset edge, so no transfer can complete at a reset edge. After the reset input rises, edge 3 is the logic's
last reset edge and the readies rise at edge 4. Every change of a ready falls on a clock edge.

======================  ==========================================================================================
reset                   effect
======================  ==========================================================================================
``rst_n`` alone         Core logic returns to its reset state. Pipelines and scoreboard empty, descriptors invalid,
                        the switch table at its reset contents, registers cleared, BIST stopped, configuration state
                        left. Accepted requests are lost and no read data is returned for them, though a write
                        issued in a cycle that ends before the logic's first reset edge is written. ``wr_ready`` and
                        ``rq_ready`` are low from the second stage, ``rd_valid`` and ``rd_error`` from the first
                        reset edge of the logic. A ring access in progress is answered as described under Register
                        ring.
``ring_rst_n`` alone    The ring node and the ring side of the bridge return to their reset state. A request in
                        progress gets no response. ``ring_out_valid`` is low from the ring logic's first reset edge
                        (edge 4), so a packet or response that it cuts leaves short. Core state and traffic are
                        untouched.
======================  ==========================================================================================

The minimum low time of ``rst_n`` is 16 ns and at least 8 ``clk`` cycles, so the ring side sees the core in reset and
drops a raised request before the core side leaves reset. The minimum low time of ``ring_rst_n`` is 4 ``ring_clk``
cycles, so the core side sees the request fall and drops its acknowledge before the ring side can raise the next
request. Read requests and ring requests that a reset cuts get no answer. The tensor core and the ring master must
drop them when they reset the block. The first access after either reset ends may come in the first
cycle in which the corresponding ready is high.

Clocking
--------

``clk`` enters on the west edge. It clocks the core registers and the eight banks directly, and the registers that load
only now and then through clock gates. ``ring_clk`` enters on the south edge and reaches the ring node, the ring reset
synchronizer and the ring side of the register bridge through ``lcm_clock_mux``, which passes ``clk`` instead while
``scan_mode`` is 1.

Every clock gate is an ``lcm_clock_gate``, which wraps the kit's ``ICGx1_ASAP7_75t_R``. Its enable comes from the logic
and its test enable from ``scan_en``, so that in shift every gated register is clocked and the chains move. At
``READ_ENTRIES`` = 12 there are 60 gates:

=====================================  =====  ==================================================================================
gated registers                        gates  enabled when
=====================================  =====  ==================================================================================
data slot of each read entry           12     the read's data returns, unless it goes straight out to an empty output register
rows, b0 and table of each read entry  12     the address unit's result for the entry arrives
write skid slots                       2      the port captures a write into the slot
read address unit, stages 1 and 2      2      the stage loads
Benes pipeline registers               6      the stage loads, three per network
descriptors                            8      a ring write names the descriptor, or reset
switch-table entries                   16     a ring write names the entry, or reset
bank write data                        1      a clean write waits in the bank stage
read data output register              1      a slot or the returning read offers the next word
=====================================  =====  ==================================================================================

The write address unit's stages stay ungated. Their loads wait for the bank arbiter's issue, which settles too late in
the cycle for a gate's enable.

The tree is built of SLVT buffers (``clock_buffers`` in ``flow/settings.tcl``), to a 65 ps slew at the register clock
pins. A port path shares no clock path with its register, so the 5% derates act on the whole latency of both the
register and the reference register that the port budget counts from. The RVT tree of releases 1.0 to 1.4 had a mean
latency of 337 ps at SS on the first layouts at 833 ps, an LVT tree 278 ps, and the SLVT tree is shorter again.

The two gates of the write skid slots each clock 561 flops that capture the ``wr_`` inputs, whose minimum delay outside
the block is 0 from the registers' mean clock arrival. A ``wr_`` input's setup at SS and its hold at FF share one
window: delay that the input needs for hold at FF comes out of its setup at SS, at 1.6 to 1.9 times its value there.
Moving the slot flops' clock moves both checks by nearly the same amount at the two corners, so a clock a few
picoseconds early widens the window slightly, within the sign-off's bound on port registers (5% of the period from the
mean at each corner). After the tree is built, each slot gate therefore stays on its leaf, moves onto the net one level
above it, or takes an SLVT buffer of its own on that net (``slot_clock_buffers``), whichever brings its flops nearest 15
ps before the mean (``slot_clock_offset``) at FF and SS together, within 35 ps of it at SS. The write port's valid flags
and write pointer, which take ``wr_valid`` at their D pins, may get a buffer of their own behind their leaf when they
are clocked more than 8 ps before the mean at SS (``handshake_registers``). Each ``wr_`` input's port buffer is an SLVT
``BUFx2`` that repair may not size again, because it takes the outside driver's slow edge at SS and a fast one at FF,
and the SLVT cell loses more of its delay at SS. Hold repair may use the kit's SLVT delay cells (``HB1xp67`` to
``HB4xp67``), which the dont-use list otherwise bars with every ``xp`` size, but on the 1.2 GHz layouts it chose RVT
``BUFx2`` and ``BUFx4`` on every path. It keeps 6 ps of setup slack in the flow's timing on every path that it pads
(``hold_setup_margin``), and aims at 14 ps of hold at every stage.

In the functional mode both test pins are held at 0, and the timer cuts the mux's test input. In the shift mode
``scan_mode`` is held at 1 and ``scan_en`` is left free, so one 10 ns clock times the shift paths through the flops'
scan inputs and the capture paths through their data inputs. The capture paths between the core and ring domains, which
share ``clk`` in this mode, are timed as well. Every port has 3.0 ns outside the block in shift, in and out.

The sixteen chains are stitched by location after the first global placement, and no chain crosses between the
domains. The ring domain has a chain of its own (chain 15, 72 flops in the current layout), and the other fifteen hold
1,120 or 1,121 core flops each. Once the clock tree is built, each chain keeps its flops, its ports and its last flop,
but its flops are grouped by the leaf that clocks them and the leaves follow the tree depth first, the one that the
clock reaches last first at every branch. A link between flops of one leaf then needs no hold buffer, and a link
between leaves launches no earlier than it captures, on a short unshared part of the tree. You find the final order in
``build/flow/7_cts.chains`` after ``make cts``. The data inverts at every stage, because each SDFH flop's QN output
feeds the next scan input.

Floorplan
---------

The outline is an L, the bounding square less a northeast notch of a quarter of its area (half its width by half its
height). The notch holds the tensor core's operand staging block, and the read data leaves on its two inner edges.
The L is sized so that standard cells and banks fill 48% of it, which is low because the Benes networks are bound by
wiring. The outline is fixed at RTL freeze. Until then you can derive it again with ``make outline``, which reads the
synthesized netlist and prints the four settings for ``flow/settings.tcl``. The 8 KB derivative keeps this notch and
sizes only the arms (section 8 KB derivative, Outline).

The planned size is 60,000 standard cells, which is what synthesis gives at ``READ_ENTRIES`` = 12, the smallest
accepted value. The first estimate of about 50,000 cells at 16 entries counted 950 cells an entry. Synthesis showed
about 1,330 an entry (600 flops of row, order and 512-bit data slot, with its share of the slot read mux and the hazard
compare) and about 12,700 cells for the switch table alone, so every accepted value lies above 50,000 and 12 is the
nearest. The sign-off's size check allows 1.5 times the planned size, 90,000 cells.

The current outline comes from the synthesis of the RTL at ``READ_ENTRIES`` = 12, which has 59,807 cells, 16,880 of
them registers, and an area of 15,013.2 um2 (``build/flow/synth/area.txt``). That area counts the banks at their Liberty
area. The outline counts every flop at the size of its scan twin, because scan flops replace them after the floorplan,
and the banks at their LEF size:

=====================================================  ==================
quantity                                               value
=====================================================  ==================
standard cells, flops at their scan twins              10,740.0 um2
banks, 8 x 16.72 x 42.0 um                             5,617.9 um2
L area for 48%                                         34,079.0 um2
side of the bounding square, the L being 3/4 of it     213.16 um
side rounded up to 0.5 um                              213.5 um
notch                                                  106.75 x 106.75 um
L area                                                 34,186.7 um2
utilization at synthesis                               47.8%
=====================================================  ==================

At RTL freeze (commit efa325f) the synthesis gives 60,244 cells and 10,750.2 um2 of standard cells with flops at their
scan twins, so standard cells and banks fill 47.9% of the same L, and the outline stays as derived above.

After the scan swap, placement, repair and legalization (``build/flow/6_detail_place.log``) the layout holds 64,343
standard cells, 4,586 taps and the eight banks in 16,858 um2, which is 49% of the L. The placement report gives 39%,
because it divides by the bounding box of the core.

Bank row
~~~~~~~~

The core margin is 2.16 um, a common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so that banks
flush with the south core edge have their M4 pins on track. The eight banks (``fakeram_256x64``, 16.72 by 42.0 um) stand
in one row on that edge. A bank's pins lie on its west edge in R0. Banks 0 and 1, 2 and 3, 4 and 5, 6 and 7 form pairs,
the first of each pair in MY and the second in R0, so that the two face each other across a 10 um pin channel. Pairs
stand back to back without a gap. The row ends flush with the east core edge and starts at x = 37.54 um, which leaves
the southwest corner, about 35 by 42 um, free of macros. The channels open north into the logic and hold tapped
standard-cell rows. Each bank keeps a 1 um halo. Signals cross the banks on M5 to M7, because the banks block M1 to M4.
The 8 KB derivative's banks are 21.6 um high, and its bank row is given in section 8 KB derivative.

Regions
~~~~~~~

The placer is given no fences, and the logic settles around its pins and the bank row:

=========================================  ==========================================================================
region                                     contents in the current placement
=========================================  ==========================================================================
south strip, 42 um high                    the bank row
southwest corner and the band above it     the scoreboard's control registers
west arm, upper part                       write port and skid by the write pins, scatter network east of them
west edge, middle                          both address units, descriptor table, read port
centre of the L, above the banks           switch table, bank control, register bridge, control, ring node
east arm, above the banks                  gather network
along both notch edges                     data slots of the read entries, output register
=========================================  ==========================================================================

The corner west of the bank row is kept free of macros so that the ring node and the reset synchronizers can sit by the
ring pins. The placer puts the ring node beside the register bridge instead, about 50 um north of the corner, and the
ring paths still meet their budget in the placed timing.

The picture shows the routed layout of the closure run (run 8 of the layout runs) with each unit in its own colour,
as ``make picture-units`` draws it. Synthesis keeps hierarchical names on the registers only, so every other logic cell
is given the unit of the registers that it is wired to, over nets of up to 12 pins. The clock tree, the scan enable
tree and the hold and repair buffers stay grey, and fill is not drawn. You can follow the data from the write pins on
the west edge through the scatter network and the switch table down to the banks, and back up through the gather
network in the east arm to the data slots and the read data along the notch edges.

.. image:: images/brunig_lcm_units.png
   :width: 480

======  ================================  ======  ==================================================================
colour  unit                              cells   instances
======  ================================  ======  ==================================================================
blue    ports and address units           10,159  ``u_write_port``, ``u_read_port``, ``u_write_address``,
                                                  ``u_read_address``
cyan    scatter network                    5,704  ``u_scatter``
purple  switch and descriptor tables      16,192  ``u_switch_table``, ``u_descriptor_table``
brown   banks and bank control             5,005  ``g_bank[*]`` (the macros in a pale shade), ``u_bank_control``
orange  gather network                     5,868  ``u_gather``
red     scoreboard control                 4,737  ``u_scoreboard`` without the data slots
pink    read entries' data slots           8,755  ``u_scoreboard.g_entry[*]``
olive   read data                          2,028  ``u_read_data``
green   ring, register bridge, BIST          745  ``u_ring_node``, ``u_register_bridge``, ``u_mbist``,
                                                  ``u_ring_reset``, ``u_ring_clock_mux``
grey    other logic, clock tree, buffers   9,387  ``u_control``, ``u_core_reset``, clock and scan enable trees,
                                                  hold and repair buffers
======  ================================  ======  ==================================================================

The cells are counted without taps and fill, and the banks count as cells.

Pins
~~~~

Pins are spread evenly along each span and snapped to the nearest track. Buses run in ascending bit order, downward on
the west edge, eastward along the south edge and the notch's horizontal edge, and northward along its vertical edge.

==============================  ===============================================================  =====  ==================
edge                            ports in order                                                   layer  span (um)
==============================  ===============================================================  =====  ==================
west, upper part                ``wr_valid``, ``wr_ready``, ``wr_tensor``, ``wr_view``,           M4     y 210.5 to 119.6
                                ``wr_n``, ``wr_c``, ``wr_h``, ``wr_w``, ``wr_data``
west, middle                    ``clk``, ``rst_n``                                               M4     y 107.8 and 105.8
west, lower part                ``rq_valid``, ``rq_ready``, ``rq_tensor``, ``rq_view``,           M4     y 93.9 to 55.5
                                ``rq_n``, ``rq_c``, ``rq_h``, ``rq_w``
west, lowest part               ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``            M4     y 47.0 to 3.0
south, west of the banks        ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,                 M5     x 3.0 to 34.5
                                ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``
notch, horizontal inner edge    ``rd_valid``, ``rd_ready``, ``rd_error``, ``rd_data[255:0]``     M5     x 107.8 to 210.5
notch, vertical inner edge      ``rd_data[511:256]``                                             M4     y 107.8 to 210.5
==============================  ===============================================================  =====  ==================

Elements 0 to 15 thus leave on the horizontal notch edge and elements 16 to 31 on the vertical one, with the handshake
at the inner corner. The notch pins stand 0.072 um back from the inner edges, because the router's checker takes the
notch for an obstruction and marks a pin that touches it as a short. The 8 KB derivative keeps this order and the notch
pins' offsets from the inner corner (section 8 KB derivative, Pin spans).

Routing layers
~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and the clock trees on M4 to M7. M1 carries the cells' own wiring and the supply rails.
M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

From release 1.3 on, the layout carries spare cells, so that a later fix can be made in metal alone. The spares are
the only logic that such a fix can add, and they are placed in islands of equal content over the whole
standard-cell area.

The mix follows release 1.1's ERROR_COUNT patch, the one functional change that the block has had. Its edit list was
rebuilt from commit ``867ded7`` (``make eco-cones``, 27 s), and it holds 68 gates of 29 masters (18 functions over
three Vt flavours) and 8 ``SDFHx1_ASAP7_75t_R`` flops. Synthesis then mapped the patch's gates again with only a few
masters allowed, all RVT at x1 (a buffer has to be offered but was not used):

===========================================  =====  =====  =====  =====  =====  =====  =====  =====
masters allowed                              gates  INV    NAND2  NOR2   AOI21  OAI21  AO22   XOR2
===========================================  =====  =====  =====  =====  =====  =====  =====  =====
INV, NAND2, NOR2                             127    24     51     52     --     --     --     --
INV, NAND2, NOR2, AOI21, OAI21               100    22     32     20     10     16     --     --
same, with AO22 and XOR2                     103    29     29     19     9      13     4      0
===========================================  =====  =====  =====  =====  =====  =====  =====  =====

The five inverting types map the patch into the fewest gates, and XOR2 and AO22 brought nothing, so an island holds
those five and a scan flop. Each type is the x1 RVT cell, which release 1.2's layout already uses (``AOI21x1`` 41 times,
the others over a hundred times each), since the flow's dont-use list keeps the ``xp`` and ``x1p`` sizes out:

=====  =======================  ==========  =============================  ============
type   master                   per island  in 8 islands (patch mapped)    in the layout
=====  =======================  ==========  =============================  ============
inv    ``INVx1_ASAP7_75t_R``    3           24 (22)                        201
nand2  ``NAND2x1_ASAP7_75t_R``  4           32 (32)                        268
nor2   ``NOR2x1_ASAP7_75t_R``   3           24 (20)                        201
aoi21  ``AOI21x1_ASAP7_75t_R``  2           16 (10)                        134
oai21  ``OAI21x1_ASAP7_75t_R``  2           16 (16)                        134
flop   ``SDFHx1_ASAP7_75t_R``   1           8 (8)                          67
tie    ``TIELOx1_ASAP7_75t_R``  1           --                             67
=====  =======================  ==========  =============================  ============

Eight islands thus hold a patch of release 1.1's size. An island's 16 cells stand in two rows, 3.19 by 0.54 um, with
1.62 um2 of cells. The islands stand on a staggered lattice of 18.9 um, which is 70 rows by 350 sites, every other
lattice row shifted by half a pitch. At each lattice point the island takes the nearest free place within 4.7 um,
and a point without one gets no island. An island stays 1 um clear of:

* the banks with their 1 um halo,
* the pin channel between the two banks of each pair, up to the banks' top, which the banks' input wiring and hold
  buffers need,
* the box of each Benes network's middle-stage registers (``u_scatter.r2`` at 40.0 to 72.9 um by 147.4 to 177.7 um,
  ``u_gather.r2`` at 108.9 to 156.8 um by 57.8 to 84.2 um), 512-bit registers whose switch wiring enters and leaves on
  both sides,
* every tap cell.

The layout of release 1.3 (run 19 of the layout runs) holds 67 islands with 1,072 cells and 108.4 um2, which is 1.65%
of its 64,863 standard cells and 0.96% of their 11,272 um2, taps and fill not counted (1.63% and 0.95% in the spare
cell run, run 16, whose hold repair was release 1.2's). ``make spare-reach`` measures the reach, the Manhattan distance from
each point of a 0.5 um grid over the rows, banks excluded, to the nearest spare of a type:

=====  =================  ====================  =====================
type   open area (um)     banks' pin channels   mean, open area (um)
=====  =================  ====================  =====================
inv    28.5               55.9                  9.9
nand2  27.6               55.5                  9.6
nor2   27.9               55.7                  9.8
aoi21  26.7               54.8                  9.0
oai21  27.9               56.2                  9.9
flop   28.0               56.4                  10.1
=====  =================  ====================  =====================

The limits are 30 um in the open area and 60 um in the pin channels, which hold no island. The worst open points lie
in the middle of the gather network's middle stage and at the top of the notch's vertical edge. Eight whole islands lie
within 42.7 um of half the open points, 61.4 um of 95% of them and 94.0 um of all, the last at the southwest corner of
the core, where the banks leave islands on one side only. The limit on that radius is 100 um. The figures come from
``make spare-reach`` on ``build/flow/11_final.def`` of the spare cell run (run 16), and the release run (run 19) gave
the same.

A fix uses a spare by moving one of its inputs off the island's tie net or by wiring its output. ``make spare-reach``
lists every such spare with its type, its island and the pins that left the plan. The reach and the patch radius are
then measured over the spares that are still free and the islands with no spare used, because only those serve a later
fix, and the limits above hold for them. The reach of all placed spares is printed beside the free set's. Each island
holds a single flop, so the flops have the least margin. Using the flop of island 10 alone raises the free flops'
reach in the pin channels from 56.4 to 66.1 um, over the limit.

Release 1.4's ECO uses 58 spares in ten islands around the register bridge. On its layout the free spares of each type
are within 28.7 um of every open point and 56.4 um of every channel point, and eight islands with no spare used are
within 94.3 um of every open point, so the limits above still hold for the next fix (runs 25 and 26).

Every input of a spare, the flop's D, SI and SE among them, is tied to the island's own ``TIELOx1_ASAP7_75t_R``, and
every output is left open. A tie cell keeps the gates' inputs off the supply rails, and with the tie net inside the
island a fix lifts one pin off a short net. No spare needs a 1, because ``SDFHx1`` has neither reset nor set and a low
SE selects D, so no ``TIEHI`` is placed. The tie cell drives 32 pins within 3.2 um.

The spare flop takes its clock pin from ``clk`` before the clock tree is built, so the tree builder balances it with
the registers (16,955 sinks against 16,888 without spares) and a fix needs no clock wire. With D low it holds 0 from
the first clock edge on. It has no reset and needs none. SI and SE are low, so it shifts nothing, and it is in no scan
chain, because the islands are placed after stitching and the chain order after the tree only moves chain members. A
fix that turns a spare flop into a register stitches it into a chain by moving SI and SE, as release 1.1's ECO did
with its eight new flops.

The gates, the tie cells and the tie nets are dont_touch, so that no repair resizes, buffers or removes them. The
flops are not, because a dont_touch sink stops the tree builder. Every island cell is placed FIXED on legal sites,
which every later stage, fill included, keeps.

======================================  ===========================================
object                                  name
======================================  ===========================================
spare gate or flop                      ``spare_<island>_<type>_<n>`` (``spare_12_nand2_3``)
tie cell                                ``spare_<island>_tie``
tie net                                 ``spare_<island>_low``
======================================  ===========================================

Islands are numbered from 0, row by row from the south, and ``build/flow/5_spares.islands`` lists each island's
southwest corner. The picture shows the islands of the spare cell run over its routed layout, as ``make
picture-spares`` draws it.

.. image:: images/brunig_lcm_spares.png
   :width: 480

Power grid
----------

The grid runs from the M1 rails up to an M8 and M9 mesh under the bumps.

============  =====================================  ===========  ==========  ============
layer         role                                   width (um)   pitch (um)  direction
============  =====================================  ===========  ==========  ============
M1            rails along the cell rows              0.018        row edges   horizontal
M2            rails over the M1 rails                0.018        row edges   horizontal
M5            straps                                 0.12         2.7         vertical
M6            straps                                 0.288        5.4         horizontal
M7            straps                                 0.544        5.4         vertical
M8            mesh                                   0.46         1.0         horizontal
M9            mesh under the bumps, supply pins      0.46         1.0         vertical
M5 on banks   straps on the banks' M4 supply pins    0.12         2.0         vertical
============  =====================================  ===========  ==========  ============

The pitch is that of one rail, and every pitch holds one VDD and one VSS strap. The rails alternate between VDD and VSS
from row to row. The M5 straps stand twice as dense as in the platform's grid, because the M1 rails carry most of the
local drop, and they still leave about six in seven M5 tracks to signals. Most of the drop builds in M5 to M9, where
the current spreads out from twelve bumps. The M8 and M9 mesh is therefore made of narrow straps 0.04 um apart, which
gives each rail 46% of the layer. Straps of 1 um and more would have to stand 1 um apart, which leaves less.

Bumps
~~~~~

Supply enters from flip-chip bumps on a 50 um checkerboard at (25 + 50i, 25 + 50j) um from the outline's southwest
corner, VDD where i + j is even, over the L only. The current outline takes twelve bumps, six for each rail:

====  ==============================================================
rail  bump centres (um)
====  ==============================================================
VDD   (25, 25), (25, 125), (75, 75), (75, 175), (125, 25), (175, 75)
VSS   (25, 75), (25, 175), (75, 25), (75, 125), (125, 75), (175, 25)
====  ==============================================================

A 16 um square pad covers 15 whole M9 straps of VDD or 16 of VSS. The drop analysis feeds each bump as four points
along each of those straps, 360 points on VDD and 384 on VSS. When the floorplan changes, run ``make sources`` to write the points into ``signoff/brunig_lcm.sources.toml`` again.
The 8 KB derivative takes the same twelve bumps.

IR drop budget
~~~~~~~~~~~~~~

Static drop must stay within 3% of 0.7 V (21 mV) on each rail with the power virus's activity scaled by 1.25. Static
drop is linear in current, so the limit is set as 2.4% (16.8 mV) at unscaled activity. This is exact when the SRAM power
scales with the activity and conservative when it does not, since the scaled case then draws less than 1.25 times the
current. Each bank counts 3 pJ an access, which is 3.6 mW when it is accessed every cycle at 1.2 GHz and 3 mW at
1.0 GHz. The power virus (``+test=virus``) alternates reads and writes with complementary data and changes view and
tensor on every access, so that every bank and every switch toggles. A project script also reports the drop with only the
standard cells' switching and internal power scaled by 1.25, next to the sign-off figure. A bank of the 8 KB derivative
counts the same 3 pJ an access.

The sign-off's power and drop analysis counts each bank at more than that. It takes the bank's own power from its
Liberty view at the virus's activity and adds the figure that the sign-off limits give each bank (3.6 mW at 1.2 GHz,
3 mW at 1.0 GHz). At 1.0 GHz the eight banks thus drew about 48 mW in the sign-off run, about twice the 24 mW that
3 mW a bank gives. Its drop figure is conservative by that difference. The scaled-drop script (``make ir-scaled``)
counts the banks the same way and scales only the standard cells' dynamic power.

Timing budgets
--------------

The layout is built with ``clk`` at 833 ps (1.2 GHz) and signed off at that period and at 1.0 ns (1.0 GHz). Setup is
budgeted at the SS corner (0.63 V, 100 C). Both grades have 30 ps of setup and 8 ps of hold uncertainty on ``clk``, and
every cell and net is derated by 5% early and late. The functional constraints take the period from ``CLK_PERIOD_PS``,
which is 833 unless you set it to 1000.

Register stages
~~~~~~~~~~~~~~~

The register budget is read from the kit's Liberty at SS (``asap7sc7p5t_SEQ_RVT_SS``) for ``SDFHx1_ASAP7_75t_R``, the
RVT scan flop that most registers become, with a 40 ps data slew and a 2.88 fF load. The clock slew is the one that
release 1.3's tree gives at SS: 51.7 ps on average over the 16,883 register clock pins of ``clk`` and 62.5 ps at the
worst, against the tree's 65 ps target. ``make clock-skew`` read them on the routed layout of release 1.3 with the
sign-off's SS parasitics (run 19 of the layout runs).

The clock OCV term comes from the tree of the 833 ps trial (run 27 of the layout runs). At SS the registers' clock
arrives there about 318 ps (early, derated) to 378 ps (late, derated) after the ``clk`` pin. The whole clock path of
about 350 ps is counted as one that the launching and capturing registers do not share, and the 5% late derate on
one side and the 5% early derate on the other then cost about 35 ps. The first plan allowed 15 ps for about 150 ps of
unshared path, which left 810 and 808 ps at 1.0 GHz.

=========================================================  ==========  ==========  ==========  ==========
term (ps)                                                  1.2 GHz     1.2 GHz     1.0 GHz     1.0 GHz
=========================================================  ==========  ==========  ==========  ==========
clock slew at the register clock pins                      51.7        62.5        51.7        62.5
clock period                                               833         833         1000        1000
setup uncertainty                                          -30         -30         -30         -30
clock OCV, 5% late and 5% early on 350 ps                  -35         -35         -35         -35
clock to QN under the 5% late derate (108.7 and 111.6)     -114        -117        -114        -117
setup                                                      -31         -29         -31         -29
left for logic and wires under the 5% late derate          623         621         790         788
logic and wires at library delay                           about 593   about 592   about 752   about 751
=========================================================  ==========  ==========  ==========  ==========

A stage at 1.2 GHz thus has about 600 ps of logic at SS. The columns come from ``scripts/flop_budget.py``, which
reads the tables and takes the period and the OCV term as options::

   python3 scripts/flop_budget.py --liberty $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
     --cell SDFHx1_ASAP7_75t_R --clock-slew 51.7 --period 833 --ocv 35

with ``--period 1000`` for the 1.0 GHz columns and ``--clock-slew 62.5`` for the worst pin. A slower clock edge
lengthens clock to QN and shortens setup by nearly as much, so the 65 ps leaves cost a register path about 1 ps against
the 40 ps slew of the first plan.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate takes its enable at its own clock pin, which sits well above its flops in the tree, so a path to an
enable loses the gate's lead over the registers. In the trial the slot gate of entry 7
(``u_scoreboard.g_entry[7].u_slot_gate.u_icg``) took its clock at 136.7 ps (early, derated) while the registers' mean
arrival stood at 377.8 ps (late, derated), so the gate led its flops by about 240 ps at SS. The gate's enable setup
was 73.7 ps.

=========================================================  ==========
term at 1.2 GHz, SS                                        ps
=========================================================  ==========
clock period                                               833
setup uncertainty                                          -30
enable setup of ``ICGx1_ASAP7_75t_R``                      -74
lead of the gate's clock pin over the registers' mean      -240
launching register's clock to QN under the late derate     -114
left for logic and wires to the enable                     about 375
=========================================================  ==========

The first estimate took a lead of 140 ps and left about 420 ps. The lead on the trial's tree is about 100 ps larger,
and the table above is the one to plan with.

A port input that arrives late in the cycle must never reach a gate enable in the same cycle. ``rd_ready`` arrives
400 ps after the mean, which leaves it about 90 ps to an enable before its input wire, its buffer and the derates, and
in the trial it missed the slot gates' enables by up to 12.1 ps. ``rd_ready`` therefore acts on data and never on a
gate:

* The read data output register's gate opens whenever a word is on offer, from a slot or from the returning read.
  ``rd_ready`` acts at the register's D pins, where it chooses between the new word and the held one.
* An entry's slot gate opens on the returning read alone. It stays closed only when the output register is empty and
  the data goes straight out to it (``bypass_sure``), which is known without ``rd_ready``. A slot can therefore take
  data that also bypasses it, when the output register is full and ``rd_ready`` empties it in the same cycle. That copy
  is never loaded, because ``slot_valid`` follows the exact fill.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, and every ready is in its group. The budgets
outside the block are the same at both grades, so the block's side loses the whole 167 ps by which the period
shrinks. The part left inside is the period less the outside budget and the setup uncertainty. A port path has no
clock path in common with its register, so the 5% derates act on the whole tree: the outside delay starts at the
reference register's late arrival and the register captures at its own early arrival. On the trial's tree (late
arrival 377.8 ps, mean 346.0 ps) that costs about 49 ps at SS, and the last column gives what is left for the wire,
the logic, any hold buffers and the register's setup:

=============================  =================  ===============  ===============  =================  =========
ports                          outside the block  inside, 1.2 GHz  inside, 1.0 GHz  after the clock    load (fF)
                                                                                    term, 1.2 GHz
=============================  =================  ===============  ===============  =================  =========
``rd_``                        400 ps             403 ps           570 ps           354 ps             4
``rq_``                        450 ps             353 ps           520 ps           304 ps             4
``wr_``                        550 ps             253 ps           420 ps           204 ps             10
``ring_in_``, ``ring_out_``    2.0 ns             1.88 ns          1.88 ns          --                 4
=============================  =================  ===============  ===============  =================  =========

Before the uncertainty, the logic behind ``rd_``, ``rq_`` and ``wr_`` has 433, 383 and 283 ps at 1.2 GHz. The ring
clock keeps its 4.0 ns period and 120 ps of setup uncertainty at both grades. The minimum delay outside is 0 for every
port, and the inputs of these groups are driven by a ``BUFx2_ASAP7_75t_R``. The read data budget is the smallest
because the tensor core abuts the notch, and the write budget the largest because the DMA fabric is across the
cluster.

The ``wr_`` inputs are the tightest at 1.2 GHz. Of their 253 ps, the clock term takes about 49 ps, which leaves about
204 ps for the input wire, the port buffer, any hold buffers and the slot flop's setup. In the trial the input wire (39
ps) and the port buffer (48 ps) of ``wr_data[63]`` were followed by an ``HB2xp67`` and an ``HB1xp67`` from hold repair
(92 ps at SS), which filled the budget, and ``wr_data[63]`` -> ``u_write_port.slot1[63]`` missed by 13.6 ps at SS with
its slot flop clocked about 13 ps before the mean. Hold delay on a ``wr_`` input is paid out of its setup budget. The
flow therefore clocks the write skid slots at the mean arrival (``slot_clock_offset`` 0 in ``flow/settings.tcl``, see
section Clocking), and hold repair pads a path only as far as it keeps 10 ps of setup slack (``hold_setup_margin``).

SRAM
~~~~

The SRAM's Liberty has one typical view (0.7 V, 25 C). It gives 218 ps from clock to data and 50 ps setup and hold on
every input, whatever the slew and load. The constraints derate it by 10% each way, which makes about 240 ps from clock
to data late and 196 ps early. Timing at the banks' pins is therefore an estimate at both grades. The 128-word bank of
the 8 KB derivative has the same view, with one address input fewer.

Crossings and skew
~~~~~~~~~~~~~~~~~~

Every crossing between ``clk`` and ``ring_clk`` and every path from an asynchronous reset input is bounded by a
maximum delay of one core period with no clock latency, 0.833 ns at 1.2 GHz and 1.0 ns at 1.0 GHz. The paths from
``scan_in`` and to ``scan_out`` are bounded the same way in the functional mode.

The core clock's skew, the spread of its arrival over the register and bank clock pins, must stay within 80 ps at SS
and at FF in both grades.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis maps the logic over the kit's RVT, LVT and SLVT cells, and repair after placement may use all three. Flops
are never SLVT (``DFFHQN*_SL`` is on the dont-use list). Three groups are SLVT by plan: the clock tree's buffers, which
set the latency that the derates act on, the ``wr_`` inputs' port buffers, for their lower ratio of delay at SS to
delay at FF, and whatever repair picks on the deepest stages. SLVT must stay at or below 35% of the standard cells, with
taps, fill and banks not counted. ``make slvt-share`` checks that limit on a layout and reports the LVT and RVT shares
beside it. The shares of the final layout are given in the release record.

Ports
-----

=====================  =====  ====  =====================================================================
port                   dir    bits  meaning
=====================  =====  ====  =====================================================================
``clk``                in     1     core clock
``rst_n``              in     1     core reset, asynchronous, active low
``wr_valid``           in     1     write request valid
``wr_ready``           out    1     write request ready, registered
``wr_tensor``          in     3     tensor number
``wr_view``            in     2     view
``wr_n, wr_c``         in     11    coordinates of element 0
``wr_h, wr_w``         in     11    coordinates of element 0
``wr_data``            in     512   elements 0 to 31
``rq_valid``           in     1     read request valid
``rq_ready``           out    1     read request ready, registered
``rq_tensor``          in     3     tensor number
``rq_view``            in     2     view
``rq_n, rq_c``         in     11    coordinates of element 0
``rq_h, rq_w``         in     11    coordinates of element 0
``rd_valid``           out    1     read data valid, held until ``rd_ready``
``rd_ready``           in     1     read data ready
``rd_error``           out    1     the read had an error and its data is zero; low while ``rd_valid`` is low
``rd_data``            out    512   elements 0 to 31; meaningful only while ``rd_valid`` is high
``ring_clk``           in     1     ring clock
``ring_rst_n``         in     1     ring reset, asynchronous, active low
``ring_in_valid``      in     1     ring byte valid
``ring_in_data``       in     8     ring byte
``ring_out_valid``     out    1     ring byte valid
``ring_out_data``      out    8     ring byte
``scan_mode``          in     1     test mode: ring domain on ``clk``
``scan_en``            in     1     scan shift enable
``scan_in``            in     16    chain inputs
``scan_out``           out    16    chain outputs
=====================  =====  ====  =====================================================================

``READ_ENTRIES`` sets the number of read entries (12 to 32, default 12).

8 KB derivative
---------------

``brunig_lcm_8k`` (release 1.6) is an 8 KB version of release 1.5 for a smaller accelerator die, beside the same tensor
core. It is built from the RTL and flow of release 1.5's 1.2 GHz grade and keeps its function, ports and port widths,
pin order, clocks (``clk`` at 833 ps), modes, uncertainties, derates and port budgets. A read without contention still
offers its data in cycle 10, and the block moves one vector a cycle. The derivative is a flat level of its own with
its own views, and it is signed off by its own configuration with the limits of the 1.2 GHz grade, in which each bank
counts 3.6 mW.

Its eight banks are the kit's ``fakeram7_128x64`` (16.72 by 21.6 um) in place of ``fakeram_256x64`` (16.72 by
42.0 um). The 128-word macro has the same pins with one address bit fewer and the same timing view. Its Liberty view
carries the 256-word view's access energy tables (1.345 on each clock edge, 0.013 on each input), so a bank is counted
exactly as a bank of the 16 KB block, in half the area.

Bank rows
~~~~~~~~~

The RTL parameter ``BANK_ROWS`` gives the rows of a bank, 256 or 128. The derivative's top module sets it to 128, and
every width below follows from it. At 256 the RTL is equivalent to release 1.5's.

=================================================  ======================  ======================
quantity                                           ``BANK_ROWS`` = 256     ``BANK_ROWS`` = 128
=================================================  ======================  ======================
memory                                             2048 quads, 16 KB       1024 quads, 8 KB
quad address ``q``                                 11 bits                 10 bits
row                                                ``q[10:3]``             ``q[9:3]``
descriptor ``base_row``                            8 bits                  7 bits
``mask0`` to ``mask2``                             8 bits each             7 bits each
``stride_n``, ``stride_c``, ``stride_h``,          11 bits each            10 bits each
``stride_w``
products, sums and slot quads                      wrap at 11 bits         wrap at 10 bits
registered inputs of a bank                        74                      73
memory BIST run, 20 x ``BANK_ROWS``                5,120 cycles            2,560 cycles
=================================================  ======================  ======================

The coordinate ports keep their eleven bits, and the register map keeps its addresses and byte layout.

Address map
~~~~~~~~~~~

Quad address ``q`` has ten bits and is stored at

* row ``q[9:3]``,
* bank ``q[2:0] ^ {p2, p1, p0}``, where ``pi`` is the parity of ``mask_i & q[9:3]``.

The quad address of element (n, c, h, w) is the sum of section Descriptors, taken modulo 1024::

   q = (8 * base_row + n * stride_n + h * stride_h + w' * stride_w + c' * stride_c) mod 1024

Every product, the sum and every slot's quad (``q`` plus the slot's offset) keep bits 9:0, and bits at 10 and above
are dropped. The 16 KB block computes the same terms modulo 2048, so for the same descriptor and coordinates the
derivative's quad address is the 16 KB block's modulo 1024. The bank then follows from the ten-bit ``q`` and the
stored masks.

Bits above the address width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptor bits above the widths in the table are not stored. Writes to them are ignored and they read back as 0. No
address changes by that, because bit 7 of ``base_row`` and bit 10 of a stride only add multiples of 1024 to the sum,
and bit 7 of a mask would select row bit 7, which the derivative does not have. Only the read-back shows the
difference. A ``base_row`` of 200 (0xC8), for example, reads back as 72 (0x48), and the tensor starts at row 72,
which is quad 576, or 1600 modulo 1024.

Coordinates are not range checked. A coordinate enters the sum only through its product with a stride, and a product
kept to ten bits depends only on bits 9:0 of its factors. Bit 10 of ``n``, of ``h`` and of the coordinate that is not
the quad dimension therefore has no effect. The quad dimension's coordinate is divided by four first, so every one of
its bits counts.

As a worked example, take the NHWC tensor of the interface guide's programming example (``base_row`` 64,
``stride_n`` 256, ``stride_h`` 64, ``stride_w`` 8, ``stride_c`` 1, masks 0x01, 0x02 and 0x04) and a view C request at
(n, c, h, w) = (5, 0, 1, 0). The product ``n * stride_n`` reaches bit 10:

===============================  ======================  ======================
term                             16 KB                   8 KB
===============================  ======================  ======================
``8 * base_row``                 512                     512
``n * stride_n`` = 5 * 256       1280                    256, bit 10 dropped
``h * stride_h``                 64                      64
``q`` of slot 0                  1856                    832
row and bank of slot 0           row 232, bank 0         row 104, bank 0
quads of slots 0 to 7            1856 to 1863            832 to 839
===============================  ======================  ======================

The request is served in both blocks, with no error, and 832 is 1856 less 1024. It lies outside the tensor's own rows
(64 to 95) in both, so software keeps its coordinates inside the tensor as it does on the 16 KB block.

Registers
~~~~~~~~~

Every address of section Register map is mapped as before, and every byte keeps its layout. These bits are not stored
in the derivative and read as 0:

==========================  =====  =========================  ==========================
descriptor bytes            bit    field bit                  on a write
==========================  =====  =========================  ==========================
0                           7      ``base_row`` bit 7         ignored
3, 5, 7, 9                  2      stride bit 10              ignored
10, 11, 12                  7      mask bit 7                 ignored
==========================  =====  =========================  ==========================

The table entries, CONTROL, STATUS, the error registers and BIST_FAIL (one bit per bank) are unchanged.

BIST run length
~~~~~~~~~~~~~~~

Memory BIST runs the same March C- with two backgrounds over the 128 words of every bank, 20 operations a word, so a
run takes 20 x ``BANK_ROWS`` = 2,560 cycles. The testbench takes the run length from ``BANK_ROWS`` and keeps the
16 KB block's allowance of 880 cycles for the ring response and the finish. A run must therefore end within 3,440
cycles. A fixed length of 5,120 cycles would fail a correct 8 KB netlist.

Outline
~~~~~~~

The tensor core and its operand staging block are the 16 KB block's, so the notch keeps its 106.75 by 106.75 um and
only the arms shrink. They are sized so that standard cells and banks fill 48% of the L at the derivative's RTL
freeze. With ``A_cells`` the synthesized standard-cell area, every flop at the size of its scan twin, and
``A_banks`` = 8 x 16.72 x 21.6 um = 2,889.2 um2::

   L      = (A_cells + A_banks) / 0.48
   s_min  = sqrt(L + 106.75^2)
   s      = 213.5 - 0.048 * floor((213.5 - s_min) / 0.048)
   arms   = s - 106.75

The side ``s`` is rounded up onto the 0.048 um track pitch counted from release 1.5's 213.5 um rather than onto
0.5 um. Pins are snapped to M4 and M5 tracks that run from the outline's southwest corner, and the notch pins can keep
release 1.5's offsets from the inner corner only if that corner keeps its phase on the track grid. At a side of
199.5 um, 14.0 um short of 213.5 um and no whole number of tracks, every notch pin would move by 0.016 or 0.032 um.

``make DESIGN=brunig_lcm_8k outline`` on the derivative's own netlist at its RTL freeze gives:

===========================================================  ===================
quantity                                                     RTL freeze
===========================================================  ===================
standard cells, flops at their scan twins                    10,525.6 um2
banks, 8 x 16.72 x 21.6 um                                   2,889.2 um2
L area for 48%                                               27,947.6 um2
``s_min``                                                    198.35 um
side, 213.5 um less 315 tracks                               198.38 um
arms                                                         91.63 um
notch                                                        106.75 x 106.75 um
L area                                                       27,959.1 um2
utilization                                                  48.0%
===========================================================  ===================

The derivative's sign-off configuration holds the die area, the bounding box's 39,354.6 um2, between 39,354 and 39,355 um2 as a goal.

The first estimate took the 16 KB block's 10,740.0 um2 at ``READ_ENTRIES`` = 12 and gave a side of 199.484 um
(292 tracks). One track of side is about 9.2 um2 of standard cells, and the derivative's own cells are 214.4 um2
smaller, which moved the side by 23 tracks. The L is about 18% smaller than release 1.5's 34,186.7 um2. Sized as the
16 KB block is, with the notch a quarter of the square, the first estimate gave a 195.0 um square with a 97.5 um
notch, and the read data pins would have moved by up to 9.2 um from their offsets (design review row 5.1).

Bank row and pin channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The eight banks stand in mirrored pairs along the south edge as in section Bank row, with the same 10 um pin channels
and 1 um halos, and take 4 x 43.44 = 173.76 um of the south edge. The pairs stand from the east core edge at
x = 198.38 - 2.16 = 196.22 um, so the row starts near x = 196.22 - 173.76 = 22.46 um, at 22.42 um as the macro
placer puts it. The corner west of the banks,
about 20.3 by 21.6 um between the west core edge and bank 0, is kept for the ring node and the two reset
synchronizers, beside the ring pins.

A channel is now 21.6 um long, which leaves 172.8 um2 between the halos. Each bank has input registers for
its own 64 data bits, seven address bits and chip enable, and one write enable register serves all eight banks. Read
data is not registered at the banks. It passes the gather network's first three stages, which switch on the bank bits,
before it reaches the network's first register, and no register is added there, because a capture stage would break
the read latency of 10 cycles. The input registers of a channel's two banks, about 145 scan flops (``SDFHx1``,
0.36 um2 each), would fill 31% of it (the 16 KB block's 147 fill 16% of its 336 um2). The placer puts most of them
just north of the bank row instead, where the scatter network's last stages feed them: on the release layout 23 of the
577 address, data and enable registers stand in the channels, with their median 17 um above the bank tops. The
channels hold the banks' hold cells and the wires to the macro pins, and the fullest is 31% full.

Room for standard cells
~~~~~~~~~~~~~~~~~~~~~~~

The standard cells keep 98% of their area in an L about 18% smaller, and the banks give back half their height.
Between the banks' halos and the core edge, the band above the banks grows from 59.4 to 64.7 um in height in the east
arm and by the same 5.3 um in the west arm, but the west arm's core narrows from 102.4 to 87.3 um. Counted in the
quadrants of the bounding square, split at its centre lines, the area of the L outside the banks changes as follows:

==================================================  ============  ============  ========
area outside the banks (um2)                        16 KB         8 KB          change
==================================================  ============  ============  ========
northwest quadrant, with no banks                   11,396        9,089         -20.2%
southwest quadrant                                  9,289         8,556         -7.9%
southeast quadrant                                  7,884         7,425         -5.8%
whole L                                             28,569        25,070        -12.2%
standard-cell density there                         37.6%         42.0%
==================================================  ============  ============  ========

The density takes 10,740.0 um2 of standard cells in the 16 KB block and 10,525.6 um2 in the derivative. The
northwest quadrant holds the write skid, the scatter network and the tables, which are bound by wiring, and it loses
the most. The derivative was therefore routed globally before its RTL freeze, on its outline for 48%, and the global
route ended without overflow. The first route left 15,475 tracks of overflow on 10,369 gcell edges, against 8,961 on
6,624 for the 16 KB block. The edges still short after the first rip-up rounds all lay in the bank row's channels,
and none in the northwest quadrant. ``scripts/route_regions.py`` counts the wire demand from the route guides as a
share of each region's M2 to M7 tracks, with the bank row below the bank tops and the quadrants above them:

==========================  ========  ========
wire demand                 16 KB     8 KB
==========================  ========  ========
northwest quadrant          22.1%     25.1%
southwest quadrant          26.4%     28.2%
southeast quadrant          24.3%     26.5%
bank row                    9.9%      11.2%
==========================  ========  ========

The run record of the derivative's route in the layout runs gives the detail.

Pin spans
~~~~~~~~~

The pins keep their edges and the order of section Pins. The west edge's spans follow the side as in release 1.5's
flow, and the notch pins keep release 1.5's offsets from the inner corner, so the staging block abuts them unchanged.
The ring pins stay west of the first bank, spread from 3.0 um to 3.0 um short of bank 0's west edge as the flow reads
it from the placed bank. At the side of 198.38 um, with the inner corner at 91.63 um, the spans are:

==============================  ==========================================  =====  ===============================
edge                            ports in order                              layer  span (um)
==============================  ==========================================  =====  ===============================
west, upper part                ``wr_valid`` to ``wr_data``                 M4     y 195.4 to 111.1
west, middle                    ``clk``, ``rst_n``                          M4     y 100.2 and 98.2
west, lower part                ``rq_valid`` to ``rq_w``                    M4     y 87.3 to 51.6
west, lowest part               ``scan_mode`` to ``scan_out``               M4     y 43.6 to 3.0
south, west of the banks        ``ring_clk`` to ``ring_out_data``           M5     x 3.0 to 19.5
notch, horizontal inner edge    ``rd_valid``, ``rd_ready``, ``rd_error``,   M5     x 92.6 to 195.4, 1.0 to 103.75
                                ``rd_data[255:0]``                                 from the inner corner
notch, vertical inner edge      ``rd_data[511:256]``                        M4     y 92.6 to 195.4, 1.0 to 103.75
                                                                                   from the inner corner
==============================  ==========================================  =====  ===============================

The notch pins are spread and snapped as on the 213.5 um die and then moved with the inner corner by a whole number
of tracks, 315 on the frozen outline. The settings ``pin_reference_width`` and ``pin_reference_height`` give the die
on which they are spread. Keeping the corner's phase on the track grid is not enough by itself, because a pin that
falls exactly halfway between two tracks can round either way. ``rd_data[375]`` lies halfway between two M4 tracks
on both dies, and spread on the smaller die it rounded to the other track. ``make DESIGN=brunig_lcm_8k pin-compare``
checks the derivative's pins against release 1.5's. It requires every pin on the same edge in the same order, and
all 515 notch pins at the same offsets from the inner corner within 0.0005 um.

Spare cells
~~~~~~~~~~~

The derivative carries spare islands as section Spare cells describes them for the 16 KB block. Every island holds
the same mix, the islands stand on the same staggered lattice of 18.9 um with the same shift limit and clearances,
and the reach limits are the same. The Benes networks' middle-stage registers stand elsewhere on the smaller L, so the
islands keep out of the boxes that those registers took in the derivative's first placement:

==================  ===================  ===================
registers           x (um)               y (um)
==================  ===================  ===================
``u_scatter.r2``    39.10 to 69.71       132.84 to 177.39
``u_gather.r2``     103.57 to 154.12     41.58 to 64.53
==================  ===================  ===================

The lattice holds 58 islands on the derivative's L, where the 16 KB block holds 67, and the spare step stops when it
places any other number. Its rows count from the core's south edge, which on the 198.38 um box left the top row
14.5 um under the north edge and the northwest corner beyond the 30 um reach, so the derivative moves the lattice 5 um
north. ``make DESIGN=brunig_lcm_8k spare-reach`` then reads a worst reach of 28.2 um on the release layout.

Bumps and IR drop
~~~~~~~~~~~~~~~~~

The bumps stay on the 50 um checkerboard over the L, and the derivative takes the twelve sites of section Bumps, six
for each rail. The pads of the south row (y 17 to 33 um) now straddle the bank tops at y = 23.76 um instead of lying
over the middle of the banks.

Each bank counts 3.6 mW at 1.2 GHz, 28.8 mW for the row, and the sign-off adds that figure to the bank's Liberty power
as it does for release 1.5 (section IR drop budget). The Liberty's energy tables are the 256-word bank's, so each bank
draws in the drop analysis what a 16 KB bank draws at the same activity. Release 1.5's sign-off run at 1.2 GHz read
56.9 mW of macro power with the virus, so the analysis applies about 7.1 mW a bank, 3.5 mW of it from the Liberty
view. That is about twice the 3.6 mW figure alone, and it goes into banks of half the height under the same bumps:

==========================================  ==============  ====================
power applied in the drop analysis          per bank (mW)   per um2 of bank (uW)
==========================================  ==============  ====================
16 KB bank, 16.72 x 42.0 um                 7.1             10.1
derivative's bank, 16.72 x 21.6 um          7.1             19.7
derivative's bank, the 3.6 mW figure alone  3.6             10.0
==========================================  ==============  ====================

The limits of section IR drop budget stand. Release 1.5's worst points lay in the bank row on both rails, at 1.89% of
0.7 V on VDD at 1.2 GHz. With the 16 KB block's bank straps the derivative's first layout read 2.48% on VDD at the
east end of the bank row, since each bank takes its current through 29 M4 supply stripes a rail instead of 56. The
derivative's M5 bank straps are therefore 0.216 um wide every 1.0 um instead of 0.12 um every 2.0 um, which doubles
the cuts to the stripes and widens the straps over the banks, where signals use few M5 tracks. Its release layout reads
2.29% on VDD at bank 7 and 1.84% on VSS at the sign-off's power.

Size
~~~~

The planned size stays 60,000 standard cells at ``READ_ENTRIES`` = 12, and the sign-off's size check allows 90,000.
The narrower rows, address arithmetic and hazard compare take some cells out, and the derivative's synthesized
netlist has 57,489 cells at its RTL freeze and 57,721 at the release, whose descriptor selects were written again so
that 256 rows synthesize as release 1.5 did.
