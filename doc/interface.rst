.. ============================================================================
.. interface.rst  Ports, registers and protocols of lce
.. ============================================================================

=====================
Cagayan-LCE Interface
=====================

1 Ports
=======

The block ``lce`` has three AXI4-Stream ports on ``clk``, a request and
acknowledge register port on ``cfg_clk``, and test ports. Each stream and
register-port output is driven by a flop, and each input is captured by a flop
of its clock before any logic beyond the handshake. The ports are listed in
the following table.

==============  ===  =====  ===========  =====================================================
Port            Dir  Width  Clock        Function
==============  ===  =====  ===========  =====================================================
``clk``         in   1                   core clock, 1.0 GHz
``rst_n``       in   1      async        core reset, active low
``cfg_clk``     in   1                   configuration clock, 250 MHz, asynchronous to ``clk``
``cfg_rst_n``   in   1      async        configuration reset, active low
``in_tdata``    in   128    ``clk``      input beat (samples or descriptor)
``in_tvalid``   in   1      ``clk``      input beat valid
``in_tuser``    in   1      ``clk``      1 on a descriptor beat
``in_tlast``    in   1      ``clk``      1 on a channel's last sample beat
``in_tready``   out  1      ``clk``      input beat taken
``x2_tdata``    in   64     ``clk``      four BF16 gate samples
``x2_tvalid``   in   1      ``clk``      gate beat valid
``x2_tlast``    in   1      ``clk``      1 on a channel's last gate beat (checked only)
``x2_tready``   out  1      ``clk``      gate beat taken
``out_tdata``   out  64     ``clk``      four BF16 results
``out_tvalid``  out  1      ``clk``      output beat valid
``out_tlast``   out  1      ``clk``      1 on a channel's last output beat
``out_tready``  in   1      ``clk``      output beat taken
``cfg_req``     in   1      ``cfg_clk``  access request
``cfg_write``   in   1      ``cfg_clk``  1 for a write, 0 for a read
``cfg_addr``    in   16     ``cfg_clk``  byte address
``cfg_wdata``   in   32     ``cfg_clk``  write data
``cfg_ack``     out  1      ``cfg_clk``  access done
``cfg_rdata``   out  32     ``cfg_clk``  read data, valid while ``cfg_ack`` is 1
``scan_en``     in   1      static       scan shift enable, 0 in ``func``
``test_mode``   in   1      static       test mode, 0 in ``func``
``scan_in``     in   9      see text     scan chain inputs
``scan_out``    out  9      see text     scan chain outputs
==============  ===  =====  ===========  =====================================================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``cfg_clk``. ``scan_out``
is driven low in the RTL and connected when the chains are stitched after
placement.

2 Streams
=========

2.1 Transfers
-------------

The streams follow the AMBA 4 AXI4-Stream Protocol Specification. A beat
transfers at a rising edge of ``clk`` at which valid and ready are both 1. The
block never waits for ``out_tready`` before raising ``out_tvalid``, and holds
``out_tdata`` and ``out_tlast`` while ``out_tvalid`` is 1 and ``out_tready``
is 0. The same is required of the sources of the input and x2 streams.

2.2 Input beats
---------------

A beat with ``in_tuser`` = 0 is a sample beat, laid out as follows. Sample 0
is the first in time.

===========================  =================
Bits of ``in_tdata``         Content
===========================  =================
16s + 15 : 16s (s = 0 to 3)  v sample s, BF16
64 + 16s + 15 : 64 + 16s     x1 sample s, BF16
===========================  =================

Beats with ``in_tuser`` = 1 are descriptor beats, taken as beat 0 and beat 1 of
a pair in turn. Their fields are given in the following table.

====  ===========  ========  ======================================================
Beat  Bits         Field     Format
====  ===========  ========  ======================================================
0     8i + 7 : 8i  P[i]      projection weight of hidden unit i (i = 0 to 15), INT8
1     15 : 0       decay     window decay, Q1.15 signed
1     25 : 16      taps      tap count, 1 to 512
1     127 : 26     reserved  must be 0
====  ===========  ========  ======================================================

A tap count of 0 or above 512 sets ERROR bit 0 (TAPS) and is used as 1 or 512.
A non-zero reserved field sets ERROR bit 1 (RESERVED) and is ignored.
``in_tlast`` = 1 on a descriptor beat sets ERROR bit 2 (DESC_LAST) and is
ignored. ERROR bits 0 and 1 are set when the pair is accepted.

2.3 Channels
------------

A channel is a descriptor pair followed by its sample beats, of which there is
at least one. The last sample beat carries ``in_tlast`` = 1. Pairs run one
channel ahead of samples, in the order D0 D1 S0 D2 S1 D3 S2 and so on, so the
filter of channel c + 1 is generated while channel c is convolved. A host may
send pairs less far ahead, at a cost in throughput, but never further (see the
Integration Notes, section 7). A pair may also come between the sample beats of
the channel before it.

A pair is accepted only while the generator is idle and the channel's spectrum
bank is free. Channel c uses spectrum bank c mod 2, which channel c - 2 frees
after its last pass 2. Until then beat 1 of the pair is not taken, and the
beats behind it wait. A channel's sample beats form half frames of 128 beats,
and a partial last half is padded with zeros. The channel's output has as many
beats as its input.

2.4 Gate and output beats
-------------------------

Output beat i of a channel carries results 4i to 4i + 3, result s in
``out_tdata[16s + 15:16s]``, and the channel's last output beat carries
``out_tlast`` = 1. Gate beat i of a channel, packed the same way, gates output
beat i (result s = x2 sample s times the filtered sample s, section 3.8 of the
Cagayan-LCE Specification). Gate beats are matched to output beats by count
alone. ``x2_tlast`` is checked, and ERROR bit 3 (X2_LAST) is set when it is 1
on a beat other than the channel's last or 0 on the last.

3 Registers
===========

3.1 Map
-------

The register file is in the ``clk`` domain and is reset by ``rst_n`` only. Its
registers are listed in the following table. Reads have no side effects.

=========================  ========  ======  =====  ============================================
Address                    Name      Access  Reset  Content
=========================  ========  ======  =====  ============================================
0x0000                     ID        RO      fixed  0x4C434500 + LANES (0x4C434502 at LANES = 2)
0x0004                     STATUS    RO      0      section 3.2
0x0008                     ERROR     RW1C    0      sticky error flags, section 3.3
0x000C                     CHANNELS  RO      0      channels completed, modulo 2^32
0x0010                     FRAMES    RO      0      frames completed, modulo 2^32
0x0100 + 4r (r = 0 to 19)  HIDDEN_W  RW      0      hidden weights, section 3.4
=========================  ========  ======  =====  ============================================

A channel or frame is completed when its last output beat is taken, and the
count follows within 2 ``clk`` cycles. Any other address reads 0, ignores a
write and sets ERROR bit 6 (ADDRESS). A write to a read-only register is
ignored.

3.2 STATUS
----------

The STATUS bits are given in the following table. Bits 31:4 read 0.

===  ==========================================================
Bit  Meaning
===  ==========================================================
0    generator busy (a filter is being generated)
1    the taps of a generated filter wait in the spare spectrum
     bank for their filter transform
2    a channel is in progress, from the start of its filter
     transform until its last output beat is taken
3    an output drain is active
===  ==========================================================

3.3 ERROR
---------

Each ERROR bit is set by the event in the following table and stays set until a
write with a 1 in that bit clears it. Bits 31:7 read 0.

===  =========  ===============================================================
Bit  Name       Set when
===  =========  ===============================================================
0    TAPS       a pair with a tap count of 0 or above 512 is accepted
1    RESERVED   a pair with non-zero reserved bits is accepted
2    DESC_LAST  a descriptor beat carries ``in_tlast`` = 1
3    X2_LAST    ``x2_tlast`` does not mark exactly the channel's last gate beat
4    NONFINITE  an entry product is infinite or NaN
5    OVERFLOW   an output result converts to infinity before gating
6    ADDRESS    a register access uses an unmapped address
===  =========  ===============================================================

Each flag is set before the first output beat that its event affects is
offered, and TAPS, RESERVED and DESC_LAST before the first output beat of their
channel.

3.4 HIDDEN_W
------------

The 20 HIDDEN_W registers hold the 80 INT8 hidden weights W[w], w = 5i + k for
hidden unit i (0 to 15) and feature k (0 to 4). Weight w is byte w mod 4 of
register w div 4, and byte 0 is bits 7:0. The weights reset to 0, so the host
must program them before the first descriptor pair after each core reset.

4 Register port
===============

An access is a four-phase handshake on ``cfg_clk``. The host's steps are
listed in the following table.

====  ======================================================================
Step  Host action
====  ======================================================================
1     drive ``cfg_addr``, ``cfg_write`` and, for a write, ``cfg_wdata``, and
      raise ``cfg_req``, holding all of them until ``cfg_ack`` is 1
2     wait for ``cfg_ack`` = 1, and take ``cfg_rdata`` for a read
3     drop ``cfg_req``
4     wait for ``cfg_ack`` = 0, after which the next access may start in the
      next ``cfg_clk`` cycle
====  ======================================================================

The front end captures the write flag, address and data when an access starts
and keeps them until the core has seen the request fall. The core performs the
access before the acknowledge is raised, so a write has taken effect when
``cfg_ack`` rises. At the rated clocks ``cfg_ack`` rises within 8 ``cfg_clk``
cycles of ``cfg_req``, and falls within 3 cycles of ``cfg_req`` falling, except
for a write held as section 5 states and across a reset. ``cfg_ack`` and
``cfg_rdata`` change only at rising edges of ``cfg_clk``, except that
``cfg_rst_n`` forces ``cfg_ack`` low at once.

5 Concurrent requests
=====================

The following table gives the outcome wherever two requests meet on one
register or resource. Where it says that the order is free, either outcome is
correct.

+------------------------------------+------------------------------------------------------------------+
| Case                               | Outcome                                                          |
+====================================+==================================================================+
| HIDDEN_W write while a filter is   | The write is held unacknowledged until the filter's last tap is  |
| being generated                    | written, then performed. The filter in generation uses the old   |
|                                    | weights throughout.                                              |
+------------------------------------+------------------------------------------------------------------+
| Held HIDDEN_W write and a waiting  | The write is performed first and applies to the waiting pair's   |
| pair when the filter ends          | filter.                                                          |
+------------------------------------+------------------------------------------------------------------+
| HIDDEN_W write and a pair reaching | The order is free. A write applies to the filters of all pairs   |
| an idle generator together         | accepted after it is performed, so a host that waits for         |
|                                    | ``cfg_ack`` before sending the pair gets the new weight.         |
+------------------------------------+------------------------------------------------------------------+
| HIDDEN_W read, or any other        | Performed at once, with the register's current value.            |
| access, while a filter is being    |                                                                  |
| generated                          |                                                                  |
+------------------------------------+------------------------------------------------------------------+
| ERROR event and a write clearing   | The bit stays set.                                               |
| the same bit in one cycle          |                                                                  |
+------------------------------------+------------------------------------------------------------------+
| Read of CHANNELS or FRAMES as it   | The order is free. The old or the new count is returned.         |
| counts                             |                                                                  |
+------------------------------------+------------------------------------------------------------------+
| Pair with the generator busy or    | Beat 0 is taken, and beat 1 waits with ``in_tready`` low until   |
| its spectrum bank not free         | both are free. The beats behind it wait.                         |
+------------------------------------+------------------------------------------------------------------+
| Sample beats while pass 1 reads    | The beats wait with ``in_tready`` low until the read ends. A new |
| the frame store                    | half also waits until the ring half that it overwrites is no     |
|                                    | longer needed.                                                   |
+------------------------------------+------------------------------------------------------------------+
| Drain and pass 1 of the next       | The drain goes first. Pass 1 stalls before it writes into a slot |
| transform on one bank slot         | that has not been drained.                                       |
+------------------------------------+------------------------------------------------------------------+
| Generator and frame passes         | They do not share a spectrum bank. The filter transform reads    |
|                                    | the spare bank only after the generator has finished.            |
+------------------------------------+------------------------------------------------------------------+
| Gate beat before its output beat   | It is taken into a small buffer, after which ``x2_tready`` stays |
|                                    | low until output beats are formed.                               |
+------------------------------------+------------------------------------------------------------------+
| Gate beat after its output beat is | The output beat waits with ``out_tvalid`` low. The drain, then   |
| ready                              | pass 1, then the input stall in turn, and no data is lost.       |
+------------------------------------+------------------------------------------------------------------+
| Gate beat with a mismatched        | ERROR bit 3 is set, and the beat gates its output beat as usual. |
| ``x2_tlast``                       |                                                                  |
+------------------------------------+------------------------------------------------------------------+
| ``out_tready`` low                 | The output beat is held, and the drain and pass 1 stall as       |
|                                    | above.                                                           |
+------------------------------------+------------------------------------------------------------------+

6 Resets
========

6.1 Core reset
--------------

``rst_n`` may be asserted at any time and must stay asserted for at least
four ``cfg_clk`` periods (16 ns). Its effects are given in the following
table.

+------------------------------------+------------------------------------------------------------------+
| Item                               | Outcome of ``rst_n`` alone                                       |
+====================================+==================================================================+
| ``in_tready``, ``x2_tready``,      | Low at once, before the next edge of ``clk``. No beat transfers  |
| ``out_tvalid``                     | until the reset has been released.                               |
+------------------------------------+------------------------------------------------------------------+
| Channel state                      | Discarded: frame store contents, descriptors, filters, spectra,  |
|                                    | drains, errors and counters. HIDDEN_W reads 0.                   |
+------------------------------------+------------------------------------------------------------------+
| Output beats                       | Beats taken before the reset stand. The rest of the interrupted  |
|                                    | channels is lost.                                                |
+------------------------------------+------------------------------------------------------------------+
| Restart                            | The host restarts all three streams, the input from D0 D1 S0 and |
|                                    | the gate stream from beat 0 of the first channel.                |
+------------------------------------+------------------------------------------------------------------+
| Register request not yet performed | Waits unacknowledged and is performed after release.             |
+------------------------------------+------------------------------------------------------------------+
| Acknowledge in flight to the       | ``cfg_ack`` may still rise within the two-cycle synchronizer     |
| ``cfg_clk`` side                   | window, with the data read before the reset.                     |
+------------------------------------+------------------------------------------------------------------+
| Acknowledge not yet raised         | ``cfg_ack`` stays low while the reset is seen on the ``cfg_clk`` |
|                                    | side. The request, still held, is performed again after release. |
+------------------------------------+------------------------------------------------------------------+
| ``cfg_ack`` already 1              | Stays 1 until the host drops ``cfg_req``, then falls as usual.   |
+------------------------------------+------------------------------------------------------------------+

A read across a core reset therefore returns either the value before the
reset or the value after it. A write across a core reset is performed before
it, after it, or both, and a write performed only before it is cleared by the
reset.

6.2 Configuration reset
-----------------------

``cfg_rst_n`` may be asserted at any time and must stay asserted for at least
four ``cfg_clk`` periods. It leaves the streams, the register file and all
channel state alone. Its effects on the register port are given in the
following table.

+------------------------------------+------------------------------------------------------------------+
| Item                               | Outcome of ``cfg_rst_n`` alone                                   |
+====================================+==================================================================+
| ``cfg_ack``                        | Low at once.                                                     |
+------------------------------------+------------------------------------------------------------------+
| Request                            | The front end's request flop is cleared, and the core sees the   |
|                                    | request fall.                                                    |
+------------------------------------+------------------------------------------------------------------+
| Request still high at release      | Performed as a new access.                                       |
+------------------------------------+------------------------------------------------------------------+
| Access not yet performed           | Abandoned, including a HIDDEN_W write held for the generator.    |
+------------------------------------+------------------------------------------------------------------+
| Access already performed           | Stands, and the core completes its side of the handshake.        |
+------------------------------------+------------------------------------------------------------------+
| Captured write flag, address and   | Not reset. They are kept until the core has seen the request     |
| data                               | fall, so no register is written with another access's address or |
|                                    | data.                                                            |
+------------------------------------+------------------------------------------------------------------+

The host cannot tell whether an interrupted access was performed, and repeats
it if it must. Note that a repeated ERROR write also clears a flag set in
between.

6.3 After a reset
-----------------

A stream beat presented in the first ``clk`` cycle after ``rst_n`` rises is
held until its ready is 1 and then taken normally. A register request raised
in the first ``cfg_clk`` cycle after either reset is released is performed
normally, after any handshake that the core is still completing.
