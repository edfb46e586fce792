.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour at the boundary
.. ----------------------------------------------------------------------

==============================
Lantana-EQ interface datasheet
==============================

1. Overview
===========

Lantana-EQ (top module ``lantana_eq``) equalizes the upstream bursts of eight
50G-PON ports. Each port has one lane partition (``eq_lane``) that takes 22
five-bit samples per eq_clk cycle from its front end, equalizes them with a
feed-forward equalizer (FFE) and a one-tap decision-feedback equalizer (DFE),
adapts its taps with a block sign-sign LMS unit and delivers 22 decisions per
cycle to the upstream FEC. The top stores the taps and timing phase of every
ONU in one 256x64 SRAM per port, loads them into the lane when the MAC opens a
window, and writes them back when the window closes, as described in
*MAC-assisted DSP Architecture for 50G TDM-PON Upstream Triple-Rate
Reception*, Section 2.

This document specifies what is seen at the ports and registers. Every number
that verification needs is given here once. The parameter ``FFE_TAPS`` (4 to 6,
set to 4) is the number of FFE taps.

2. Clocks and resets
====================

The clocks below are all mutually asynchronous. adc_clkN has the period of
eq_clk but an unknown phase that moves slowly, by less than one eq_clk period
within a burst.

.. table:: Clocks

   ===========  ========  ===============================================
   Clock        Period    Clocks
   ===========  ========  ===============================================
   eq_clk       0.884 ns  lane datapath, record path, dispatcher, registers
   adc_clk0-7   0.884 ns  write side of lane N's elastic buffer
   mac_clk      1.286 ns  grant interface, write side of the grant FIFO
   hclk         2.5 ns    AHB-Lite slave
   ===========  ========  ===============================================

Every reset pin is active low and may be asserted at any time. The registers
of its domain take it through a two-stage synchronizer, so that they enter and
leave reset together on their own clock. The eq_clk reset is delivered
through matched register stages, so that every eq_clk register of the lanes
and the top enters and leaves reset in the same cycle. Its synchronizer
asserts at once, so the eq_clk logic enters reset on the third eq_clk rising
edge after eq_rst_n falls. The released reset reaches the eq_clk logic 5
eq_clk cycles after the first eq_clk edge that samples eq_rst_n high (2
synchronizer stages and 3 distribution stages). A reset must be held low for
at least 10 eq_clk, 40 adc_clkN, 20 mac_clk or 5 hclk cycles before it is
released.

grant_ready falls as soon as mac_rst_n or eq_rst_n falls, without waiting for
mac_clk. After eq_rst_n it falls within 618.7 ps, and after mac_rst_n within
291.1 ps (slow corner, routed top of r024), well before the eq_clk logic
enters reset, so no message is handshaked while the logic behind the grant
port is in reset. A message handshaked at a mac_clk edge inside that delay is
lost with the FIFO's contents. adc_rstN_n holds lane N's read side through an
eq_clk synchronizer even while adc_clkN is stopped.

The effect of each reset alone is listed below. While the logic behind a port
is in reset, the port accepts nothing.

.. table:: Reset of one domain alone

   ===========  ===================================================================
   Reset        Effect
   ===========  ===================================================================
   eq_rst_n     Every eq_clk register returns to its reset value: lanes, staged
                records, snapshots, dispatcher, statistics and control registers.
                Both sides of every crossing are reset, so the grant FIFO is
                emptied and every elastic buffer is emptied. After release, each
                record controller writes zero to all 256 records (256 cycles);
                grant_ready is low from the fall of eq_rst_n until all eight
                have finished, and AHB record accesses wait until then. An AHB transfer waiting for the eq_clk side,
                and every transfer started while the eq_clk logic is in reset,
                ends with an ERROR response (Section 7.4).
   adc_rstN_n   Lane N's elastic buffer is emptied on both sides and samples are
                ignored. A burst that lane N was reading ends as if an end entry
                had been read (Section 4.2). Other lanes are not affected.
   mac_rst_n    The grant FIFO is emptied on both sides and grant_ready is low.
                Messages already dispatched are completed. Messages in the FIFO
                are lost.
   hresetn      The hclk side of the AHB bridge and the eq_clk side of its
                handshake are reset. A transfer in its data phase is abandoned;
                whether its write takes effect is free. A transfer whose address
                phase is sampled on the first or second hclk rising edge after
                hresetn rises ends with ERROR. Registers and records keep their
                values.
   ===========  ===================================================================

Each crossing resets both of its sides when either domain is reset. The other
domain's reset is brought across by a two-stage synchronizer.

A port that is not used may keep adc_clkN stopped with adc_rstN_n held low.
The other ports are not affected.

3. Ports
========

3.1 Top level
-------------

The top-level ports are listed below. N runs from 0 to 7.

.. table:: lantana_eq ports

   ===================  =====  ===  =========  =========================================
   Port                 Width  Dir  Clock      Function
   ===================  =====  ===  =========  =========================================
   eq_clk               1      in              equalizer clock
   eq_rst_n             1      in              eq_clk domain reset
   adc_clkN             1      in              sample clock of port N
   adc_rstN_n           1      in              adc_clkN domain reset
   smpN_data            110    in   adc_clkN   22 samples, sample i in bits 5i+4:5i
   smpN_valid           1      in   adc_clkN   word valid
   smpN_first           1      in   adc_clkN   first word of a burst
   smpN_phase           7      in   adc_clkN   current sampling phase of the front end
   phsN_data            7      out  eq_clk     timing phase for the next burst
   phsN_valid           1      out  eq_clk     one-cycle strobe, apply phsN_data
   decN_data            22     out  eq_clk     22 decisions, decision i in bit i
   decN_valid           1      out  eq_clk     decision word valid
   mac_clk              1      in              grant clock
   mac_rst_n            1      in              mac_clk domain reset
   grant_valid          1      in   mac_clk    message valid
   grant_ready          1      out  mac_clk    message accepted when both are high
   grant_end            1      in   mac_clk    0 open, 1 close
   grant_port           3      in   mac_clk    port number
   grant_onu            8      in   mac_clk    ONU ID, record address
   grant_rate           1      in   mac_clk    0 for 24.8832 Gb/s, 1 for 12.4416 Gb/s
   grant_pre            6      in   mac_clk    preamble length in 22-symbol words
   hclk                 1      in              AHB clock
   hresetn              1      in              hclk domain reset
   hsel                 1      in   hclk       AHB-Lite slave select
   haddr                16     in   hclk       byte address
   htrans               2      in   hclk       transfer type
   hwrite               1      in   hclk       write
   hsize                3      in   hclk       transfer size
   hwdata               32     in   hclk       write data
   hready               1      in   hclk       bus ready
   hreadyout            1      out  hclk       slave ready
   hresp                1      out  hclk       0 OKAY, 1 ERROR
   hrdata               32     out  hclk       read data
   scan_en              1      in              scan shift enable, 0 in function
   scan_in              16     in              scan chain inputs
   scan_out             16     out             scan chain outputs
   ===================  =====  ===  =========  =========================================

Samples are 5-bit two's complement. Sample 0 is the earliest in time. The
decision for a sample is 1 when the equalized symbol is +1 and 0 when it is -1.

3.2 Lane partition
------------------

The lane uses the same names without the port number. Its eq_rst_n is
synchronous and comes from the top's last matched reset stage. The record
interface, control inputs and event outputs are listed below.

.. table:: eq_lane ports beyond the top-level names

   ============== =====  ===  ===============================================
   Port           Width  Dir  Function
   ============== =====  ===  ===============================================
   ld_valid       1      in   a fetched record, one-cycle strobe
   ld_record      64     in   record as read from the SRAM
   ld_onu         8      in   ONU of the window
   ld_rate        1      in   rate of the window
   ld_pre         6      in   preamble length of the window in words
   ld_win         3      in   window number
   end_valid      1      in   a close message, one-cycle strobe
   end_onu        8      in   ONU of the close
   end_win        3      in   window number of the close
   st_valid       1      out  write-back request, one-cycle strobe
   st_record      64     out  record to write
   st_onu         8      out  record address
   cfg_enable     1      in   lane enable
   cfg_mu_train   4      in   training step shift, 0 to 8
   cfg_mu_track   4      in   tracking step shift, 0 to 8
   cfg_amp        8      in   reference amplitude A
   stat_words     1      out  a decision word was delivered
   stat_pre_err   5      out  preamble symbol errors in this cycle's word
   stat_no_record 1      out  a burst started with no staged record
   stat_overflow  1      out  elastic buffer overflow event
   stat_underflow 1      out  elastic buffer underflow event
   stat_drop      1      out  a message was dropped or did not match
   scan_in        2      in   scan chain inputs
   scan_out       2      out  scan chain outputs
   ============== =====  ===  ===============================================

4. Sample path
==============

4.1 Bursts
----------

A burst is a run of words with smpN_valid high, the first of which has
smpN_first high. smpN_valid must be low for at least two adc_clkN cycles
between bursts. Words with smpN_valid high that are not preceded by a first
word are discarded. At 24.8832 Gb/s every word holds 22 symbols. At
12.4416 Gb/s every word holds 11 symbols in samples 0 to 10, and samples 11 to
21 are ignored. The rate of a burst is the rate of the record that the burst
applies (Section 6).

4.2 Elastic buffer
------------------

Each lane has an eight-entry elastic buffer between adc_clkN and eq_clk. The
write side writes one entry for every valid word, and one end entry in the
cycle after smpN_valid falls. It makes no full test. The read side computes
the fill from the synchronized Gray write pointer. While idle, it starts
reading when it sees at least 2 entries. It then reads one entry per cycle
until it reads an end entry, and returns to idle. The true fill therefore
settles near 4 entries.

.. table:: Elastic buffer events

   ==========  =====================================================================
   Event       Condition
   ==========  =====================================================================
   overflow    the fill seen by the read side rises from 4 or less to 5 or more
   underflow   the read side is reading a burst and sees no entry; it counts one
               event and returns to idle, and the burst continues when 2 entries
               are seen again
   ==========  =====================================================================

An overflow means that entries may have been overwritten. Decisions of such a
burst are not specified beyond their count of words. Note that in a burst with
no underflow the read side delivers one entry per eq_clk cycle, so words enter
the equalizer in consecutive cycles at 24.8832 Gb/s and every second cycle at
12.4416 Gb/s, but for a flush word, which follows the last full word in the
next cycle.

4.3 Word packer
---------------

At 24.8832 Gb/s each entry is one 22-symbol word. At 12.4416 Gb/s two
consecutive entries are packed into one word, the first entry's symbols in
positions 0 to 10 and the second's in 11 to 21. At the end entry the packer
emits one last word. It is the held half word followed by 11 zero pad symbols
if a half word is held, and otherwise a flush word of 22 zero symbols. Pad and
flush symbols are not burst symbols. They pass through the equalizer, but they
are excluded from LMS updates and counters, and their decisions are delivered
as 0.

A burst with L burst symbols therefore has ``ceil(L / 22) + 1`` equalizer words
when L is a multiple of 22, and ``ceil(L / 22)`` words otherwise. Word j of a
burst holds burst symbols 22j to 22j+21.

5. Equalizer
============

5.1 Framing
-----------

Let x(n) be burst symbol n, with x(n) = 0 for n < 0 and for pad and flush
symbols. The FFE output lags the input by one symbol. Output position p of word
j is burst symbol ``s = 22j + p - 1``. Position 0 of word 0 (s = -1) is not a
burst symbol. A symbol is *real* when it is a burst symbol (0 <= s < L).

5.2 FFE
-------

Taps c(0) to c(FFE_TAPS-1) are 8-bit two's complement with 6 fraction bits
(1.0 is 64). The main cursor is tap 1.

.. code-block:: text

   y(s) = floor( sum_{k=0}^{FFE_TAPS-1} c(k) * x(s + 1 - k) / 16 )

y is an 11-bit signed value, in which a symbol of amplitude a under the default
taps (c(1) = 64, others 0) reads 4a.

5.3 DFE
-------

The DFE tap b is 8-bit two's complement on the scale of y. With d(s) = +1 or -1
the decision for symbol s:

.. code-block:: text

   z(s) = y(s) - b * d(s - 1)
   d(s) = +1 if z(s) >= 0, else -1

d(-2), the decision carried into position 0 of word 0, is -1. Within a burst
the decision of the last position of word j feeds position 0 of word j+1,
including pad and flush symbols. The decision on the last symbol of a word is
used for the first symbol of the next word in the next eq_clk cycle, so the
DFE runs at one word per cycle.

5.4 Preamble
------------

The preamble is the PRBS-7 sequence of x^7 + x^6 + 1. A 7-bit state starts at
all ones at burst symbol 0. Bit q(s) is the most significant state bit, and the
state then shifts left with the exclusive OR of its two most significant bits
entering at the bottom. The reference symbol is r(s) = +1 for q(s) = 1 and -1
otherwise. The preamble covers burst symbols 0 to 22P - 1, where P is the
preamble length of the applied record (ld_pre).

5.5 LMS
-------

For each real symbol s, the error against the reference amplitude A
(cfg_amp) is

.. code-block:: text

   e(s) = z(s) - A * t(s),  t(s) = r(s) within the preamble, d(s) after it
   sgn(v) = +1 if v >= 0, else -1

Each tap has a 16-bit signed accumulator whose top 8 bits are the tap, so
each tap has 8 fraction bits below it. Word j of a burst gives one update for
each tap, summed over its real positions:

.. code-block:: text

   Sk = sum sgn(e(s)) * sgn(x(s + 1 - k))        for k = 0 .. FFE_TAPS-1
   Sb = sum sgn(e(s)) * d(s - 1)
   acc_c(k) = sat16( acc_c(k) - Sk * 2^(8 - mu) )
   acc_b    = sat16( acc_b    + Sb * 2^(8 - mu) )

mu is cfg_mu_train for a word whose position 1 lies in the preamble (j < P),
and cfg_mu_track otherwise. sat16 clamps to -32768 to 32767. A burst loads
each accumulator with its tap value times 256 at its first word. cfg_amp,
cfg_mu_train and cfg_mu_track are sampled at each burst's first word.

The update computed from a word is used by every word of the same burst that
enters the equalizer 10 or more eq_clk cycles after it, for c and b alike. In
a burst with no underflow this is 10 words later at 24.8832 Gb/s and 5 words
later at 12.4416 Gb/s. The architecture limit is 11 cycles.

5.6 Decisions out
-----------------

The decision output realigns the decisions to input words, so decision word j
holds d(22j) to d(22j+21) in bits 0 to 21. Each equalizer word that carries at
least one real symbol gives one decision word, and a flush word gives none.
decN_valid is high for exactly one cycle per decision word. Bits of symbols
that are not real are 0. Decision words leave in order. A word leaves once the
next equalizer word of the burst has been decided, or at once if it is the
last word. The FEC takes the burst length from the MAC's burst map.

6. Records and windows
======================

6.1 Record format
-----------------

A record is one SRAM word at address ONU ID. Its format does not depend on
FFE_TAPS.

.. table:: Record format

   ======  ====================================================================
   Bits    Field
   ======  ====================================================================
   63      valid; 0 loads the default taps (c(1) = 64, other taps and b zero)
   62:56   timing phase
   55:48   DFE tap b
   47:0    FFE taps, c(k) in bits 8k+7:8k; taps at or above FFE_TAPS are 0
   ======  ====================================================================

6.2 Messages
------------

The MAC sends an open (grant_end 0) before each window and a close (grant_end
1) when the window ends. On each port the MAC sends every close no earlier
than its burst's first word reaches the sample pins, and at least 15 eq_clk
cycles before the port's next burst's first word reaches them. On each port
the MAC closes every window that it opens, in the order opened, and may open a
window before the previous one has closed. An open may lead its burst by one
window at most, so the next open after that waits for the close of the
previous window. A window lasts at least 32 eq_clk cycles at the pins, from
the close of the port's previous window, or its own open if that is later, to
its own close. The dispatcher numbers each port's opens modulo 8 and keeps the
four newest open windows of each port. A close takes the number of the oldest
open window of its ONU on that port and ends it. A close that matches no open
window (after an eq_clk reset, say) is passed on with a number that no open
window holds, so the lane drops and counts it and the closes behind it keep
their numbers. An open into four open windows retires the oldest, which was
never closed.

An open fetches the record of grant_onu from the port's SRAM and stages it in
the lane with the window's rate, preamble length and number. A close passes to
the lane with the same latency as a fetch, so each lane sees its loads and
closes in message order. A record is staged within 14 eq_clk cycles of the
message's handshake at the pins when no AHB access is waiting. An open
handshaked 15 or more eq_clk cycles before its burst's first word reaches the
sample pins is applied to that burst.

Messages cross into eq_clk through an eight-entry grant FIFO, from which the
dispatcher takes one message per eq_clk cycle. grant_ready is registered and
counts a message as held from its handshake until the read pointer that frees
its entry is seen back in mac_clk. That round trip takes about 6 mac_clk
cycles: the input register, the write pointer, two eq_clk synchronizer
stages, the read pointer, two mac_clk synchronizer stages and grant_ready
itself. Eight entries cover the round trip, so grant_ready stays high when the
MAC sends a message in every mac_clk cycle. The FIFO thus sustains one message
per mac_clk cycle, which is the most that the handshake can carry. grant_ready
is low only during a reset, for a few cycles after its release, and while the
records are cleared (Section 2).

Eight ports that all run windows of 32 eq_clk cycles need two messages per
window on each port. That is 0.5 messages per eq_clk cycle, or 0.73 per
mac_clk cycle.

6.3 Stage and bursts
--------------------

The lane stages up to two records, consumed in order. An open that finds both
entries full is dropped and counted (stat_drop). At a burst's first word the
lane applies the head record. With lane enable low at the first word, the
whole burst is discarded, no record is consumed and statistics counter 4 does
not count it. With no record staged the burst runs at 24.8832 Gb/s with the
default taps and no preamble, is counted (stat_no_record), and is never
written back.

When the burst's last word has updated the taps, the lane takes a snapshot of
the applied window: its ONU, window number, taps and b, and the smpN_phase of
the burst's last data word. The snapshot record has valid set. Every staged
record of the same ONU is then replaced by the snapshot, and so is every record
of that ONU loaded later with window number w+1 or w+2, where w is the
snapshot's window. This covers an open that leads the close of the same ONU's
previous window, and a fetch that reads the SRAM before the write-back lands.
The snapshot is kept until the next one is taken. A burst with no record takes
no snapshot.

The snapshot is taken about 10 eq_clk cycles after the burst's end entry is
read. A burst of the same ONU whose first word is read before that starts from
the record staged at its open, and the earlier window is still written back.
The MAC therefore leaves at least 16 eq_clk cycles between two bursts of one
ONU on one port when the second must start from the first one's taps.

6.4 Close outcomes
------------------

A close carries its window number w and ONU o. It is resolved as below, in
this order.

.. table:: Close outcomes

   ==================================================  ==========================================
   Condition                                           Outcome
   ==================================================  ==========================================
   the snapshot is of window w and ONU o               write-back of the snapshot (st_valid)
   window w of ONU o applied, snapshot not yet taken   write-back when its snapshot is taken
   a staged record is of window w and ONU o            the record is removed (silent ONU); stat_drop
   any other                                           dropped; stat_drop
   ==================================================  ==========================================

A write-back stores the snapshot at address o. Only one write-back is made per
window. A close acts only on what stands when it arrives: window numbers repeat
after eight opens, so a later burst of the same ONU and window number is not
closed by an earlier close.

6.5 Timing phase
----------------

phsN_data and phsN_valid change only while no burst is being read, and a burst
that is discarded because the lane is disabled counts as being read. Then, every
time the head of the stage changes (a record enters an empty stage, the head is
consumed or removed and another follows, or the head is replaced by a
snapshot), phsN_data takes the head record's phase and phsN_valid is high for
one cycle. A change that leaves the stage empty gives no strobe. The phase is
taken from bits 62:56 whatever the valid bit. A head that changes during a
burst is presented after the burst's end entry is read. A strobe that would
fall while a burst is read waits until its end entry is read and shows the
head as it then stands, or none if the stage is then empty. That strobe is
raised less than 8 eq_clk cycles after the burst's last word reaches the
sample pins (6 to 7 with no phase movement), so it is sampled high less than 9
cycles after it. The next burst's phase is therefore certain to reach the
front end before that burst's first word only when 8 or more idle adc_clkN
cycles separate them.
The front end applies the phase when phsN_valid is high.
A record that enters the stage of an idle lane appears on phsN_data with its
phsN_valid strobe 2 eq_clk cycles later.

6.6 Record hazards
------------------

.. table:: Requests that meet on one record

   ==========================================  =======================================================
   Case                                        Outcome
   ==========================================  =======================================================
   back-to-back windows of one ONU             the second window starts from the first window's
                                               snapshot, whatever the order of close and open
   close that does not match                   dropped and counted; nothing is written
   two opens before a burst                    staged in order; a third is dropped and counted
   write-back and AHB write, same record       served in arbiter order, the later write wins; the
                                               order is free while the port is granted
   64-bit record on the 32-bit bus             low-word write held, high-word write commits both;
                                               low-word read holds the high half
   SRAM contents at power-up                   all records cleared after every eq_clk reset
   ==========================================  =======================================================

The SRAM arbiter gives each cycle to a fetch first, then a write-back, then an
AHB access.

7. Register map
===============

7.1 Transfers
-------------

The slave takes 32-bit single transfers (hsize 2, haddr[1:0] 0). htrans NONSEQ
and SEQ are treated alike. The data phase has wait states while the eq_clk side
serves the request. A transfer of another size, an unaligned address or an
unmapped address ends with the two-cycle ERROR response and has no effect.
Writes to read-only registers are ignored with OKAY. hrdata is 0 for writes and
errors.

7.2 Map
-------

.. table:: Address map (haddr)

   ===============================  =============  ===========================================
   Address                          Access         Register
   ===============================  =============  ===========================================
   0x0000                           RO             ID: 0x4C45_02xx, FFE_TAPS in bits 7:0
   0x0004                           RO             STATUS: bit 0 records being cleared
   0x0100 + 4N                      RW             CTRL of port N
   0x1000 + 0x100N + 8i             RW (clear)     statistics counter i of port N, bits 31:0
   0x1000 + 0x100N + 8i + 4         RW (clear)     statistics counter i of port N, bits 47:32
   0x8000 + 0x800N + 8o             RW             record o of port N, bits 31:0
   0x8000 + 0x800N + 8o + 4         RW             record o of port N, bits 63:32
   ===============================  =============  ===========================================

Bits 15:8 of ID hold the revision, 0x02. With FFE_TAPS at 4 the ID reads
0x4C45_0204.

The fields of CTRL are listed below.

.. table:: CTRL fields

   =======  ============  =====  ================================================
   Bits     Field         Reset  Function
   =======  ============  =====  ================================================
   0        enable        1      lane enable
   7:4      mu_train      3      training step shift; a write above 8 stores 8
   11:8     mu_track      7      tracking step shift; a write above 8 stores 8
   23:16    amp           40     reference amplitude A, unsigned
   =======  ============  =====  ================================================

Other CTRL bits read 0.

7.3 Statistics
--------------

Each port has eight 48-bit counters that wrap modulo 2^48.

.. table:: Statistics counters

   ===  ============================================================
   i    Counts
   ===  ============================================================
   0    opens dispatched to the port
   1    write-backs (windows stored)
   2    decision words delivered
   3    real preamble symbols whose decision differs from r(s)
   4    bursts that started with no staged record
   5    elastic buffer overflow events
   6    elastic buffer underflow events
   7    dropped or unmatched messages (Section 6.3 and 6.4)
   ===  ============================================================

Counters 5 and 6 count buffer events whatever the lane enable.

A read of bits 31:0 returns them and holds bits 47:32 of the same counter. A
read of bits 47:32 returns the held value in bits 15:0, whatever the counter
address. A write to either half clears the counter. An event in the cycle of
the clear is not counted.

7.4 Records
-----------

A write of bits 31:0 is held and does not reach the SRAM. A write of bits
63:32 writes the record that it addresses with the held low half. A read of
bits 31:0 reads the record from the SRAM and holds bits 63:32. A read of bits
63:32 returns the held value, whatever the record address. The record write
hold, the record read hold and the counter hold of Section 7.3 are separate
registers, each shared by all ports. Record accesses wait while the records
are being cleared.

7.5 Reset during a transfer
---------------------------

When eq_rst_n is asserted, only the hclk side's request toggle and acknowledge
synchronizer are reset. A transfer waiting for the eq_clk side ends with
ERROR, and so does every transfer started before the hclk side sees the eq_clk
reset released from the last matched reset stage. No transfer is repeated. The
first transfer after that completes normally.

8. Scan
=======

In shift mode scan_en is 1 and one test clock drives every clock pin. The top
has 16 chains. Chain 2k+j is a top segment followed by lane k's chain j. Scan
flops and lockup latches are inserted by the flow, so the RTL ties scan_out
to 0.
