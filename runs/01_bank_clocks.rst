Banks on the register tree
==========================

The tree builder puts macros on a tree of their own, so the flow takes the banks' clock pins
off the clock net before ``clock_tree_synthesis`` and hangs them on the register tree after it.
The first try connected each bank straight to the nearest leaf net that no clock gate or
inversion lies behind.

Diagnosis
---------

The leaves next to the bank row all lie behind the banks' clock gates, so the nearest free
leaf was up to 54 um away, and banks 4 to 7 landed on the same one (``clknet_leaf_43_clk``).
That leaf then carried four 25 fF clock pins on top of its registers::

   clock tree: g_bank\[4\].u_bank.u_sram on clknet_leaf_43_clk, driver 54.1 um away
   154.53  489.89 latency   (register, g_bank[4].u_bank.u_sram/clk)

At SS the bank clocked 130 ps after the latest register (357 ps), far beyond the 80 ps skew
target.

Fix
---

Each bank now gets its own copy of the nearest free leaf driver, at least a BUFx10, on the
same input net as that driver and placed next to the bank's clock pin. The copy sees about the
load of a leaf, so the bank's latency follows the registers'.

==========================  ===============  ================
Figure (SS, func)           Leaf net shared  Copy of the leaf
==========================  ===============  ================
bank 4 arrival              459.9 ps         339.5 ps
bank arrival minus mean     +19 to +133 ps   +6 to +19 ps
==========================  ===============  ================

Arrivals are the middle of early and late, derates included, as the clock tree stage reports
them, against the registers' mean of about 327 ps. The FF and TT corners read +1 to +13 ps and +3 to +15 ps. Not checked: the arrival at the
banks in the shift mode, where the same tree clocks them.
