.. ----------------------------------------------------------------------
.. r019_eco_trial.rst
.. Grant path ECO stages tried on release 1.1's own routed top
.. ----------------------------------------------------------------------

=====================================================================
r019: grant path ECO stages on release 1.1's routed top
=====================================================================

This record covers the first runs of the ECO stages of ``scripts/eco.mk``
on r018's routed top, the database of release 1.1, before any of them
ran inside ``make signoff``. The start was r018's ``final.odb`` itself,
taken as built (``make -o``), so these runs do not repeat the start. The
stages ran at 8 threads beside r020's build of the start, and their
times are longer than a run alone would give.

1. Start and patch
==================

The start comparison passed on r018's database: 33 of 33 figures of
``runs/release_1_1_start.csv`` equal, and cell area, die and core area
and wire length within the last digit of ``runs/signoff.csv`` at commit
87e241d. The same comparison rejects a copy with one buffer moved by one
site (``make check-start-bad``)::

   moved output8692 (BUFx2_ASAP7_75t_R) from 11664 1080 by 54 database units
   FAIL start_figures: 1 of 33 figures of build/lantana_eq/eco/start_moved.odb differ from release 1.1 (placement_sha256)
   start_figures rejected the moved cell, as it must

The register comparison of ``flow/eco/diff.py`` first matches registers
by name and refines the match on 1,024 random patterns, since flat
synthesis renamed 132 decision bank registers between the two netlists.
The first version trusted the patterns for every register that they
found equal, and missed the ID read data: ``response_data[8]`` and
``[9]`` differ only when a read of address 0 is decoded, which no
pattern reached. The comparison now proves every register that the
patterns find equal, by SAT on its next-state function with the other
registers as free inputs (Yosys ``equiv_simple``), and takes an unproven
one as changed::

   diff: 12356 of 12358 register inputs proven equal, 2 registers unproven and taken as changed
   diff: 521 start registers change next state, 84 are new, 132 kept under another name, 0 are gone, 0 macro inputs and 0 outputs change, cone of 3447 cells
   apply: 3447 cone cells and 84 registers added (4 synchronizer stages), 521 registers rewired, 2903 dead start cells removed

The start netlist keeps no net for the FIFO head or the ID read data
(flat synthesis names them ``_NNNNN_``), so every changed register takes
its whole cone from the new netlist. The changed registers by unit are
the following.

.. table:: Registers of the patch

   ===========================  =======  =====  =============================================
   Unit                         Changed  New    Registers
   ===========================  =======  =====  =============================================
   dispatcher                   418      0      slot_onu 256, slot_win 96, slot_valid 32,
                                                open_count 24, message_pre 6, message_win 3,
                                                message_rate 1
   grant FIFO                   84       84     changed: entry 76, read_gray 3, read_pointer
                                                2, write Gray code 2, ready 1; new: entry 76,
                                                pointer and Gray bit 3 on each side, the
                                                four synchronizer stages of bit 3
   record controllers           17       0      message_onu 8, message_valid 8, message_end 1
   registers (ID read data)     2        0      response_data[8], response_data[9]
   ===========================  =======  =====  =============================================

A netlist exported from the patched database matched the new netlist on
every register's next state and every output under the same random
patterns (6,768 registers), before any placement.

2. Placement, leaves and chains
===============================

The patch goes to the spine's west end, west of the second SRAM column
(0.86 to 85.07 um by 82.62 to 137.16 um), with every start cell locked.
Pulled to the centroid of its pins, it piled up round the FIFO and the
dispatcher, up to full rows in 5 um bins, and the first routing attempt
left 29,278 violations after its first pass. Spread to 55% in 4.32 um
bins, no bin stands over 63%, and the same pass left 11,490.

The 80 new mac_clk flops hang on ten leaf buffers of their own and the
four eq_clk flops on one. Each takes the drive whose sinks' mean arrival
comes nearest its reference leaf's at SS and FF (placement estimates).

.. table:: New leaves against their references (placement estimates)

   ====================  ===========  ==========  ==========  ==============  ==============
   Leaf                  Drive        SS (ps)     FF (ps)     Reference SS    Reference FF
   ====================  ===========  ==========  ==========  ==============  ==============
   eco_leaf_eq_clk_0     BUFx10 SL    517.8       414.8       517.1           414.3
   eco_leaf_mac_clk_0    BUFx10 SL    477.4       304.3       478.3           305.0
   eco_leaf_mac_clk_1    BUFx10 SL    478.6       304.9       478.3           304.9
   eco_leaf_mac_clk_2    BUFx12 SL    478.6       305.1       478.3           304.9
   ====================  ===========  ==========  ==========  ==============  ==============

The 78 new mac_clk scan flops are stitched into chain 8 ahead of
``u_grant_fifo.input_message[18]``, the chain's last cell, and the two new
eq_clk scan flops into the same chain ahead of
``gen_port[0].u_record_controller.store_record[0]``, the last eq_clk cell
before its lockup. Chain 8's top segment grows from 404 + 102 to
406 + 180 cells. The four new synchronizer stages stay plain DFFHQNx1,
off the chains.

3. Routing
==========

The start's wires stay. Nets whose pins the patch changed lose theirs
and are routed again, with incremental global routing and the flow's own
detailed routing attempts (``flow/stages/eco_route.tcl``).

In the incremental session the patch's new nets got no guides at all
when they were only taken off one pin and put back (3,398 of 3,974 nets
in the first try), so ``flow/eco/route.tcl`` makes each net without
wires anew inside the session. The second attempt stopped in its second
pass on a pin without access (DRT-1231), the scan enable of a statistics
flop on the 43-pin enable net that the new scan flops had joined. The
flow's retry took the wires of the 92 nets around it and started over.
Since this run the new scan flops take scan_en from an enable buffer of
their own.

A third trial placed the patch as commit 00a4f0c does (45%, no patch
cell in a bin with a start clock buffer or round a trunk with its own
routing rule). Its first two passes left 11,230 and 2,200 violations,
against 11,381 and 2,777, and 11,695 and 2,829, for r020's two attempts
on the 55% placement. It was still routing when this record was closed,
so whether the change cures r020's hot spot is not known yet.

4. Not run
==========

No trial reached the repair rounds on a patched database, so the repair,
fill, finish, GDS and view stages ran only on r018's unpatched top: the
function-mode round found nothing to mend there and routed nothing, the
start's 466,172 fillers went back but for 7,441 under a legalized patch
with no placement error, and the GDS and the nine views of r018's top,
made by the ECO's rules, came out equal to r018's GDS and read back.
