Closure at 833 ps
=================

Runs 28 to 40 of the layout runs took the 1.2 GHz grade from the trial's miss of 39 ps (``17_timing_trial_1_5.rst``)
to a routed layout on which the sign-off reads setup +20.1 ps at SS and hold +15.8 ps at FF in the worse mode, over
the goals of +10 ps. Each run
was judged after the clock tree or global routing, and routed only when setup was near zero or better. Slack is the
flow's own unless a line says sign-off. Hold is given for the functional FF scene and the shift mode's FF scene
separately, since the two differ on the ``wr_`` inputs.

RTL changes
-----------

Four changes came from the trial's paths and one from the bench:

* ``rd_ready`` -> ``u_scoreboard.g_entry[7].u_slot_gate`` missed by 12.1 ps, with the slot gate's clock pin 241 ps
  ahead of its flops. ``rd_ready`` now acts at the output register's D pins and reaches no gate enable (a4866b1).
* ``wr_valid`` -> ``u_write_port.valid1`` missed by 42.2 ps through six gates. The write port's next states are
  selected by ``wr_valid`` at the flops (a4866b1). Synthesis folded the accept term back in for the accepted-write
  count, which still missed by 22.4 ps after the tree in run 28, so the count now lags the handshake by a cycle
  (24dcba1).
* The scatter network's third gate kept 12.7 ps after repair and missed by 86 ps before it, on the bank arbiter's write
  issue. Its gates now open on the data on offer and the registers hold at D (24b95ab).
* ERROR_MASK's read-back now waits in a core register held by the acknowledge (217a468), which the review of the
  changes asked for. It is not a timing change.
* The errors run failed at 833 ps, because a ring write landed 29 to 30 core cycles after the ring edge against the
  bench's window of 21 to 27. The access starts a ring cycle earlier and the core takes it two cycles later (9ee8581).

The bench passes at 0.833 ns and 1.0 ns after every change, and the sign-off's mutant and coverage checks passed on the
RTL of a4866b1 (5 passed: lock, design, bench, coverage, mutants).

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 4 56 6 7 8 8

   * - run
     - change
     - stage
     - setup
     - hold FF, functional
     - hold FF, shift
   * - 28
     - RTL of a4866b1, write slots at the mean, hold repair keeps 10 ps of setup, spare islands in fixed boxes
     - tree
     - -18.5
     - +12.2
     - +0.8
   * - 29
     - accepted-write count lags, handshake registers may move on the tree
     - GRT
     - +1.0
     - +2.6
     - -8.7
   * - 30
     - slot buffer chosen at FF and SS, ERROR_MASK capture, scatter gates on offer; sign-off: setup +0.3, hold in the shift mode -8.2 ps (117 endpoints)
     - final
     - +1.9
     - +4.0
     - -9.0
   * - 31
     - clock tree of LVT buffers; sign-off: setup +9.0, hold +14.5, +3.0
     - final
     - +2.3
     - +13.9
     - +2.6
   * - 32
     - BUFx4f on every ``wr_`` input, dropped
     - final
     - +3.0
     - +12.9
     - +1.6
   * - 33
     - slots aimed 15 ps early, setup repaired to 5 ps; sign-off: +10.4, +14.1, +3.2
     - final
     - +6.5
     - +14.8
     - +3.5
   * - 34
     - slot gate may stay on its leaf or take the net above it, LVT slot buffers; sign-off: +5.5, +16.0, +7.8
     - final
     - +7.8
     - +15.9
     - +5.3
   * - 35
     - clock tree of SLVT buffers, hold repair keeps 6 ps of setup; sign-off: +6.2, +16.2, +9.4
     - final
     - +5.5
     - +16.3
     - +8.8
   * - 36
     - hold repair with SLVT delay cells named; sign-off: +10.7, +15.8, +7.8
     - final
     - +11.1
     - +16.3
     - +8.4
   * - 37
     - LVT write slot flops, dropped; sign-off: +8.8, +13.6, +7.2
     - final
     - +6.0
     - +14.4
     - +7.0
   * - 38
     - SLVT ``BUFx2`` on every ``wr_`` input, kept out of repair; sign-off: +18.4, +14.9, +9.9
     - final
     - +19.3
     - +15.0
     - +10.1
   * - 39
     - routed design repaired to a 14 ps hold margin (12 before); sign-off: +19.5, +16.4, +11.7
     - final
     - +12.2
     - +16.7
     - +12.0
   * - 40
     - banks hung on leaves at the main depth of the tree; sign-off: +20.1, hold +15.8 in the worse mode
     - final
     - +18.8
     - +16.5
     - +16.1

Run 39 is the layout of 3d5bc37. ``make signoff`` from a clean checkout of ``dc858e6`` rebuilt it and passed the 1.2 GHz
sign-off, but ``make clock-skew`` read 88.4 ps at SS against 80 ps: bank 4 hung on a register leaf of the tree's fourth
level, 73 ps before the registers' mean. Run 40 hangs each bank on a leaf at the depth that clocks most registers
(``9b9ee53``). It reads skew 34.3 ps at SS and 28.6 ps at FF, and the sign-off reads setup +20.1 ps and hold +15.8 ps;
``make signoff`` rebuilds it (``19_release_1_5.rst``).

The write inputs
----------------

From run 30 on, the worst setup paths at SS and the worst hold paths at FF were the same kind: a ``wr_`` input into
one of the write slots. Its outside budget is 550 ps of the 833, and its minimum delay outside is 0 from the registers'
mean clock arrival, so hold needs delay that setup can barely spare. Run 30's global route, read over every slot input:

================================  =========  ==========  ======
slot inputs, after global route   least      10th pct    median
================================  =========  ==========  ======
setup at SS                       4.2        8.7         19.8
hold at FF, functional mode       -0.4       8.6         13.6
hold at FF, shift mode            -12.7      -3.0        2.1
================================  =========  ==========  ======

The shift mode's hold is about 11 ps worse than the functional mode's on the same path, because the sign-off's limits
give every port a 4 fF load in the shift mode against 10 fF on ``wr_`` in the functional mode, so the input's edge is
faster, and because the shift clock's driver is a ``BUFx2``. A typical path, run 36's worst in the shift mode::

   wr_n[1] (in) -> input buffer -> hold buffers -> u_write_port.slot0[546]/D
   hold/shift/FF: +7.8 ps
   setup/func/SS, wr_data[173] -> u_write_port.slot1[173]: +10.7 ps

Delay added for hold at FF costs about twice as much at SS, so setup plus about twice the hold at FF is a fixed window
for each input, set by the clock and by the cells on the input. The runs widened it in four ways. The clock tree was
made shorter (LVT, then SLVT buffers), since a port path pays the 5% derates on the whole latency with no common part;
the mean latency at SS fell from 337 ps to 278 ps with LVT. The slot gates were allowed onto the net above their leaf,
which put the slot flops 7 to 17 ps before the mean. Hold repair was given a smaller setup margin. And each input's
port buffer became an SLVT ``BUFx2`` that repair may not size again (run 38): the buffer takes the outside driver's
slow edge at SS and a fast one at FF, and the SLVT cell loses more of its delay at SS than at FF, which gave the
inputs about 8 ps more setup for the same hold.

The hold repair's list of delay cells was changed from RVT to SLVT in run 36, for their lower ratio of delay at SS to
delay at FF (1.6 against 1.85 in the kit's tables). The repair then placed no delay cell at all but RVT ``BUFx2`` and
``BUFx4`` on every path, and run 36 gained 4.5 ps of setup and lost 1.6 ps of hold in the shift mode over run 35. Why
the repair passed over the SLVT delay cells was not traced.

Two ideas did not help. A ``BUFx4f`` on each ``wr_`` input (run 32) was sized back to ``BUFx2`` by hold repair, and
LVT slot flops (run 37) need about 10 ps less setup at SS but more hold at FF, and lost on both.

What is open
------------

The flow's extraction and the sign-off's differ by up to 7 ps either way on the slot inputs (run 34 read +7.8 ps of
setup in the flow and +5.5 ps in the sign-off, run 33 +6.5 and +10.4), so the flow's margins are set from the
sign-off's figures of the previous run, not computed.

The runs of this record were each read with the flow's reports and, where a sign-off line is given, with ``signoff run
--only parasitics,slack,clocks`` on its final layout. Runs 35 to 40 were built in scratch copies of the repository with
their own build folders, and their changes were taken into the flow as 3f5e757, d76a590 and 9b9ee53 state. The slot inputs'
hold in the shift mode was the goal with the least room, 1.7 ps over it on run 39.
