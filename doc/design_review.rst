.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings, fixes and the tests that cover them
.. ----------------------------------------------------------------------

============================
Lantana-EQ design review
============================

1. Plan review
==============

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below was shown with a failing case, and the plan was changed for
each. The last column names the testbench run (``+test=NAME``) or the flow run
that covers it. A run that has not been made yet is marked as open.

.. table:: Findings of the plan review

   ====  ======================================  ========  ===========================================  ==========================================
   No.   Failing case                            Severity  Fix                                          Covered by
   ====  ======================================  ========  ===========================================  ==========================================
   R1    Elastic buffer reading at half full     high      Reads start at 2 entries seen, fill near 4;  workload: eight phase offsets including
         settles at 6 to 7 of 8 and the write              overflow and underflow judged on the read    0.95 period and a drift of one period,
         side drops words                                  side and counted                             no overflow, underflow or lost word
   R2    Back-to-back windows of one ONU fetch   high      Snapshot replaces staged and later loaded    latency: close-to-open spacing swept from
         the record before the write-back                  records of the same ONU                      -8 to +8 cycles
   R3    A close stores another ONU's taps       high      Closes carry ONU and window number; write-   windows, reset_eq: silent ONU, short
                                                           back only on a matching snapshot             guard, close after an eq_clk reset
   R4    Two opens before a burst overwrite a    medium    Two-entry stage consumed in order; a third   windows: two opens at different rates,
         single stage                                      open is dropped and counted                  third open dropped
   R5    AHB bridge under an eq_clk reset        high      Only the hclk request toggle and             reset_eq: reset during a waiting write
         returns OKAY or repeats a transfer                acknowledge synchronizer are reset; ERROR    and a waiting read, first transfer after
                                                           until the release is seen                    release
   R6    SRAM contents arbitrary at power-up     high      Every record cleared after each eq_clk       reset_eq and every run: SRAM model filled
                                                           reset while grants wait                      with random data at start
   R7    Preamble reference one symbol off       high      Preamble aligned to burst symbol 0 at        half_rate, isi_noise: zero preamble errors
                                                           output position 1; decisions realigned to    on a clean channel, last symbol at input
                                                           input words                                  position 21
   R8    32-bit statistics saturate in 3.8 s     medium    48-bit counters, low then high word with     ahb: counter read across a low-word carry,
                                                           the high half held, cleared by a write       and clear
   R9    Hold at the SRAM inputs takes the top   high      SRAM clock pins on tree nodes about 50 ps    r018: scripts/hold_by_corner.py on the
         over 8% of hold-buffer area                       ahead at FF; hold buffers budgeted by        final top, at most 0.56% of cell area
                                                           source                                       (FF, shift mode), 0.92% for all corners
                                                                                                        and modes (scripts/hold_buffers.py)
   R10   Static IR drop over the top's share     high      Bumps modelled as 16 um pads; 2.5% top and   r018: sign-off ir, top 1.329% (VDD) and
                                                           0.5% lane                                    1.637% (VSS) over the whole die, lane
                                                                                                        0.361% and 0.347%, sum 1.690% and 1.984%
                                                                                                        (scripts/ir_sum.py)
   R11   Top balanced to the lane abstract       high      Views from the routed lane, one corner per   r018: scripts/flat_timing.py at SS, TT
         misses hold at FF in flat timing                  session, no driving cell on the clock        and FF in both modes, boundary hold
                                                                                                        +19.0 ps at FF, skew 48.6 ps at SS
   R12   Lane starts placement at 59%, not 53%   medium    Lane sized from the scan netlist's area      flow/check_floorplan.py in CI: 52.8% at
                                                           over 0.53                                    the start of placement
   ====  ======================================  ========  ===========================================  ==========================================

2. Second review
================

A second reading of the plan and the requirements raised the cases below. Each
was worked against the design as built.

.. table:: Findings of the second review

   ====  ======================================  ========  ===========================================  ==========================================
   No.   Failing case                            Severity  Outcome                                      Covered by
   ====  ======================================  ========  ===========================================  ==========================================
   S1    A silent ONU leaves every later burst   high      Fixed. The dispatcher numbers each port's    windows: a silent window, then two windows
         one record behind                                 windows and a close removes the staged       each on its own record
                                                           record of its window
   S2    Sample hold signed off against the      high      Fixed in the flow. The lane's flow times     scripts/flat_timing.py: sample hold from
         internal clock arrival, not the pin               the earliest sample from the adc_clk pin,    the adc_clkN pin on every port at SS, TT
                                                           so hold repair delays the samples behind     and FF
                                                           the input buffers; sign-off keeps the
                                                           budget against the mean arrival
   S3    SRAM rotated by 90 degrees, which the   high      Fixed. SRAMs stand upright (R0 and MY) in a  flow/check_floorplan.py: orientations
         kit's gates do not allow                          54.5 um spine; outline derived again         R0, MX, MY or R180 only
   S4    A record staged long before the close   high      Fixed. At the snapshot every staged record   latency: open 100 cycles before the close
         keeps the old taps                                of the same ONU is replaced                  of the same ONU's window
   S5    The front end gets the next ONU's       medium    Fixed. The phase changes only between        latency: phase held during a burst with a
         phase during a burst                              bursts; phsN_valid strobes apply at once     second open, and shown after it
   S6    An odd half-rate burst loses its last   high      Fixed. An end entry flushes the held half    half_rate: odd entry counts, pad bits 0
         11 symbols                                        word with zero pad symbols
   S7    A burst that starts with the ONU and    medium    Fixed. A burst starts as closed only by a    windows: stale_close, ONU 11's window
         window of the port's last close is                close that arrives in its first cycle; the   number again after seven open windows of
         taken as closed: its record is stored             close registers, not reset, keep the last    ONU 51; gate-level runs from random
         at the snapshot and its real close is             close. Found on r016's final netlist         power-up states (r017)
         counted as a drop                                 (latency, one random power-up state)
   ====  ======================================  ========  ===========================================  ==========================================

3. Release 1.2 review
=====================

The plan review had judged that the grant FIFO cannot fill in steady state.
That is wrong at the datasheet's shortest window. Eight ports with windows of
32 eq_clk cycles need 0.73 messages per mac_clk cycle, while four entries,
which get a credit back only after a round trip of about 6 mac_clk cycles,
sustain about 0.65. This is listed among release 1.1's known weaknesses.
Release 1.2 gives the FIFO eight entries (specification, Section 11).

The plan of release 1.2, a functional ECO on release 1.1's routed top, was
reviewed in the same way before the change was made. The RTL change and the
rate arithmetic were found sound, and eight entries keep grant_ready high at
one message per mac_clk cycle. Each finding below was shown with a failing
case, and the plan was changed for each. Each row says what the ECO runs r019
to r022 covered. Release 1.2 is now built from its RTL at both levels
(specification, Section 11.3), because its repairs change the lane as well
as the top, so the ECO top is not signed off and the open part of E3 is not
pursued.

.. table:: Findings of the release 1.2 review

   ====  ======================================  ========  ===========================================  ==========================================
   No.   Failing case                            Severity  Fix                                          Covered by
   ====  ======================================  ========  ===========================================  ==========================================
   E1    Copying only the FIFO's cones leaves    high      The patch is every register whose            covered: r021's final top passed equiv
         the dispatcher's flat 4:1 read mux on             next-state function differs between the      (6,965 registers' next states) and rtl
         read_pointer[1:0]. Message 5 goes to              start netlist and the resynthesized RTL.     (6,841), with the patch of every register
         entry 4 and entry 0 is dispatched                 Where the start keeps a net for the FIFO     whose next state differs (521 rewired, 84
         again, so equiv fails. Copied in full,            head or the ID read data, only its driver    new); grant_rate passed at gate level on
         the dispatcher registers that read the            cone is replaced. The ECO stage writes the   it (0.727 messages per mac_clk cycle)
         FIFO head and the ID read data change             except list from the dead start cells
         too, and their dead start gates fail
         frozen
   E2    Making every new flop a scan flop puts  high      New synchronizer stages stay plain flops,    covered: in r021 the new synchronizer
         the new synchronizer stages on a                  listed and off the chains. New scan flops    stages are plain DFFHQNx1 off the chains,
         chain, which fails crossings and the              go ahead of each chain's existing last cell  2 new eq_clk scan flops stand ahead of
         scan swap check. A new entry flop                                                              chain 1's last cell and 78 mac_clk ones
         nearer the west edge becomes the                                                               ahead of chain 8's; sign-off's crossings
         mac_clk chain's last cell and takes                                                            check and the scan flush at the new chain
         the crossing entry of an input_message                                                         lengths passed on the final top
         bit
   E3    New flops on an existing mac_clk leaf   medium    New flops get leaf buffers of their own,     in part: r022's eleven new leaves came
         delay it at FF, so the untouched        to high   matched to the nearby leaf. Paths to and     within 1 ps of their references on
         synchronizer paths beside the FIFO                from the sinks of every changed clock net    placement estimates, hold passed in both
         miss shift-mode hold, unseen by a                 are timed and repaired in both modes at SS,  modes at every corner in sign-off (+6.0
         repair of the changed nets. The                   TT and FF. The mac_clk mean arrival is       ps), and setup at TT and FF. The mac_clk
         mac_clk mean arrival and the grant                reported before and after                    mean arrival rose from 485.2 to 497.6 ps
         port budgets move too                                                                          at SS. Setup at SS on the ECO top stayed
                                                                                                        at -32.6 ps (r022), on start paths
   E4    The rebuilt start can differ from       medium    Every object is found by query in the run.   covered: r020's rebuilt start equals
         release 1.1 (the grid stage gave                  The rebuilt start is compared with release   release 1.1 in all 33 recorded figures,
         different M6 slivers from one DEF in              1.1's recorded figures, and the build stops  and the same comparison rejects the start
         r013 and r014), so names assigned in              if they differ                               with one buffer moved (make check-start-
         the run differ and an except list                                                              bad)
         written by name fails hours into the
         run
   E5    The ID change alone fails the bench,    low       Datasheet, bench and RTL change together.    covered: the bench of eco/bench.patch
         which expects 0x4C45_0100, and the                The datasheet gives revision 0x02            expects 0x4C45_0200, and r021's gate-level
         datasheet still gives revision 0x01                                                            runs passed 24 of 24 on the synthesized
                                                                                                        and the final netlists
   ====  ======================================  ========  ===========================================  ==========================================
