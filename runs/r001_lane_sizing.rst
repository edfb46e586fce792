.. ----------------------------------------------------------------------
.. r001_lane_sizing.rst
.. First lane synthesis and the FFE tap count
.. ----------------------------------------------------------------------

=================================
r001: lane sizing by FFE tap count
=================================

The first synthesis of the full lane, with FFE_TAPS at the planned 5, gave
30,820 cells and 4,176.7 um2 of cell area (Yosys, flat, ABC mapping at 884 ps
over LVT, RVT and SLVT, flops as DFFHQNx1). The estimate is 27,000 cells per
lane. The equalizer core alone was then synthesized at 4, 5 and 6 taps with the
same settings, because the FFE moves the size most.

.. table:: Equalizer core by tap count

   =========  ===========  ======  ===========
   FFE_TAPS   Cells        Flops   Area (um2)
   =========  ===========  ======  ===========
   4          21,261       2,348   2,848
   5          25,007       2,436   3,299
   6          28,551       2,568   3,767
   =========  ===========  ======  ===========

The rest of the lane (elastic buffer, packer, record port, decision output)
is about 5,600 cells. FFE_TAPS 4 therefore puts the lane nearest the
estimate, and it was chosen. The lane then synthesized to 27,165 cells and
3,758.8 um2 (``build/eq_lane/reports/synth_stat.txt``)::

       27165 3.76E+03 cells
      Chip area for module '\eq_lane': 3758.796900

The reference model's ISI vectors were regenerated at 4 taps. All three
bursts still train from the default taps and decide with zero data errors.

The top's own logic synthesized to about 25,400 cells against the estimate
of 16,000. The statistics (eight 48-bit counters per port, each split into
three 16-bit segments with registered carries to meet 884 ps) take about
15,600 of them. The top has no sizing parameter, so the count stands and is
well inside the ceiling of 32,000.

Not checked in this run: timing, which was first judged at placement (r002).
