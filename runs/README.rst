Layout runs
===========

Each run that decided something about the layout flow is listed here, with a record of its
own where the reports are read. Slack is in ps at the worst scene of its kind: setup at SS and
hold at FF, over the functional and the shift mode. Slack, overflow and DRC markers are the
flow's own, IR is sign-off's worst rail, and area is the standard-cell and macro area that the
router reports.

====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================
Run   Stage reached             Setup WNS    TNS    Hold      Overflow  DRC       IR      Area (um2)  Record
====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================
0     placement, ideal clock    +44.1        0      --        --        --        --      16,858      00_first_synthesis.rst
1     clock tree                +31.3        0      +10.0     --        --        --      17,532      01_bank_clocks.rst
2     GDS                       +33.4        0      +12.4     0         0         --      17,811      02_first_route.rst
3     GDS, grid and IR          +31.7        0      +6.9      0         0         1.51%   17,782      03_power_grid.rst
4     whole sign-off            +31.7        0      +6.9      0         0         1.51%   17,782      04_signoff.rst
5     GDS, input nets kept      +38.2        0      +7.9      0         0         --      17,935      04_signoff.rst
6     whole sign-off, PASS      +44.6        0      +6.8      0         0         1.58%   17,631      05_signoff_pass.rst
7     GDS, sign-off in part     +20.1        0      +16.0     0         0         1.59%   17,458      06_hold_margin.rst
8     clean checkout, PASS      +33.8        0      +12.3     0         0         1.58%   17,321      07_closure.rst
9     release 1.0, PASS twice   +33.8        0      +12.3     0         0         1.58%   17,321      08_release.rst
10    ECO 1.1, sign-off PASS    +6.0         0      +12.3     0         0         1.58%   17,331      09_eco_error_count.rst
11    release 1.1, PASS         +6.0         0      +12.3     0         0         1.58%   17,331      10_release_1_1.rst
====  ========================  ===========  =====  ========  ========  ========  ======  ==========  ===================
