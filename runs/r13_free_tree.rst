==========================================================
r13 Free Clock Tree of Release 1.3
==========================================================

.. Why the tree ahead of the gates grew from 49 to 61 buffers, and whether it is a fault

1. Cause
========

The tree ahead of the gates has the same 68 sinks in r09 (rebuilt from
``740021f`` to the clock tree) and r11: 15 unit gates, 2 input entry
gates, 36 SRAM gates and 15 flops. The tree settings did not change. The
tree builder moves each gate towards the sinks behind it and balances the
branches behind the gates against the tree ahead, so the 80 spare flops
on the unit clocks move the unit gates (``g_lane[0].u_quantizer`` by 21
um) and regroup the padding ahead of the SRAM gates, from 5 buffers that
feed them alone in r09 to 16 in r11. The routed repair adds none to r11
or to the release 2.0 trial t3. The table gives the tree built again.

=========  ====================================  ========  ==============
Placement  Spare flop clocks                     Ahead     Whole tree
=========  ====================================  ========  ==============
r09        no spares                             49        1,021
r11        unit clocks, as released              61        1,074
r11        unclocked, or spares removed          46        1,041, 1,039
r11        20 unclocked, six random draws        46 to 67  1,024 to 1,105
t3         unit clocks, as built                 42        1,358
t3         unclocked, or spares removed          66        1,096
=========  ====================================  ========  ==============

2. Verdict
==========

This is not a fault. No sink joined the tree ahead of the gates, and the
spare flops move the count down as well as up. Changes behind the gates
give 39 to 67 buffers for the same sinks, about 0.4 mW at TT at 15 uW per
buffer (estimate from r11), so no fix was committed. Note that 20 spare
flops stand 30 to 170 um from the other sinks of their unit clock, since
the nearest functional flop is mostly behind a leaf gate. Two other clock
rules for them gave 48 and 62 buffers on r11. Idle power was not measured.
