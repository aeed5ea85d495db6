Release 1.5
===========

Release 1.5 is the 1.2 GHz speed grade of release 1.4: ``clk`` at 833 ps at SS with release 1.4's function, outline,
pins and pin order, on a new implementation from synthesis, signed off at 1.2 GHz and at 1.0 GHz on one routed
database. ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``e7c88a0`` rebuilt every stage and the
hand-off views on 8 threads and gave:

==========================================  ================================================
run                                         verdict
==========================================  ================================================
``signoff/brunig_lcm_1200mhz.toml``         SIGNOFF PASS, 29 passed
own scripts, ``GRADE=1200mhz``              all pass: scan-shift, xcheck, slvt-share, clock-skew, ir-scaled, power-compare, hold-buffers, check-views, spare-reach
``signoff/brunig_lcm.toml`` (1.0 GHz)       SIGNOFF PASS, 29 passed, run again alone
own scripts, ``GRADE=1000mhz``              all pass (ir-scaled after the rerun)
``signoff run --release``, 1.2 GHz          SIGNOFF PASS, 30 passed
==========================================  ================================================

The 1.0 GHz run inside ``make signoff`` was stopped by the machine running out of memory while the release run ran
beside it, so ``signoff run signoff/brunig_lcm.toml -j 6 --record`` was run again alone from the same checkout on the
same database, followed by ``make GRADE=1000mhz ir-scaled``, the one script that needed its report. The release run ran
at ``80bdd30``, which commits the figures of the first run into ``runs/signoff.csv``, on the
same database. Excerpts of the reports are in ``signoff/report_excerpt_1_5.txt``, ``signoff/report_excerpt_1_5_1000mhz.txt`` and
``signoff/report_excerpt_1_5_release.txt``.

How it got there
----------------

The 833 ps trial of release 1.4's RTL missed setup by 39 ps after the clock tree, on the write port's handshake, on
``rd_ready`` into the slot gates' enables and on the write inputs (``17_timing_trial_1_5.rst``). Four RTL changes and
twelve flow runs followed (``18_closure_1_5.rst``). The RTL froze at ``a4866b1``, when run 28 placed it at -18.5 ps.

============================================  ==========================================  ==================  ==================
change                                        path that called for it                     before              after
============================================  ==========================================  ==================  ==================
``rd_ready`` at the D pins, slot gates on     ``rd_ready`` -> slot gate enable             -12.1 ps (trial)    no gate path
the return alone (a4866b1)
``wr_valid`` selects precomputed next         ``wr_valid`` -> ``u_write_port.valid1``      -42.2 ps (trial)    -22.4 ps (run 28)
states (a4866b1)
accepted-write count lags a cycle (24dcba1)   ``wr_valid`` -> ``writes_accepted``          -22.4 ps (run 28)   one flop
scatter gates on the data on offer            write issue -> ``u_scatter.u_gate_r3``       +12.7 ps (trial)    no gate path
(24b95ab)
ring access a ring cycle earlier, core        errors run at 833 ps                         fail                pass at both
takes it two cycles later (9ee8581)                                                                            grades
write slots near the mean, slot gate          ``wr_`` hold at FF in the shift mode         -8.2 ps (run 30)    see below
choices, setup margin in hold repair
clock tree of LVT, then SLVT buffers          same                                         -8.2 ps             +7.8 ps (run 36)
SLVT port buffers on ``wr_``, routed          same                                         +7.8 ps             +11.7 ps (run 39)
repair to a 14 ps margin
============================================  ==========================================  ==================  ==================

Release 1.4 against release 1.5
-------------------------------

Release 1.4's figures are those of its ECO layout at 1.0 GHz (``15_release_1_4.rst``). Release 1.5's come from the
two sign-off runs and the own scripts of ``make signoff`` at ``e7c88a0`` on run 40's layout.

======================================  ======================  ==============================================
figure                                  1.4 at 1.0 GHz          1.5
======================================  ======================  ==============================================
``clk`` period                          1.0 ns                  0.833 ns, and 1.0 ns on the same layout
setup at SS, worst of both modes        +37.4 ps                +20.1 ps at 0.833 ns, +187.1 ps at 1.0 ns
hold at FF, functional and shift        +13.0 and +13.0 ps      +16.5 and +15.8 ps
clock skew at SS and FF                 27.8 and 26.1 ps        34.3 and 28.6 ps
mean clock latency at SS                354 ps                  257 ps (SLVT tree)
SLVT and LVT share of cells             3.1% and 8.3%           10.2% and 13.8%
hold buffers on ``wr_``                 796                     1,123
hold buffers on bank inputs             123                     101
hold buffers on scan links              229                     228 (221 between leaves, 7 within one)
hold buffers in all                     1,321                   1,644
cells at the size check                 55,767                  58,916
placed standard cells                   64,863                  68,491
standard-cell area                      11,272 um2              11,572 um2
static IR drop, virus                   1.58%                   1.89% at 1.2 GHz, 1.58% at 1.0 GHz
workload cell power                     18.26 mW                26.27 mW at 1.2 GHz, 21.95 mW at 1.0 GHz
virus cell power                        20.86 mW                29.49 mW at 1.2 GHz, 24.62 mW at 1.0 GHz
DRC markers, LVS                        0, clean                0, clean
======================================  ======================  ==============================================

The power by group and the rise by cause are in ``21_power_breakdown_1_5.rst``, on run 39, whose layout differs from
run 40's only in the bank clocks and what the tree stage repaired after them. The hold buffers by class and the causes
of the bank input and scan link classes are in ``20_hold_buffers_1_5.rst``, also on run 39.

What failed or went unchecked
-----------------------------

* The bench's ERROR_MASK sweep passes at 0.833 ns and 1.0 ns only, at the two ends of its window (design review row
  4.7); a period such as 0.840 ns fails it.
* No test writes ERROR_MASK across a ring reset or reads it while the core resets (rows 3.6 and 4.9).
* Hold repair passed over the SLVT delay cells that it may use and placed RVT buffers; the cause was not traced.
* The flow's margins on the ``wr_`` inputs were set from earlier sign-off figures, since the flow's extraction and the
  sign-off's differ by up to 7 ps there.
* The power breakdown and the hold buffer record read run 39, and its 1.0 GHz powers are estimates; run 40's own
  power figures are the sign-off's totals above.
* Release 1.0's open items stand: the SRAM's typical-only view and assumed power, no antenna rules, the router's
  DRT-1231 recovery not exercised, and no chip-level timing.
