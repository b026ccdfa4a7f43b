Run 07: partition clock trees and routing
=========================================

``make cts-dte_channel route-dte_channel`` on the placed partition of 05:14 (the RTL has changed since, in the ring segment and the top's host port, so a rebuild gives slightly different figures). Figures are the flow's own, with its extraction and the 5% derates. The sign-off command has not judged this layout as a whole.

.. code-block:: text

                                   first try        4_cts            5_2_route, extracted
   core insertion SS max / mean    390.4 / 382.7    272.3 / 259.1    266.0 / 252.9
   core insertion FF max           231.7            188.1            178.5
   worst write lane setup SS       -131.6           +1.3             +0.5
   setup WNS SS / FF               -131.6 / -41.5   +1.3 / +17.2     +0.5 / +17.7
   hold WNS SS / FF                +13.6 / -13.2    +5.5 / +5.0      +4.2 / +7.3
   global route overflow                                             0
   detailed route violations                                         0

The first tree was 390 ps deep: the tree builder strung three buffers from each clock pin to its mux, the synthesized clock mux drove the trunk, and clock wires were estimated at the platform's default resistance. Placing the core mux and a root buffer at the pin, one buffer at each clock pin, clock wires on M5 and a slew bound of 45 ps brought the latest flop to 266 ps. The write lanes first missed by 131 ps, because one merged inverter drove all four forwarded clocks and the lanes' launch flops hung on other leaves. Each lane now has its own leaf buffer that clocks its launch flops and feeds its forwarded clock through a chain matched to the flop's clock-to-output delay, so clock and data part after one net. Every lane is inside its window at SS and FF (-35.8 to +24.5 ps at SS against -40 to +25 ps).

Still missed: the core insertion of 266 ps against the budget of 250 ps at the latest flops, which sit behind clock gates (listed in ``signoff/pending``). The strobe spread is 2.2 ps at the worst lane, against 25 ps. Shift-mode timing, the ``scan_in`` paths of the functional mode and the Gray pointer skew were not measured. After routing the partition has 30,175 cells, 521 of them clock buffers and 3,786 hold delay cells, at 68.7% utilization.
