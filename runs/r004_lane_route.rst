.. ----------------------------------------------------------------------
.. r004_lane_route.rst
.. Routing of the lane and its first sign-off groups
.. ----------------------------------------------------------------------

============================================
r004: lane routing and first sign-off groups
============================================

The lane of r003 was routed on M1 to M6 with eight threads (flow at commit
094b6c1), filled, streamed
to GDS, and its views were written from the routed database (abstract, and
Liberty and SPEF for SS, TT and FF, one corner per session). Global routing
had no overflow (``build/eq_lane/logs/global_route.log``)::

   Total          1017178        292444           28.75%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 223174 um

Detailed routing ended clean::

   [INFO DRT-0199]   Number of violations = 0.

Setup after global routing and repair was +4.6 ps at SS with estimated
parasitics. Sign-off then ran in groups on the routed lane (``--only``, so
not yet a whole run). The figures below are from those runs.

.. table:: First sign-off groups of the routed lane

   ==================================  ==========  ==========================================
   Check                               Verdict     Figure
   ==================================  ==========  ==========================================
   placement, grid, routing            pass        utilization 56.4%, 0 router violations
   power, ir                           pass        19.7 mW; IR drop 0.37% (limit 0.5%)
   drc, lvs                            pass        0 markers beyond stock
   size, equiv, rtl                    pass        27,165 synthesized cells
   structure, crossings                pass        after the lane's allow and crossing entries
   slack                               fail        setup -15.7 ps at SS (7 of 8,144 endpoints);
                                                   hold -1.8 ps at FF in shift mode
   electrical                          fail        4,092 scan-enable pins at 99.8 ns slew
   ==================================  ==========  ==========================================

The setup miss sits in the FFE's carry-save stage
(``u_ffe.triple[37]`` to ``u_ffe.partial_sum[219]``), where sign-off's
extracted parasitics read about 20 ps worse than the flow's estimate. The
slew miss is the scan enable, which reaches every SDFHx1 with no buffer,
because the flow treats it as a constant in function mode. Both are listed
in ``signoff/pending``. The fix for the first is repair against extracted
parasitics in an ECO stage, and for the second a buffered scan-enable tree
before placement.

Not run: gatesim, coverage, mutants and the record of a whole run.
