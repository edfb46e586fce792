.. ----------------------------------------------------------------------
.. r006_lane_signoff.rst
.. The lane rebuilt from the sources and its whole sign-off run
.. ----------------------------------------------------------------------

=========================================================
r006: lane from the sources to a whole sign-off run (PASS)
=========================================================

The lane was built from an empty build folder with the flow at commit
824cd07 (``make lane-final``, four threads, eight for routing), and the
whole sign-off ran on it twice: once with ``--record``, which wrote
``runs/signoff.csv``, and once after the two lane rows had left
``signoff/pending`` (commit 8ffb90e). The second run ends::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS eq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

What changed since r004
=======================

- Gate simulation: the top's record controller and grant FIFO
  assertions fired at time 0 when a random start left a synchronized
  reset high before reset had acted (random start seed 3). They now
  count only after a reset has been seen; gatesim passes 22 of 22 runs
  from every start.
- Sample pin timing (second review, case S2): the lane's flow times the
  earliest sample from the adc_clk pin and the latest from the register
  that sign-off takes as the mean, so hold repair delays the samples
  behind the input buffers. A first attempt set the pin-timed minimum in
  the constraints, but OpenSTA keeps one reference pin per port and
  clock, and the minimum then counted from the lockup latch's clock pin
  (95 ps at FF). A second took the latest sample from the mean arrival,
  15 ps earlier than sign-off's reference register, and
  ``smp_valid`` into the elastic buffer's clock gate enables read
  +6.7 ps in the flow and -7.7 ps against sign-off's constraints. The
  flow now reads that register's late arrival after placement
  parasitics and repairs setup and hold once more after the first hold
  repair.
- Detailed routing took 3,336 s (eight threads), against about half of
  that in r004, with 10,699 violations after the first pass and 0 at the
  end::

     [INFO DRT-0199]   Number of violations = 0.

Figures
=======

.. table:: Lane after routing (sign-off, extracted parasitics)

   ==============================  ==================================================
   Figure                          Value
   ==============================  ==================================================
   Setup, func, SS                 +19.3 ps (u_ffe.negative[33] to partial_carry[54])
   Hold, worst mode and corner     +8.6 ps
   Port register skew, eq_clk SS   13.5 ps (limit 44.2 ps), 197 port registers
   eq_clk insertion (flow, SS)     164.6 to 190.0 ps, skew 25.4 ps, 3,106 sinks
   adc_clk insertion (flow, SS)    157.4 to 170.6 ps, skew 13.3 ps, 967 sinks
   Static IR drop                  VDD 0.372%, VSS 0.333% (limit 0.5%)
   Power (workload)                20.03 mW
   Standard-cell area              4,404.1 um2 in a 7,678.4 um2 core
   Hold buffers (flow)             4.14% of cell area: scan shift 2.55%, port
                                   paths 0.93%, other 0.67% (limit 8%)
   DRC, LVS                        clean; 12,578 markers in 14 stock rules not judged
   Mutants                         both bars met; eight survivors (README)
   Coverage                        98.7% of lines, 98.6% of branches
   ==============================  ==================================================

Sample hold from the adc_clk pin after the tree is +11.8 ps at FF and
+50.0 ps at SS (flow, 8_cts); the sample delay moved hold buffers on port
paths from 0.15% to 0.93% of the cell area.

Not judged here: flat timing across the hierarchy, which needs the
routed top.
