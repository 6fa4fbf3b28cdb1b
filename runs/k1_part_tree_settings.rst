=====================================================
Run K1: partition tree of three buffer sizes, clocked
=====================================================

The partition's routed clock tree is 68.7 ps wide at SS (run P9) against
its 60 ps share of the skew limit. Run W4 found that the tree builder
matches the partition's branches more closely with three buffer sizes
and smaller sink clusters than with ``BUFx12f`` alone (56.3 and 54.8 ps
against 61.2 ps on its own RTL). Run K1 took the RTL and scripts of commit
2faacc9 with only these settings changed in the partition's flow
configuration, through synthesis, placement and the clock tree::

   export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
   export CTS_CLUSTER_SIZE       = 20
   export CTS_CLUSTER_DIAMETER   = 40

The stage's own lines, against those of run P9 at the same stage, are
given in the following table.

==============================  =================  =================
Figure at the clock tree        P9                 K1
==============================  =================  =================
register latency at SS          257.0 to 318.7 ps  268.3 to 322.5 ps
skew at SS                      61.7 ps            54.2 ps
skew at FF                      -                  38.7 ps
hold buffers                    2,174              2,247
worst setup, final CTS report   -29.07 ps          -22.11 ps
==============================  =================  =================

The skew falls by 7.5 ps at this stage. In run P9 routing and the repairs
after it added 7.0 ps, so the routed partition would land near 61 ps, at
the share, by that estimate. The change was not routed and not taken into
the design, because it would need the partition and the top built again
and signed off anew.
