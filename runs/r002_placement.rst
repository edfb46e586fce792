.. ----------------------------------------------------------------------
.. r002_placement.rst
.. First placement of the lane and the top
.. ----------------------------------------------------------------------

===============================
r002: placement of both levels
===============================

Both levels were taken through synthesis, floorplan, power grid, scan swap,
global placement, scan stitch and detailed placement at commit c1d5d59, with
four threads. Timing is at SS with ideal clocks, 5% OCV, the specification's
uncertainty and placement parasitics. The top is timed against the placed
lane's Liberty, so paths inside the lanes are not in its figure.

The first lane run used an input budget of half a period on the record and
control inputs (``ld_*``, ``end_*``, ``cfg_*``). Global placement then read
-276 ps, because the record port does logic on ``end_onu`` and ``end_win``
before its first register. The budget was set to [10, 200] ps, which leaves
the top 684 ps from its spine register to the lane pin. The run below is with
that budget.

.. table:: Slack by stage

   ==========  ============================  ===============  ===================
   Level       After global placement        After stitch     After detail place
   ==========  ============================  ===============  ===================
   eq_lane     -106.0 ps (TNS -7,431)        -120.7 ps        +5.8 ps
   lantana_eq  -21.0 ps (TNS -55)            -50.7 ps         +5.1 ps
   ==========  ============================  ===============  ===================

The worst lane endpoints are the LMS accumulators and the snapshot taps
(``runs/excerpts/eq_lane_7_dpl.worst.rpt``)::

   snap_taps[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  815.68  809.87    5.81 (MET)
   u_equalizer.u_lms.accumulator[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  826.49  820.32    6.17 (MET)

The worst top endpoint is the window number into lane 7, the far east
column (``runs/excerpts/lantana_eq_7_dpl.worst.rpt``)::

   u_lane7/ld_win[2] (eq_lane)           447.55  442.47    5.07 (MET)

The lane's start of placement is at 52.8% utilization (4,054.4 um2 of scan
netlist in 7,678.4 um2 of core), against 53%. Its chains hold 2,028 and
2,027 flops with two lockups each. The top has 16 chains of 385 or 386 top
flops, each followed by its lane chain.

Not checked in this run: the clock tree, hold at TT and FF, routing and
congestion. SLVT is 2.4% of the lane's cells and 3.8% of the top's.
