Sign-off pass
=============

The whole sign-off ran again on the layout of run 5 (the final stage, then numbered
``10_final`` and now ``11_final``, flow unchanged since commit 6e1c1a8, configuration at commit
dacc0f5), with ``--record``. Three changes to the configuration came before it:

* The chain end on ``scan_out[15]`` is listed as a static test pin in the functional mode, and
  the ``scan_in`` entry, which matched nothing, is gone.
* The bump feed points of ``signoff/brunig_lcm.sources.toml`` are included, so the ir check feeds
  each rail at its bumps rather than over every M9 pin. Run 4 had read 0.38% that way; the
  bump feed reads 1.58%.
* Power is taken over each bench run's own traffic window (``power_window_start_ns`` to
  ``power_window_end_ns``), not over the whole run with its ring programming.

The run's summary and main figures (``signoff/report_excerpt.txt``)::

   SIGNOFF PASS brunig_lcm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_func_SS_ns = 0.0446      hold_slack_func_FF_ns = 0.0068
   clock_skew_ns = 0.0348               ir_drop_pct = 1.5834
   power_mw = 71.4055                   drc_violations = 0

========================  ==========  ==========
figure                    run 4       this run
========================  ==========  ==========
verdict                   FAIL        PASS
setup, SS                 +38.1 ps    +44.6 ps
hold, FF                  +4.1 ps     +6.8 ps
ir drop, worst rail       0.38%       1.58%
power                     59.7 mW     71.4 mW
========================  ==========  ==========

The power and drop of run 4 were taken over the whole virus run and fed over every M9 pin, so
they are not comparable with this run's. The record check writes ``runs/signoff.csv`` on a
``--record`` run and compares against it on every later run.
