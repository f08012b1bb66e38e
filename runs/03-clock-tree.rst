Clock tree, scan chains and the SRAM clock lead
===============================================

Flow at commit 6d13e03 on the placed database of commit f8f3672's RTL (build ``flow``), with scan stitching before the tree, the clock tree under IHP's fanout limit of 8, and setup and hold repair at both corners after the constraints were read again from the tree's mean arrival. Figures are from ``4_1_cts_summary.txt`` and ``clock_report_cts.txt``, with placement-estimate parasitics.

.. code-block:: text

   corner check   WNS (ns)     TNS (ns)
   slow   setup      0.037        0.000
   slow   hold       0.063        0.000
   fast   setup      1.965        0.000
   fast   hold       0.048        0.000

   corner  SRAM inputs   worst hold    failing
   slow            508         0.08          0
   fast            508         0.05          0

Before the tree, 410 of the 508 SRAM input pins missed hold by up to 0.73 ns at the slow corner and 0.31 ns at the fast one. The tree builder ignores clock latencies on pins, so each SRAM clock pin is taken off the tree before it is built and hung on the tap whose arrival is nearest 0.8 ns ahead of the register mean, then trimmed with delay stages. All twelve SRAM clock pins arrive 0.80 to 0.93 ns ahead of the mean at the slow corner (target 0.80 plus or minus 0.15 ns), and hold at every SRAM input is met at both corners with delay cells counted in the channels.

The insertion delay is 2.96 ns on average at the slow corner (2.65 to 3.60 ns) over 8,428 registers, and the 568 registers on port paths lie within -0.257 to +0.195 ns of the mean. The ``u_gate`` registers hang on 154 clock leaves of at most seven sinks each, which leaves 313 free sinks for the B stepping's flops. The eight scan chains are stitched by location before the tree.

The design then has 56,923 standard cells (1,054,208 um2, 64.0% utilization with the macros).
