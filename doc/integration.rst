Brunig-LCM integration notes
============================

``brunig_lcm`` is a flat hardened block in ASAP7 with an L-shaped outline, a 213.5 by 213.5 um square less a 106.75 by
106.75 um northeast notch. Release 1.5 is built for ``clk`` at 833 ps (1.2 GHz) and signed off at 833 ps and at 1.0 ns
on one routed database, so one layout serves both speed grades. The die carries 32 instances, one beside each tensor core. Each instance takes
vector writes from the DMA fabric on its west edge, serves its tensor core through the notch and is programmed over a
byte-wide register ring that runs through all 32. The function at the ports is described in the Brunig-LCM interface,
and the outline, power grid and budgets are derived in the Brunig-LCM specification.

Release 1.6 adds ``brunig_lcm_8k``, an 8 KB derivative of release 1.5 for a smaller accelerator die, as a hardened
block of its own. The rest of these notes holds for it unless section 8 KB derivative says otherwise.

Views
-----

Each hand-off view is listed with the Makefile target that builds it.

=============================  ================================================  ==================================
view                           file                                              state
=============================  ================================================  ==================================
netlist after synthesis        ``build/flow/synth/brunig_lcm.v``                 built by ``make synth``
placed layout and netlist      ``build/flow/6_detail_place.def`` and ``.v``      built by ``make place``
scan chain order               ``build/flow/7_cts.chains``                       built by ``make cts``
flow constraints, functional   ``constraints/func.sdc``                          in the repository
flow constraints, scan shift   ``constraints/shift.sdc``                         in the repository
hand-off constraints, both     ``build/views/1200mhz/func.sdc``, ``shift.sdc``   built by ``make views``
modes, 1.2 GHz
hand-off constraints, both     ``build/views/1000mhz/func.sdc``, ``shift.sdc``   built by ``make views``
modes, 1.0 GHz
constraints of the models      ``build/views/func_model.sdc``                    built by ``make views``
routed layout                  ``build/flow/11_final.def`` and ``.odb``          built by ``make final``
GDS                            ``build/flow/11_final.gds``                       built by ``make final``
routed netlist                 ``build/flow/11_final.v``                         built by ``make final``
routed netlist, all cells      ``build/views/brunig_lcm.physical.v``             built by ``make views``
routed netlist, no fill, taps  ``build/views/brunig_lcm.v``                      built by ``make views``
LEF abstract                   ``views/brunig_lcm.lef``                          in the repository, ``make views``
pin order                      ``views/brunig_lcm.pins.csv``                     in the repository, ``make views``
Liberty, SS, FF and TT         ``build/views/brunig_lcm_ss.lib`` (``_ff``,       built by ``make views``
                               ``_tt``)
SPEF, SS, FF and TT            ``build/views/brunig_lcm_ss.spef`` (``_ff``,      built by ``make views``
                               ``_tt``)
=============================  ================================================  ==================================

All views under ``build/views`` come from one routed database, ``build/flow/11_final`` unless you
set ``VIEWS_STAGE``, and ``make views-commit`` copies the abstract and the pin order into
``views/``. Releases 1.0 to 1.5 share the abstract, the pins and the pin order, and only the
netlists, Liberty models and SPEF differ. The models serve both grades, since no arc of the block
depends on the period. The abstract has the L outline. Its obstructions cover the L on M1 to M7 and leave
the northeast notch free, and the supply pins ``VDD`` and ``VSS`` carry both the M8 and the M9
mesh straps. The pin order lists every signal pin by edge, numbered south to north and west to
east. Each Liberty model is written in a session that loads its corner alone, on the wires
extracted for that corner (the platform's extraction rules hold one model, so the three SPEF
files agree). The models are written from ``build/views/func_model.sdc``, which is
``constraints/func.sdc`` without the driving cell on ``clk`` and ``ring_clk``. A model's delay
arcs come without the on-chip variation derates, so time it under your own ``set_timing_derate``
as you time your own cells. Its setup and hold checks already hold the block's derated paths.
The arcs count from the clock ports and include the block's clock insertion delay, which the
models of release 1.5 give as clock tree paths for the rising edge, at the smallest input slew:

========  ============  ============  ============
clock     SS (ps)       TT (ps)       FF (ps)
========  ============  ============  ============
clk       157 to 251    120 to 192    101 to 160
ring_clk  115 to 132    84 to 97      67 to 78
========  ============  ============  ============

Release 1.3's models, whose tree was built of RVT buffers, gave 297 to 342, 208 to 243 and 157 to 189 ps on ``clk``,
and 120 to 140, 84 to 99 and 64 to 76 ps on ``ring_clk``. Release 1.5's tree is built of SLVT buffers, and its shortest
clock paths lead to the clock gates that stand one level above their leaves.

Because of that, a bound with ``-ignore_clock_latency`` does not read on a model as it does on
the block. This concerns ``rst_n``, ``ring_rst_n``, ``scan_in``, ``scan_out`` and the scan pins of
chain 15, which cross between ``clk`` and ``ring_clk``. These pins are static or asynchronous in
the functional mode, so they do not limit the chip. ``make check-views`` compares the abstract
with the routed DEF and times every port through the SS and FF models against the flat routed
netlist with the same SPEF. It fails where a port's setup or hold slack, or an output's latest or
earliest arrival, differs by more than 5 ps or 2%.

The routed layout and GDS paths are the ones that the sign-off configuration reads. When you simulate a netlist, use
the SRAM model ``sim/fakeram_256x64.v``. The platform's model ORs new data into the word, so a write that clears bits is
lost and memory BIST fails.

Constraints
~~~~~~~~~~~

Read the hand-off constraints of your grade, ``build/views/1200mhz`` or ``build/views/1000mhz``, when you time the
block at the chip level. The two differ only in the core clock's period and in the bounds on crossings and static pins,
one core period each. The flow's own files in ``constraints/`` take the period from ``CLK_PERIOD_PS`` (833 unless you
set 1000) and pick, each time they are read, the register clock pin nearest the mean clock arrival and count every port
budget from it, with procedures of the sign-off installation. That pick moves with the corners loaded and with the
netlist, so the flow's files give other budgets in another timer. ``make views`` evaluates them on the routed database
with every corner and both modes loaded, as the flow's last stage read them, and writes each mode's file for each grade
with the result in place. Every ``set_input_delay`` and ``set_output_delay`` then names its clock and a fixed
``-reference_pin``, ``set_propagated_clock`` stands where the procedures propagated the clocks, and the files source
nothing. On release 1.5's layout the functional mode counts ``clk`` budgets from
``u_scoreboard.g_entry[1].slot[331]$_DFF_P_/CLK`` and ``ring_clk`` budgets from
``u_ring_node.request_wdata[3]$_DFFE_PP_/CLK``, and the shift mode counts ``clk`` budgets from the same slot register.

``make check-views`` times the routed block with the flow's constraints and with the hand-off constraints, every corner
and both modes loaded, and fails where any port's setup or hold slack in the SS, FF, shift SS or shift FF scene differs
by more than 0.001 ps. It also reads each pair one corner and one mode at a time, as the sign-off does. The flow's
files then pick their register again at that corner alone, and the difference that this makes is printed but not
judged. On the closure run's layout the hand-off files came out equal to the flow's reading in every port slack. Against
the single-corner reading, port slacks differed by up to 2.7 ps setup and 6.5 ps hold at SS and 1.3 ps setup and 3.7 ps
hold at FF in the functional mode, and by up to 35 ps in shift, against 3 ns budgets. The flow's pick serves both modes
at every corner at once, and the scan mode's mean arrival includes the ring domain's registers, so the register that it
picks lies a few ps from the functional mean at a single corner.

What your timer must give the block:

* ``clk`` at 833 ps or 1.0 ns, as your grade has it, at the block's clock port with the source latency that your clock
  tree gives it. The port budgets count from
  a register inside the block, so the tensor core's and the fabric's clock must arrive at their registers balanced
  against that register, whose insertion delay is in the table above.
* ``ring_clk`` likewise, balanced between neighbouring instances as described under Register ring.
* Your own clock uncertainty. The hand-off files carry the block's 30 ps setup and 8 ps hold on ``clk`` and 120 ps
  setup and 8 ps hold on ``ring_clk``, and your jitter and skew must fit in them.
* Your own derates. The files set 5% early and late derates on cells and nets, and 10% on the SRAM macro, which you can
  keep or replace by the chip's.

Placement on the die
--------------------

Place every instance in R0, for which the pin order and the bump sites below are given. Put its southwest corner 25 um
west and south of a VDD bump of the chip, so that the block's bump sites fall on the chip's bumps with the right rail.

Each instance's notch holds the operand staging block of its tensor core, which takes read data from the notch's two
inner edges. The read data budget of 400 ps outside the block assumes that abutment. The read requests come from the
tensor core to the lower part of the west edge (450 ps), and the DMA fabric reaches the upper part of the west edge from
across the cluster (550 ps). The ring pins sit at the west end of the south edge, where the chain runs from one
instance to the next. The block uses every metal layer up to M9 over the whole L, so route chip-level signals around
it.

Pins
----

=================================  ==================================================================  =====
edge                               ports                                                               layer
=================================  ==================================================================  =====
west, upper part                   write request and data, ``wr_valid`` at the top                     M4
west, middle                       ``clk``, ``rst_n``                                                  M4
west, lower part                   read request, ``rq_valid`` at the top                               M4
west, lowest part                  ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``               M4
south, west of the banks           ring clock, reset and bytes, ``ring_clk`` at the west end           M5
notch, horizontal inner edge       ``rd_valid``, ``rd_ready``, ``rd_error`` at the inner corner,       M5
                                   then elements 0 to 15 of ``rd_data`` eastward
notch, vertical inner edge         elements 16 to 31 of ``rd_data`` northward                          M4
=================================  ==================================================================  =====

Buses run in ascending bit order. The exact order and spans are listed in the Brunig-LCM specification, section
Floorplan. The supply pins ``VDD`` and ``VSS`` are the M9 straps.

Clocks and resets
-----------------

================  ==========================================================================================
signal            requirement
================  ==========================================================================================
``clk``           1.0 ns in the functional mode, 10 ns in scan shift. The block is timed with 30 ps setup and
                  8 ps hold uncertainty, and the chip's clock jitter must fit in them.
``ring_clk``      4.0 ns, asynchronous to ``clk``, with 120 ps setup and 8 ps hold uncertainty.
``rst_n``         Asynchronous, active low. Hold it low for at least 16 ns and 8 ``clk`` cycles, with ``clk``
                  running.
``ring_rst_n``    Asynchronous, active low. Hold it low for at least 4 ``ring_clk`` cycles, with ``ring_clk``
                  running.
``scan_mode``     Hold at 0 in the functional mode. Set to 1, with ``scan_en``, for scan shift.
``scan_en``       Hold at 0 in the functional mode. When high it also opens every clock gate.
================  ==========================================================================================

Each reset enters a three-flop synchronizer on its own clock, so you can assert and release the two at any time and in
any order. ``ring_rst_n`` alone leaves the core and its traffic untouched. ``rst_n`` clears the descriptors and restores
the switch table, and software must program the tensors again before the tensor core uses them. The first access after
either reset may come in the first cycle in which the ready is high.

The port budgets count from the mean clock arrival at the block's registers, so the chip must balance ``clk`` between
the block's registers and the tensor core's. The block's clock insertion delay at each corner is in the Liberty models
and in the table under Views.

Scan
~~~~

In scan shift ``scan_mode`` and ``scan_en`` are 1 and ``clk`` runs at 10 ns. The ring domain is then clocked from
``clk``, so ``ring_clk`` need not run. There are sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain 15 holds
the ring domain's flops and the other fifteen the core's. The lengths come from the layout and stand in the chain file
above. Every stage inverts the data, because each flop's QN output feeds the next scan input. Every port has 3.0 ns
outside the block in shift.

Register ring
-------------

Chain the instances in one loop. The ring master drives ``ring_in_valid`` and ``ring_in_data`` of the first instance,
each instance's ``ring_out_valid`` and ``ring_out_data`` drive the next one's inputs, and the master receives the last
instance's outputs. All of them run on ``ring_clk``. The first instance after the master is addressed with hop count
0, the next with 1, and so on to 31. Every instance forwards what is not addressed to it one ``ring_clk`` cycle later.

The ring master must keep at most one request outstanding on the whole ring and wait for its response before it sends
the next. A node answers within 16 ``ring_clk`` cycles of the request's last byte while its ``clk`` runs, and the request
and the response each take one cycle for every node that they pass. Keep ``clk`` running on every instance while the
ring is used, because a node whose core clock is stopped does not answer, and a further request to it is dropped. A
request that a ring reset cuts gets no response.

The ring ports have 2.0 ns outside the block in each direction, with a minimum of 0. The wire from one instance's
``ring_out`` to the next one's ``ring_in``, together with the ``ring_clk`` skew between the two, must fit in that budget.
For hold, the delay of that wire must exceed the time by which ``ring_clk`` reaches the receiving instance later than the
sending one.

Spare cells
-----------

From release 1.3 on, the block carries 67 islands of spare cells for fixes in metal alone. Each island holds three
``INVx1``, four ``NAND2x1``, three ``NOR2x1``, two ``AOI21x1``, two ``OAI21x1`` and one ``SDFHx1`` scan flop, all RVT,
and one ``TIELOx1`` that ties every spare input of the island low. The Brunig-LCM specification, section Floorplan,
derives the mix and gives where the islands stand and how far any point is from a spare of each type.

The spares are in the routed netlists (``build/flow/11_final.v``, ``build/views/brunig_lcm.v`` and
``brunig_lcm.physical.v``), the routed DEF and the GDS, with their outputs unconnected. They add no port and no pin,
so the abstract, the pin order and the port timing of the Liberty models are those of a block without them. The spare
flops are sinks of the block's clock tree and count in its insertion delay.

================  ===============================  ================================================
object            name                             state
================  ===============================  ================================================
spare gate        ``spare_<island>_<type>_<n>``    inputs on the tie net, output open, dont_touch
spare flop        ``spare_<island>_flop_0``        clock on a leaf of the ``clk`` tree, D, SI and SE
                                                   on the tie net, output open
tie cell          ``spare_<island>_tie``           drives the tie net, dont_touch
tie net           ``spare_<island>_low``           dont_touch
================  ===============================  ================================================

The type is ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21`` or ``flop``. Every island cell is placed FIXED.

Release 1.5 is a new layout, and its 67 islands stand where release 1.3's stood, none of them used. ``make
spare-reach`` on it reads a reach of 28.5 um for the worst type (INVx1), eight islands within 94.0 um of every open point in the open area (limit 30 um). The rest of this section describes
release 1.4, which used spares of release 1.3's layout.

Release 1.4 uses 58 of the 1,005 spare gates and flops, in ten islands, for ERROR_MASK. ``make spare-reach`` on its
layout lists them. The free set is 179 ``INVx1``, 249 ``NAND2x1``, 198 ``NOR2x1``, 132 ``AOI21x1``, 126 ``OAI21x1``
and 63 ``SDFHx1``, and every point of the open area still has a free spare of each type within 28.7 um (limit 30) and
eight islands with no spare used within 94.3 um (limit 100). The used spares keep their names. ERROR_MASK bits 0 to 3
are held by ``spare_33_flop_0``, ``spare_35_flop_0``, ``spare_34_flop_0`` and ``spare_23_flop_0``.

.. image:: images/brunig_lcm_eco_spares.png
   :width: 360

The picture, drawn by ``make eco-picture-spares``, frames in green the islands that release 1.4 uses.

A fix of the block that keeps its base layers may use the spare gates for new logic, by moving their inputs off the
tie net and wiring their outputs, and the spare flops as new registers on ``clk``, which already reach them through
the tree. A spare flop that becomes a register is stitched into a scan chain by its SI and SE, and the chain file
changes with it. Keep every spare cell, tie cell and tie net through any optimization at the chip level. Do not remove,
resize, re-tie or buffer them, and do not remove the spare flops as unloaded registers, because a later fix in metal
needs them where they stand.

Power
-----

The supply enters from flip-chip bumps on a 50 um checkerboard at (25 + 50i, 25 + 50j) um from the block's southwest
corner, VDD where i + j is even, with 16 um square pads over the L only. The block takes twelve bumps:

====  ==============================================================
rail  bump centres (um)
====  ==============================================================
VDD   (25, 25), (25, 125), (75, 75), (75, 175), (125, 25), (175, 75)
VSS   (25, 75), (25, 175), (75, 25), (75, 125), (125, 75), (175, 25)
====  ==============================================================

Under each pad lie 15 M9 straps of VDD or 16 of VSS, and the block's drop analysis feeds the bump as four points on
each of them. The abstract gives the M8 and M9 mesh as the supply pins.

The specification counts each SRAM at 3 mW when accessed every cycle. The sign-off's power and drop analysis counts
more: each bank's own power from its Liberty view at the virus's activity, plus the 3 mW that the sign-off limits add
to every bank. The eight banks drew about 48 mW in the sign-off run against the 24 mW that 3 mW a bank gives, so the
drop figures below are conservative by that difference. The scaled-drop script (``make ir-scaled``) counts the banks
the same way and scales only the standard cells' dynamic power by 1.25.

In the sign-off run of the closure run (run 8 of the layout runs) the power virus gave a worst static drop of 11.08 mV
(1.58% of 0.7 V) on VDD and 7.25 mV (1.04%) on VSS, against 16.8 mV (2.4%) allowed at unscaled activity. The mean over
all cells is 2.1 mV on VDD and 1.8 mV on VSS. Both worst points lie in the bank row, at a bank's own supply node. On
VDD it is bank 7 at (202.9, 23.3) um, at the east end of the row, 59 um from the nearest VDD bump at (175, 75). On VSS
it is bank 4 at (132.8, 22.9) um, under the VDD bump at (125, 25) and 42 um from the VSS bump at (175, 25). The worst
standard cells are in the bank row as well, 9.7 mV on VDD at (192.1, 2.4) um and 6.0 mV on VSS at (144.3, 5.9) um.
With only the standard cells' dynamic power scaled by 1.25, the scaled-drop script read 1.60% on VDD and 1.06% on VSS
on the same database, against 3%. Release 1.2's sign-off run read 11.1 mV (1.58%) on VDD and 7.24 mV (1.03%) on VSS
at the same two banks, and release 1.3's 11.1 mV (1.58%) and 7.23 mV (1.03%), with the scaled-drop script at 1.60%
and 1.06% on both. If the chip gives the block a smaller share of the
drop, the east end of the bank row is where it runs out first.

``make ir-maps`` draws both rails from that run on one colour scale, with the bumps and banks marked. Each bank is
drawn in the colour of its single supply node.

.. image:: images/ir_vdd.png
   :width: 330

.. image:: images/ir_vss.png
   :width: 330

IR drop share
~~~~~~~~~~~~~

The block's own budget is the full limit, 3% of 0.7 V on each rail at 1.25 times the power virus's activity, measured
from its bumps. In a hierarchy the limit is divided between the levels, since their drops add. The chip must therefore
budget its own drop, from the package and bumps to the block's pads, on top of the block's 3%, or give the block a
smaller share and have it signed off again against that share.

8 KB derivative
---------------

``brunig_lcm_8k`` (release 1.6) takes the 16 KB block's place beside the same tensor core and operand staging block on
a smaller accelerator die. Its top holds ``brunig_lcm`` as ``u_lcm`` with eight ``fakeram7_128x64`` banks of 128 words
(16.72 by 21.6 um), so its memory holds 1024 quads. The ports and their widths, the pin order and layers, the clocks,
resets and modes, the register ring, the scan ports, and the port budgets, uncertainties and derates are those of
release 1.5 at 1.2 GHz. A read without contention offers its data in cycle 10, and the block moves one vector a cycle.
The derivative has one grade, ``clk`` at 833 ps.

.. image:: images/brunig_lcm_8k_routed.png
   :width: 360

The picture is the derivative's routed release layout, drawn by ``make DESIGN=brunig_lcm_8k picture-routed``.

Outline and pins
~~~~~~~~~~~~~~~~

The notch keeps the 16 KB block's 106.75 um, because the staging block in it is unchanged, and only the arms are
narrower:

================================  ======================  ======================
quantity                          16 KB block             8 KB derivative
================================  ======================  ======================
bounding box                      213.5 x 213.5 um        198.38 x 198.38 um
northeast notch                   106.75 x 106.75 um      106.75 x 106.75 um
arms                              106.75 um               91.63 um
notch's inner corner              (106.75, 106.75) um     (91.63, 91.63) um
L area                            34,186.7 um2            27,959.1 um2
box area, the sign-off's die      45,582.25 um2           39,354.6 um2
banks                             8 of 16.72 x 42.0 um    8 of 16.72 x 21.6 um
spare islands                     67                      58
================================  ======================  ======================

Every pin stands on the same edge, on the same layer and in the same order as on release 1.5. The 515 notch pins
(``rd_valid``, ``rd_ready``, ``rd_error`` and ``rd_data``) keep release 1.5's offsets from the notch's inner corner,
so the staging block abuts them unchanged. The corner moves by 15.12 um, 315 tracks of 0.048 um, in both directions,
and the notch pins move with it. ``make DESIGN=brunig_lcm_8k pin-compare`` checks the order on every edge and the
notch offsets to 0.0005 um against release 1.5's committed pin order, and it passes on the release layout. The
west edge pins are spread over the shorter edge in the same order. The bank row starts at x = 22.42 um, and the ring
pins stay west of bank 0 at the west end of the south edge, from x = 3.0 to 19.5 um. The Brunig-LCM specification,
section 8 KB derivative, lists the spans.

Place the derivative as the 16 KB block, in R0 with its southwest corner 25 um west and south of a VDD bump of the
chip. It takes the same twelve bump sites, six a rail, on the same 50 um checkerboard (see Power), and every pad lies
over the L. The pads of the south row straddle the bank tops at y = 23.76 um.

The derivative carries 58 islands of spare cells, with the mix, names and states of section Spare cells, none of them
used. ``make DESIGN=brunig_lcm_8k spare-reach`` on the release layout reads a reach of 28.2 um for the worst type
(limit 30 um) and eight islands within 99.1 um of every point of the open area (limit 100 um).

Views and constraints
~~~~~~~~~~~~~~~~~~~~~

The derivative is built into ``build/flow_8k`` and its views into ``build/views_8k``, with the targets of section
Views and ``DESIGN=brunig_lcm_8k``:

=============================  ========================================================  ==========================
view                           file                                                      state
=============================  ========================================================  ==========================
routed layout, GDS, netlist    ``build/flow_8k/11_final.def``, ``.odb``, ``.gds``,       built by ``make final``
                               ``.v``
scan chain order               ``build/flow_8k/7_cts.chains``                            built by ``make cts``
LEF abstract                   ``views/brunig_lcm_8k.lef``                               in the repository,
                                                                                         ``make views``
pin order                      ``views/brunig_lcm_8k.pins.csv``                          in the repository,
                                                                                         ``make views``
routed netlist, all cells      ``build/views_8k/brunig_lcm_8k.physical.v``               built by ``make views``
routed netlist, no fill, taps  ``build/views_8k/brunig_lcm_8k.v``                        built by ``make views``
Liberty, SS, FF and TT         ``build/views_8k/brunig_lcm_8k_ss.lib`` (``_ff``,         built by ``make views``
                               ``_tt``)
SPEF, SS, FF and TT            ``build/views_8k/brunig_lcm_8k_ss.spef`` (``_ff``,        built by ``make views``
                               ``_tt``)
hand-off constraints, both     ``build/views_8k/1200mhz/func.sdc``, ``shift.sdc``        built by ``make views``
modes, 1.2 GHz
constraints of the models      ``build/views_8k/func_model.sdc``                         built by ``make views``
=============================  ========================================================  ==========================

There are no 1.0 GHz constraints for the derivative. The views are made as section Views describes, and ``make
DESIGN=brunig_lcm_8k check-views`` passes on them. The hand-off constraints count the port budgets from registers of
the derivative's own layout, which they name, and its clock insertion delay is in its own Liberty models, not in the
table under Views. When you simulate its netlist, use the bank model ``sim/fakeram7_128x64.v``, because the kit ships
none for the 128-word bank.

Power
~~~~~

The sign-off counts each of the derivative's banks as it counts a bank of release 1.5 at 1.2 GHz: its Liberty power
plus the limits' 3.6 mW. The 128-word macro's Liberty view carries the 256-word view's energy tables, so each bank
counts about 7.1 mW, as a 16 KB bank does, in half the area. The figures come from the sign-off run on the release
layout (run 50 of the layout runs), at 1.2 GHz:

=========================================  ==========================  ==========================
figure                                     8 KB derivative             release 1.5, 16 KB
=========================================  ==========================  ==========================
standard-cell power, sustained workload    25.53 mW                    26.27 mW
standard-cell power, power virus           28.75 mW                    29.49 mW
banks with the virus, as the sign-off      56.87 mW                    56.9 mW
counts them
static IR drop, virus, VDD                 2.29%, 16.0 mV at bank 7    1.89%
static IR drop, virus, VSS                 1.84%                       1.24%
static IR drop, cells' power x 1.25        2.31% VDD, 1.88% VSS        1.92% VDD, 1.27% VSS
=========================================  ==========================  ==========================

With the virus the derivative draws 85.63 mW in all. Its worst drop leaves 0.8 mV of the 16.8 mV allowed at
unscaled activity, at bank 7 at the east end of the bank row, so a smaller share of the drop (section IR drop share)
runs out on the derivative first, and there.

Software
~~~~~~~~

The register map keeps its addresses and byte layout, and the ring keeps its timing. Software sees these differences:

=====================================  ===================================================================
item                                   8 KB derivative
=====================================  ===================================================================
descriptor ``base_row`` bit 7          reads 0, and writes to it are ignored (byte 0, bit 7)
stride bit 10                          reads 0, and writes to it are ignored (bytes 3, 5, 7 and 9, bit 2)
mask bit 7                             reads 0, and writes to it are ignored (bytes 10, 11 and 12, bit 7)
quad addresses                         wrap at 1024: every product, the sum and each slot's quad keep ten
                                       bits
bit 10 of ``n`` and ``h``              no effect, nor bit 10 of the coordinate that is not the quad
                                       dimension
memory BIST                            2,560 ``clk`` cycles (20 x ``BANK_ROWS``), ending within 3,440
=====================================  ===================================================================

No address depends on the dropped descriptor bits, so a tensor that fits in 1024 quads is programmed as on the 16 KB
block. The Brunig-LCM interface, section 8 KB derivative, works through each case.

Sign-off status
---------------

Release 1.6 adds the derivative as a block of its own, and release 1.5 stays as released. For the chip every mask,
the abstract, the pin positions, the netlists, the SPEF and the Liberty models of the derivative are its own. From a
clean checkout at commit ``24111a6``, ``make signoff`` gave SIGNOFF PASS for the derivative's configuration
(``signoff/brunig_lcm_8k.toml``) and SIGNOFF PASS for release 1.5 at 1.2 GHz and at 1.0 GHz, with the project's own
checks passing for all three, and the release run of the sign-off on the derivative's configuration gave SIGNOFF
PASS (30 passed). The figures below are those of that run on the derivative's release layout, run 50
(``runs/22_derivative_8k.rst``):

=========================================  ==========================
figure                                     8 KB derivative, 1.2 GHz
=========================================  ==========================
setup at SS, worst of both modes           +17.8 ps
hold at FF, worst of both modes            +16.3 ps
standard cells                             57,713
=========================================  ==========================

Release 1.5 is the 1.2 GHz speed grade of release 1.4 and a drop-in for it: the outline, the pins, the pin order, the
abstract, the bump sites and the function at the ports are release 1.4's, the read latency stays 10 cycles, and the
block moves one vector a cycle at either grade. Inside the outline it is a new layout from synthesis, so every mask of
the block changes, base layers included, and so do the netlists, the SPEF and the Liberty models. Release 1.4's
ERROR_MASK is part of the RTL. Software sees one change: a ring register write takes effect a few core cycles later
than at release 1.4, within the window that the Brunig-LCM interface gives in section Errors.

``make signoff`` from a clean checkout at commit ``e7c88a0`` signed off the layout at 1.2 GHz
(``signoff/brunig_lcm_1200mhz.toml``) and at 1.0 GHz (``signoff/brunig_lcm.toml``), SIGNOFF PASS for both with the
project's own checks at each grade, and the release run passed on the 1.2 GHz configuration
(``runs/19_release_1_5.rst``). Its figures:

=========================================  ==========================  ==========================
figure                                     1.2 GHz                     1.0 GHz
=========================================  ==========================  ==========================
setup at SS, worst of both modes           +20.1 ps                    +187.1 ps
hold at FF, functional and shift           +16.5 and +15.8 ps          +16.5 and +15.8 ps
standard-cell power, sustained workload    26.27 mW                    21.95 mW
standard-cell power, power virus           29.49 mW                    24.62 mW
static IR drop, virus, worst rail          1.89% (VDD)                 1.58% (VDD)
=========================================  ==========================  ==========================

Use the hand-off constraints of your grade (``build/views/1200mhz`` or ``build/views/1000mhz``). The Liberty models,
SPEF, abstract and netlists serve both. Each SRAM counts 3.6 mW at one access a cycle at 1.2 GHz (3 pJ an access) in the
1.2 GHz sign-off's drop analysis, and 3 mW at 1.0 GHz.

Release 1.4 is release 1.3's routed database with ERROR_MASK added in metal (``build/eco/4_eco_final``, ``make
eco-final``). For software, 0x0006 is now mapped: ERROR_MASK keeps chosen error kinds out of ERROR_KIND, ERROR_TENSOR,
ERROR_COUNT and STATUS bit 4, and is cleared by ``rst_n`` alone (the Brunig-LCM interface, section Registers). No other
address changes, and 0x0007 is still refused.

For the chip, every base layer, cell, place, pin and the power grid are release 1.3's. These masks change and must be
made again:

=================  ==========================================================================================
masks              change
=================  ==========================================================================================
V1 to V4, M2 to    wires and vias of the 99 nets whose pins the ECO changed
M5
V5 and M6          one net, ``_003517_``, whose branch to two loads that the patch takes ran on M6
=================  ==========================================================================================

M1, M7, V6, V7, M8, V8, M9 and V9 and every base layer are unchanged. The GDS, the routed DEF, both netlists, the SPEF
and the Liberty models change, and are built by ``make eco-views`` into ``build/eco/views`` from the ECO layout. The LEF
abstract and the pin order do not change: the sign-off's ``rebuilt`` check holds the ones rebuilt from the ECO layout
equal to the committed ones. The scan chain file changes (``build/eco/patch/chains``): chain 8 takes the four mask
flops and grows from 1,121 to 1,125 flops.

``make signoff`` from a clean checkout at commit ``a1367f4`` signed off release 1.3 and the ECO (SIGNOFF PASS for both,
with the project's own checks on both layouts), and the release run of the sign-off passed on the ECO configuration
(``runs/15_release_1_4.rst``). On the ECO layout setup is met by 37.4 ps at SS and hold by 13.0 ps at FF in both modes,
the standard cells draw 18.26 mW on the sustained workload and 20.86 mW on the power virus, and the worst static drop
is 1.58% on VDD, as at release 1.3.

Release 1.3 is the routed layout ``build/flow/11_final`` with the views above. It carries release 1.2's function
unchanged (its synthesized netlist is proved equal to the RTL of ``d583861``), within the same outline, pins, pin
order and abstract, and adds the spare cells above. ``make signoff`` from a clean checkout at commit ``f069b52``
rebuilt it and passed the whole sign-off (SIGNOFF PASS) with the project's own checks on the same database, and the
release run of the sign-off (``signoff run --release``) passed on it at commit ``3b10486``
(``runs/14_release_1_3.rst``). Its standard cells draw 18.26 mW on the sustained workload and 20.86 mW on the power
virus, against 18.53 and 21.34 mW at release 1.2.

Besides the spare cells, release 1.3 differs from release 1.2 inside the block only:

* Hold repair uses the kit's RVT delay cells ``HB1xp67_ASAP7_75t_R`` to ``HB4xp67_ASAP7_75t_R``, so the netlists hold
  about 1,300 of them and almost no hold buffer of the ``BUFx`` kind. Your netlist and LVS flows must accept these kit
  cells, which the platform's dont-use list otherwise bars.
* Two clock buffers, ``slot_clock_buffer_0`` and ``_1``, feed the clock gates of the write port's skid slots, and the
  block's clock tree has 807 buffers in up to 8 levels. The insertion delay and skew at the ports are in the Liberty
  models and stay within the limits that the ports' budgets assume.

Release 1.2 was signed off from commit ``d583861``, with its release run at ``6db9267`` (``runs/12_release_1_2.rst``).
Release 1.0 was signed off from commit ``c562f76`` (``runs/08_release.rst``) and release 1.1, an ECO on release 1.0's
database, from commit ``cd4f067`` (``runs/10_release_1_1.rst``). Rebuild an earlier release's views from its own
commit, as the README says. The SRAM's timing rests on its typical view derated by 10%, and its power on the assumed
figures above, so figures that involve the banks are estimates. Antenna rules are not checked, because the kit's
technology LEF has none, and the sign-off marks that check as not applicable.

At FF the block's own hold slack at sign-off is +13.0 ps in both modes at release 1.3, so that its registers keep
some margin when the chip times the block flat. A block's hold reads a few ps worse there than alone.
