Brunig-LCM integration notes
============================

``brunig_lcm`` is a flat hardened block in ASAP7 at 1.0 GHz with an L-shaped outline, a 213.5 by 213.5 um square less
a 106.75 by 106.75 um northeast notch. The die carries 32 instances, one beside each tensor core. Each instance takes
vector writes from the DMA fabric on its west edge, serves its tensor core through the notch and is programmed over a
byte-wide register ring that runs through all 32. The function at the ports is described in the Brunig-LCM interface,
and the outline, power grid and budgets are derived in the Brunig-LCM specification.

Views
-----

Each hand-off view is listed with the Makefile target that builds it. Views that are not built yet are marked so.

=============================  ================================================  ==================================
view                           file                                              state
=============================  ================================================  ==================================
netlist after synthesis        ``build/flow/synth/brunig_lcm.v``                 built by ``make synth``
placed layout and netlist      ``build/flow/6_detail_place.def`` and ``.v``      built by ``make place``
scan chain order               ``build/flow/5_scan_stitch.chains``               built by ``make gpl``
constraints, functional        ``constraints/func.sdc``                          in the repository
constraints, scan shift        ``constraints/shift.sdc``                         in the repository
routed layout                  ``build/flow/11_final.def`` and ``.odb``          built by ``make final``
GDS                            ``build/flow/11_final.gds``                       built by ``make final``
routed netlist                 ``build/flow/11_final.v``                         built by ``make final``
LEF abstract                                                                     not built yet
Liberty, SS, FF and TT                                                           not built yet
SPEF, SS, FF and TT            ``build/signoff/brunig_lcm/parasitics/``          extracted by ``make signoff``
=============================  ================================================  ==================================

The routed layout and GDS paths are the ones that the sign-off configuration reads. Both constraint files source the
sign-off installation's SDC procedures (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets each port budget
against the register clock pin nearest the mean clock arrival. A chip-level timer that reads the block's SDC needs the
same file. When you simulate a netlist, use the SRAM model ``sim/fakeram_256x64.v``. The platform's model ORs new data
into the word, so a write that clears bits is lost and memory BIST fails.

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
the block's registers and the tensor core's. The block's clock insertion delay will come with the Liberty views, which
are not built yet.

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

Under each pad lie three M9 straps of its rail, and the block's drop analysis feeds the bump on them. Each SRAM is
counted at 3 mW when accessed every cycle.

IR drop share
~~~~~~~~~~~~~

The block's own budget is the full limit, 3% of 0.7 V on each rail at 1.25 times the power virus's activity, measured
from its bumps. In a hierarchy the limit is divided between the levels, since their drops add. The chip must therefore
budget its own drop, from the package and bumps to the block's pads, on top of the block's 3%, or give the block a
smaller share and have it signed off again against that share.

Sign-off status
---------------

The routed layout ``build/flow/10_final`` passed the whole sign-off (SIGNOFF PASS, ``runs/05_signoff_pass.rst``) and the
project's own checks. The SRAM's timing rests on its typical view derated by 10%, and its power on 3 mW a bank, so
figures that involve the banks are estimates. The LEF abstract and the Liberty views of the block are not built yet,
so a chip top cannot yet be timed against this block's own views.
