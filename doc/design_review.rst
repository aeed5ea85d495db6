Brunig-LCM design review
========================

The plan of Brunig-LCM was reviewed before design work by reviewers who had no part in it and got only the requirements
and the plan. They tried to break it by working concrete cases through it step by step, for ordinary operation, for
limits, errors and mode changes, and for the budgets, and reported only faults that they could show with a failing case.
The plan was then fixed, and the revised plan was reviewed again in the same way. Rows 1.1 to 1.9 come from the first
review and rows 2.1 to 2.5 from the second. Rows 3.1 to 3.8 come from the review of ERROR_MASK, added in release 1.4,
whose reviewer got only the specification's register and error sections. Rows 4.1 to 4.3 come from the review of the 1.2
GHz speed grade's budgets before design work, rows 4.4 to 4.9 from a review of the grade's budgets and pipeline changes,
whose reviewer got the specification, the 833 ps trial's record and the changes to the RTL and the flow. Row 4.10 comes
from the trial itself. The fixes stand in the Brunig-LCM specification and the interface notes, and the last column
names the testbench run (``+test=NAME``) or the flow run that covers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1.1
     - Writes W0 to W3 are accepted in cycles 0 to 3, reads R0 and R1 in cycles 0 and 1, and read R4 in cycle 4 to the
       quad of W3. The give-way rule of the plan stalls the write pipeline twice, R4 then gives way once and issues in
       cycle 9, one cycle before the older W3, and returns stale data.
     - serious
     - Every request carries its acceptance order across both ports. A read never goes before an older write, whether
       that write waits, is held or is still in its pipeline. A write may pass only older reads that it does not overlap,
       and a read gives way at most once in a row.
     - ``+test=ordering`` (this sequence, hazards, give-way), ``make model`` (``model/lcm_pipeline.m``)
   * - 1.2
     - An NHWC tensor with 16 channels in view B has slot 1 differing from slot 0 only in ``q[2]``, and for any matrix it
       lands in bank ``b0 ^ 4`` rather than ``b0 ^ 1``. The eight banks are distinct, yet a check against ``b0 ^ k``
       rejects the request. Tensors with 8 and 64 channels fail the same way.
     - serious
     - The bank of slot k is ``b0 ^ (A * k)``, with ``A`` fixed by the strides, the matrix and the view. Each descriptor
       names a switch-table entry per view, which holds the switch settings and the expected bank of each slot at
       ``b0 = 0``, and the check compares against that pattern. The table has sixteen entries.
     - ``+test=views`` (NHWC with 8, 16 and 64 channels in view B, 7x7 maps in view C on the blocked layout, NCHW in
       view B)
   * - 1.3
     - A W vector of an NHWC tensor needs one element from each of 32 quads, which eight single-port banks cannot deliver
       in one cycle, although the plan promised every order from every layout.
     - moderate
     - The claim is narrowed to each layout's own order and the blocked order B. C on NCHW and W on NHWC or blocked are
       undefined pairs.
     - ``+test=errors`` (the illegal pairs)
   * - 1.4
     - Tensor 0 at base quad 996 with a zero matrix and tensor 1 at base quad 1004 with a non-zero mask both map a quad to
       bank 0, row 125, so a write to one tensor corrupts the other.
     - moderate
     - Bases are given as rows, and a row belongs to one tensor.
     - ``+test=aliasing`` (adjacent rows of two tensors with different matrices)
   * - 1.5
     - The platform's model of ``fakeram_256x64`` ORs the written data into the old word. A quad rewritten from ones to
       zeros still reads ones, March C- fails at its first read of zeros, and the power virus saturates the array.
     - serious
     - RTL and netlist simulation use a model of the project's own with ordinary writes, named as the macro's model in
       the sign-off configuration.
     - ``+test=aliasing`` (a rewrite that clears bits), ``+test=mbist`` on the final netlist
   * - 1.6
     - ``rst_n`` falls 20 ps before a ``clk`` edge. A ready cleared asynchronously is still high at that edge, and one
       cleared 300 ps before the edge changes inside the 550 ps input budget. The logic enters reset two or three edges
       later.
     - moderate
     - The readies are cleared from the reset synchronizer one stage ahead of the logic's reset, so they fall one edge
       before it, rise one edge after it ends and change only at a clock edge. The minimum reset length covers the
       synchronizer and the pipeline.
     - ``+test=resets``
   * - 1.7
     - An RVT scan flop at SS has 97 to 118 ps clock to Q and 36 to 39 ps setup. With 30 ps uncertainty, clock OCV and
       the 5% derate a cycle leaves about 773 ps of logic, not the 850 ps of the plan.
     - moderate
     - The stage budget is 770 ps. The deepest stages (the third address stage, and the hazard compare with the bank
       arbiter) are split against it and get SLVT first.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty (``runs/``)
   * - 1.8
     - The registers named outside the read entries already come to about 7,200 flops against about 6,000 allowed,
       before the address units, ring and BIST are counted.
     - minor
     - Recounted to about 19,000 flops and 48,000 cells at 16 entries, with a first outline of 205 by 205 um. Flops are
       over a third of the cells, so they stay RVT or LVT.
     - cell count of the first synthesis, which sets ``READ_ENTRIES`` (``runs/``)
   * - 1.9
     - The locked limit of 2.4% at unscaled activity is tighter than 3% at 1.25 times the activity when the SRAMs' 3 mW
       does not scale. At 40 mW of standard-cell power the equivalent limit is 2.59%.
     - minor
     - No change, because the lock must not be looser than the requirement. A project script reports the drop with only
       the standard cells' dynamic power scaled, beside the figure of the sign-off check.
     - sign-off ir check on the power virus, ``scripts/ir_scaled.py``
   * - 2.1
     - Tensor 0 uses entry 5 for view B. A read waits behind an older held write, and its 144 switch settings do not fit
       in the entry, so they come from the live table when its data reaches the gather network. The ring rewrites entry
       5 meanwhile, and the read returns the right quads in the wrong element order with ``rd_error`` low. Rewriting an
       entry takes more than twenty ring writes, and requests accepted during the update would use half-old settings, and
       software cannot see when the block is idle.
     - serious
     - Configuration state: ``configure`` lowers both readies, accepted requests complete and STATUS reports ``idle``.
       Descriptor and table writes are accepted only while ``idle`` is 1 and refused otherwise (the Brunig-LCM
       specification, section Configuration state).
     - ``+test=config``, ``make model`` (``model/lcm_messages.m``)
   * - 2.2
     - The ring starts BIST while a write is in the address pipeline and three reads wait in the scoreboard. The banks go
       to BIST, the write never reaches the SRAM, and the reads return March data with ``rd_error`` low. This goes on for
       about 5,120 cycles, while BIST on an idle block passes.
     - serious
     - BIST starts only in the configuration state with ``idle`` set, and a start at any other time is refused. Both
       readies stay low while BIST runs.
     - ``+test=mbist``
   * - 2.3
     - The ring has only valid and data, and a node can neither stall nor refuse a byte. With ``rst_n`` held low, a
       second register write arrives while the first waits for the core and is lost or overwrites held data.
       Back-to-back writes collide without any reset, because a four-byte packet is shorter than the bridge handshake of
       about six ring cycles. A packet cut by a ring reset is decoded from its middle.
     - serious
     - One request is outstanding on the ring, and each gets a done or refused response. A request is refused while the
       core is in reset. Packets are separated by valid low, and after a ring reset bytes are ignored until valid has
       been low. After its own reset the core side waits to see the request low once.
     - ``+test=ring``, ``+test=resets``, ``make model`` (``model/lcm_messages.m``)
   * - 2.4
     - An NHWC tensor with 32 channels, base 0, a w stride of 8 quads and a zero matrix puts all eight quads of a view B
       vector in bank 0. Software fills the entry's pattern with the expected banks, eight zeros, and each slot then
       matches ``b0 ^ pattern[k]``. The write sends eight quads to one single-port bank and at least seven are lost
       without a status bit.
     - serious
     - A pattern that repeats a bank is a bank conflict.
     - ``+test=errors`` (a pattern that repeats a bank)
   * - 2.5
     - In scan capture (``scan_mode`` 1, ``scan_en`` 0) both domains run on ``clk``, so bridge flops of the ring and core
       domains launch and capture on one edge. In ``func`` these paths are asynchronous with only a maximum delay, and in
       ``shift`` their functional inputs are disabled, which leaves hold unchecked in both modes. A ring branch 200 ps
       late lets a short core to ring path capture the new value, and good dies fail scan test.
     - moderate
     - Fixed in the constraints. ``constraints/shift.sdc`` leaves ``scan_en`` free, so the capture paths between the
       domains get setup and hold checks.
     - sign-off timing in mode ``shift``, not yet run on the routed design
   * - 3.1
     - The ring master writes ERROR_MASK while a misaligned read is in flight. The rule that an error is judged by the
       mask of the core cycle that performs the write names a cycle that no port shows, so neither a port-level test
       nor software can tell which mask applies.
     - moderate
     - The specification keeps the cycle rule and adds a bound at the ports: errors taken before the core side sees the
       request are judged by the old mask, requests accepted after the response by the new one, either in between.
       To change the mask with nothing in flight, software enters the configuration state and waits for ``idle``.
     - ``+test=errors,error_count,error_mask`` (same-cycle sweep, exact at each offset against the reference model)
   * - 3.2
     - With ``rst_n`` low the ring master writes ERROR_MASK. The interface notes answered every ERROR_MASK write as
       done "in every state", against the rule that every access is refused while the core is in reset.
     - moderate
     - The write is accepted in the configuration state, during BIST and with traffic running, and refused in reset
       like any access. Software writes the mask again after every core reset.
     - ``+test=resets`` (refusal of every access in reset), ``+test=errors,error_count,error_mask`` (reset clears the
       mask)
   * - 3.3
     - The interface notes marked ERROR_KIND and ERROR_TENSOR ``rc`` (read and cleared), while the specification says
       that reading does not clear them, and only a write to ERROR_KIND was said to clear, without ERROR_COUNT.
     - moderate
     - Both are ``rw``. A write to either clears ERROR_KIND, ERROR_TENSOR and ERROR_COUNT and leaves ERROR_MASK.
     - ``+test=errors,error_count,error_mask`` (clears by both addresses, mask kept)
   * - 3.4
     - A masked read error and an unmasked write error are taken in one cycle. The older rows for two errors in one
       cycle give both kinds and a count of two, the new row gives one of each.
     - minor
     - An error is taken, and recorded only when not masked. Every older rule counts recorded errors.
     - ``+test=errors,error_count,error_mask`` (one port masked in a same-cycle pair)
   * - 3.5
     - The mask holds 0x05 and software writes 0x01. "It sets bits 3:0" reads like write one to set.
     - minor
     - A write loads bits 3:0.
     - ``+test=errors,error_count,error_mask`` (read-back after each write)
   * - 3.6
     - ``ring_rst_n`` pulses alone while the mask holds 0x01. The specification did not say which domain holds it.
     - minor
     - ERROR_MASK is core state and keeps its value through ``ring_rst_n``. A write cut by a ring reset may have been
       performed, so software reads the mask back.
     - ``+test=mask_resets`` (mask kept through a ring reset alone, and a mask write cut by a ring reset at 40
       offsets: every answered write performed, an unanswered one leaving the old or the new mask)
   * - 3.7
     - Kind 3 is masked for an expected conflict on tensor 2, and a badly programmed write to tensor 5 is then dropped
       with no trace.
     - minor
     - No change of function. The specification states that the mask covers both ports and every tensor, and that a
       masked read error shows only as ``rd_error``.
     - ``+test=errors,error_count,error_mask`` (masked writes dropped)
   * - 3.8
     - STATUS bit 4 was defined as "the error register is not clear", which leaves open whether a nonzero ERROR_MASK
       sets it.
     - minor
     - Bit 4 is set while ERROR_KIND is not zero, whatever ERROR_MASK holds.
     - ``+test=errors,error_count,error_mask`` (STATUS after masked and unmasked errors)
   * - 4.1
     - ``rd_ready`` (400 ps in) reaches the enables of the twelve entry slot gates and the output register's gate
       through ``can_load`` and the bypass. At a slot gate's clock pin, which sits ahead of its flops in the tree, about
       190 ps remain against the port buffer, five gate levels and 200 um of spread. In the 833 ps trial
       ``rd_ready`` -> ``u_scoreboard.g_entry[7].u_slot_gate`` missed by 12.1 ps with the gate 241 ps ahead.
     - serious
     - ``rd_ready`` reaches no gate enable. The output register's gate opens on the word on offer and ``rd_ready``
       chooses at its D pins between the new word and the held one. A slot gate opens on the returning read unless the
       output register is empty and the data goes straight out (``bypass_sure``), and ``slot_valid`` follows the exact
       fill. Budgets to a gate's enable are counted at the gate's clock pin.
     - ``make timing-paths`` on the tree stage (no ``rd_`` path ends at a gate), the sign-off's setup at SS,
       ``+test=random +seed=3`` and ``+test=latency``
   * - 4.2
     - The hazard compare and the bank arbiter's write issue set the write pipeline's loads, which were the enables of
       the scatter network's three gates (1,536 flops). About 375 ps remain at such an enable. The trial kept 12.7 ps at
       the third stage's gate after repair and missed by 86 ps before it, and the later review found the same path with
       those figures.
     - serious
     - Each scatter gate opens when the stage before holds a write, and each register keeps its word at its D pins when
       the stage does not advance, as the write address stages already did without a gate.
     - ``make timing-paths`` on the tree stage, the sign-off's setup at SS, ``+test=ordering`` (held writes)
   * - 4.3
     - ``wr_data[100]`` in release 1.3 takes 87.5 ps at FF through its port buffer and two hold cells, about 170 ps at SS.
       At 833 ps the ``wr_`` inputs keep about 220 ps, so the chains pass at the slot flops' release arrival and fail if
       those flops are clocked 35 ps early.
     - moderate
     - The write slot flops are clocked near the mean arrival (aimed 15 ps before it at FF and SS together), the
       clock tree is built of SLVT buffers, each ``wr_`` input's port buffer is an SLVT ``BUFx2`` kept out of repair,
       and hold repair keeps 6 ps of setup slack (``hold_setup_margin``). The sign-off reads setup +19.5 ps at SS and
       hold +11.7 ps at FF in the shift mode, the worse one, on run 39 of the layout runs.
     - ``make hold-buffers`` (classes and the worst ``wr_`` slacks), the sign-off's port budget at SS and hold at FF
   * - 4.4
     - The port table counted only the uncertainty and a 31 ps derate. A port path shares no clock path with its
       register, so the 5% derates act on the whole tree: launch at the reference's late arrival (377.8 ps on the trial's
       tree), capture at the register's early arrival, about 49 ps in all. The trial's ``wr_data[63]`` path fitted the
       stated 222 ps and still failed by 13.6 ps.
     - serious
     - The specification's port table gives the clock term and what is left behind each port: 354 ps for ``rd_``,
       304 ps for ``rq_`` and 204 ps for ``wr_`` at 1.2 GHz.
     - ``make timing-paths`` on the tree stage (port classes), the sign-off's port budgets at SS
   * - 4.5
     - On the trial's tree both slot gates' flops already sat at the mean on average, yet ``slot1[63]`` was 13 ps early
       under its gate. With the setup margin of 10 ps no delay cell fits some ``wr_`` inputs, so hold there can end
       under the flow's margin, and in the shift mode at SS four inputs into slot 0 missed hold by up to 25 ps on the
       first global route at 833 ps.
     - serious
     - A slot gate stays on its leaf, moves onto the net above it, or takes a buffer there, whichever comes nearest
       the target at FF and SS together. The window was widened as row 4.3 gives. A minimum input delay above 0 on
       ``wr_`` would cut the hold need, but the specification's limits hold it at 0, so it is not used.
     - ``make hold-buffers``, the sign-off's hold at SS and FF in both modes
   * - 4.6
     - Moving ``u_write_port.ready`` later on the tree, as the first handshake change did, takes about 20 ps from the
       path ``ready`` -> ``wr_ready``, which had 10.9 ps in the trial.
     - serious
     - ``ready`` leaves the handshake registers that the tree stage may move. Its ``wr_valid`` path is shortened in the
       RTL instead (the next state is chosen by ``wr_valid`` at the flop).
     - the sign-off's port budget of ``wr_ready`` at SS
   * - 4.7
     - At periods that are not a whole fraction of the 4 ns ring period, a ring write lands one ``clk`` cycle earlier or
       later with the clocks' phase. The testbench's ERROR_MASK sweep tries 20 to 27 cycles after the ring edge, and the
       landing is at 22 at 1.0 ns and at 27 at 0.833 ns, so it passes at both grades but fails at 0.840 ns.
     - moderate
     - No change of function. The interface guide specifies no landing cycle, only the window of its section Errors,
       and says that the count differs between the grades and moves by one with the phase. The testbench takes its
       window from the clk and ring periods that it measures, starts every trial at a ring edge whose phase gives the
       landing of the first, and judges each trial against the landing that it measures.
     - ``+test=errors,error_count,error_mask`` at 0.833 ns and 1.0 ns, ``make bench-period`` (``+test=mask_landing``
       at 0.840 ns)
   * - 4.8
     - In the trial the banks' clock pins spread from 254.9 to 381.1 ps at SS, 126 ps against the 80 ps skew limit.
     - moderate
     - Each bank takes a copy of the nearest register leaf driver among those at the depth that clocks the most
       registers. Before that change, the layout of ``dc858e6`` hung bank 4 on a leaf of the tree's fourth level,
       73 ps before the registers' mean at SS, and ``make clock-skew`` read 88.4 ps. With it, every bank lies within
       11 ps of the mean at SS and the skew is 34.3 ps at SS and 28.6 ps at FF.
     - ``make clock-skew`` on the final layout, the clock tree stage's bank clock lines
   * - 4.9
     - A ring read of ERROR_MASK took the read-back from the core's mask register at the ring side's finish edge. A core
       reset between the acknowledge and that edge clears the mask while the ring side samples it, with no
       synchronizer.
     - minor
     - The bridge captures the read-back into ``core_rdata_mask`` when the access is valid, as it captures
       ``core_rdata``, and the ring side ORs the two held registers.
     - the sign-off's crossing check (``u_register_bridge.core_rdata*`` qualified), ``+test=mask_resets`` (a mask read
       cut by a core reset at 64 offsets)
   * - 4.10
     - The write port's next-state logic after ``wr_valid`` took six gates, and ``wr_valid`` -> ``valid1`` missed by
       42.2 ps in the trial; the accepted-write count missed by 23.4 ps.
     - serious
     - ``wr_valid`` selects between precomputed next states at the flops, and the accepted-write count lags the
       handshake by a cycle and is corrected where a read's lead starts, which gives the same leads in every cycle.
     - ``+test=ordering``, ``+test=random +seed=3``, ``make timing-paths`` (``wr_`` class)

8 KB derivative
---------------

Rows 5.1 to 5.6 come from the review of the plan of ``brunig_lcm_8k`` (release 1.6), the 8 KB derivative, where they
are rows 13 to 18. The fixes stand in the Brunig-LCM specification, section 8 KB derivative. The derivative has not been
synthesized or laid out when they were written. Rows 5.7 to 5.11 come from an independent review of the derivative's
specification and floorplan, which worked the outline, pins, bank row, bumps, channels, address map, memory BIST and
drop figures through the specification, the flow settings and scripts and the kit's views.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 5.1
     - The outline is sized as the 16 KB block's, with the notch a quarter of the square. At the first estimate that
       gives a 195.0 um square with a 97.5 um notch, and the read data pins move by up to 9.2 um from their 16 KB
       offsets from the inner corner, while the unchanged 106.75 um operand staging block of the tensor core abuts them.
     - serious
     - The notch stays 106.75 um and its pins keep their offsets from the inner corner. Only the arms are sized for
       48%, and the side is rounded onto the 0.048 um track pitch counted from 213.5 um, so that the snapped pins keep
       the same offsets.
     - ``make DESIGN=brunig_lcm_8k pin-compare`` against release 1.5's pin order, in the layout runs' record of the
       derivative: same order, all 515 notch pins at equal offsets from the inner corner
   * - 5.2
     - Scaled with the outline, the ring pins reach past the west edge of bank 0, and the ``ring_out_`` pins south of it
       are routed over the bank on M5.
     - moderate
     - The ring pins stay west of the first bank, spread up to 3 um short of its west edge as the flow reads it from
       the placed bank. The corner west of the banks, about 20 by 21.6 um, is kept for the ring node and the reset
       synchronizers.
     - the floorplan check on the derivative (``make DESIGN=brunig_lcm_8k check-floorplan``: pins on their edges,
       the ring pins from 3.0 to 19.4 um, west of bank 0 at 22.42 um) and the layout picture in the layout runs'
       record of the derivative
   * - 5.3
     - A pin channel is 21.6 um long, not 42 um. The input registers of both banks (73 each at seven address bits) and
       their read capture registers (64 each), 274 scan flops, fill 58% of the channel before any hold buffer.
     - moderate
     - The channel keeps the input registers and their hold buffers (31% before the buffers). Row 5.8 corrected this
       fix: the RTL has no read capture registers, so no register is placed north of the bank tops.
     - placement density in the channels of the placed derivative, and hold at FF on the bank inputs by class
       (``make hold-buffers``): on the release layout the channels are 11.7% to 31.3% full, with 23 of the 577 input
       registers in them and the rest just north of the bank row, and the bank inputs take 327 hold cells
   * - 5.4
     - The plan's figures for the room left to standard cells do not hold once the notch keeps its size. The band above
       the banks gains height, but the west arm is 14 um narrower, and the northwest quadrant, which holds the write
       skid, the scatter network and the tables and no banks, loses the most area. The cell density outside the banks
       rises from about 38% to 42%.
     - moderate
     - The figures are corrected: 6.4 um more height above the banks in both arms, 18.8% less area in the northwest
       quadrant, 37.6% to 42.1% density outside the banks. Global routing is judged before the derivative's RTL freeze,
       with the overflow read in the northwest quadrant.
     - global route of the derivative before its RTL freeze, on its outline for 48%, with the overflow and the wire
       demand by region in the layout runs' record of the derivative: no overflow at the end, none of the edges short
       after the first rip-up rounds in the northwest quadrant
   * - 5.5
     - March C- with two backgrounds is 20 operations a word, which is 5,120 cycles at 256 words but 2,560 at 128. A
       check for a fixed 5,120 cycles fails a correct 8 KB netlist.
     - moderate
     - The run takes 20 x ``BANK_ROWS`` cycles, and the testbench takes the length from the same parameter.
     - ``+test=mbist`` on the derivative's RTL (the sign-off's bench) and on its final netlist (the sign-off's
       gate-level check), with the run length taken from ``BANK_ROWS``
   * - 5.6
     - The plan's reason for each bank's power does not match the macro. The 128-word macro's Liberty view carries the
       256-word view's access energy tables (1.345 on each clock edge, 0.013 on each input), so each bank is counted
       exactly as a 16 KB bank.
     - minor
     - The plan gives that reason, and the derivative's limits must give it too. Each bank counts 3.6 mW at 1.2 GHz on
       top of its Liberty power, as in release 1.5, in half the area.
     - the sign-off's power and ir checks on the derivative: 56.9 mW in the eight banks on the virus, as in release
       1.5, and the drop in the layout runs' record of the derivative
   * - 5.7
     - The derivative's settings inherit the 16 KB block's 67 spare islands and its Benes keep-out boxes. On the
       smaller L the island lattice finds room at only 58 points, and the spare step stops because the count differs
       from the plan.
     - moderate
     - The derivative's settings give its own island count and the boxes that its first placement gave the Benes
       networks' middle-stage registers, and the specification states the count and the reach.
     - the derivative's flow through the spare step, in the layout runs' record of the derivative: 58 islands.
       ``make DESIGN=brunig_lcm_8k spare-reach`` on its final layout: worst reach 28.2 um, after the lattice moved 5 um
       north
   * - 5.8
     - The channel figures of row 5.3 count 64 read capture registers a bank, but the RTL has none. Read data enters
       the gather network's first three stages, which switch on the bank bits, before its first register, so every bit
       of that register takes inputs from all eight banks. A channel holds only the bank input registers, about 145
       flops (31%), and a capture stage would break the read latency of 10 cycles.
     - minor
     - The capture registers leave the channel figures and row 5.3's fix. The channel holds the bank input registers
       and their hold buffers, and no register is added.
     - placement density in the channels of the placed derivative: 11.7% to 31.3% on the release layout
   * - 5.9
     - Three of the own sign-off scripts name the 16 KB block. The scan shift finds no model for fakeram7_128x64, the
       four-state check simulates ``brunig_lcm`` from the RTL and cannot elaborate the derivative's netlist, and the
       view check compares against the wrong top.
     - moderate
     - The scripts take the top and the bank master and model from the flow settings, and the view check gets the top
       from make.
     - ``make DESIGN=brunig_lcm_8k scan-shift xcheck check-views`` on the derivative's final layout: all pass
   * - 5.10
     - The drop figures count only the 3.6 mW that the sign-off adds to each bank. The drop analysis also takes each
       bank's Liberty power (release 1.5's run read 56.9 mW of macro power, 7.1 mW a bank), so the bank row's density
       goes from about 10.1 to 19.7 uW/um2 on banks with half the supply vias. Release 1.5's worst point was already in
       the bank row, 13.25 mV against the 16.8 mV limit.
     - minor
     - The specification states the power that the drop analysis applies, about 7.1 mW a bank or 19.7 uW/um2 of
       bank, and the sign-off's ir check on the derivative judges the drop, with the bank power in the run record.
     - the sign-off's ir check and ``make DESIGN=brunig_lcm_8k ir-scaled`` on the derivative: 2.48% on VDD on the
       first layout, and 2.29% (scaled 2.31%) after the bank straps were widened
   * - 5.11
     - The derivative's settings drew a 199.532 um box, the 16 KB block's frozen area's figure, while the
       specification's table and bank row positions are at 199.484 um, so the ring pins and the bank row sat 0.048 um
       off the documented outline.
     - minor
     - The outline is fixed at the derivative's RTL freeze by ``make outline`` on its own netlist, and the
       specification and the settings give the same figure.
     - ``make DESIGN=brunig_lcm_8k outline`` on the derivative's netlist at its RTL freeze: 198.38 um, L of
       27,959.1 um2 at 48.0%, the figure of the settings and the specification
