.. ============================================================================
.. specification.rst  Function, arithmetic, floorplan and clocking of lce
.. ============================================================================

=========================
Cagayan-LCE Specification
=========================

1 Design
========

Cagayan-LCE is the long-convolution engine of an inference accelerator. The
block ``lce`` computes, one channel at a time,

::

    y = x2 · (h * (x1 · v))

where v, x1 and x2 are BF16 sample streams and h is a causal filter of up to
512 taps that the block generates itself. The entry products v · x1 are
rounded to BF16, converted to 16-bit block floating point and convolved by
overlap-save, as described in "FPGA-based Matched Filter Group Optimisation
for SKA Pulsar Search Engine", section on the overlap-save algorithm. Each
1,024-point frame holds 512 retained and 512 new samples. It is transformed as
a 32 x 32 array in four passes through LANES pipelined lanes, multiplied by the
filter spectrum between the forward and the inverse transform, and the last
512 results are gated by x2 and leave as BF16.

The block is flat and runs at 1.0 GHz on ASAP7. It is planned at about 52,000
placed cells and contains seven SRAM macros. LANES is set in the package
``lce_pkg``. It is 2, and the RTL also builds at 4, since the bank function of
section 4.3 needs a power of two. The value is confirmed from the placed cell
count given in the run records. Ports, registers and their protocols are
given in the Cagayan-LCE Interface.

The units of the block are listed in the following table with their instance
names in ``lce``.

====================  ================================  ==================================================
Unit                  Instance                          Function
====================  ================================  ==================================================
Frame unit            ``u_frame_unit``                  input handshake, descriptor capture, entry
                                                        products, half-frame exponents, frame store writes
Frame store port      ``u_store_port``                  pass-1 reads of the frame store, conversion to
                                                        16 bits
Lane (LANES of them)  ``lanes[i].u_lane``               normalizing shift, 32-point kernel, complex
                                                        multiplier, twiddle ROM, peak recorder
Transpose network     ``u_network``                     bank read select, half-word select and lane
                                                        rotation, write rotation and masks, drain reads
Sequencer             ``u_sequencer``                   passes, frames and channels, addresses, bank
                                                        roles, slot-map parity, exponents
Filter generator      ``u_generator``                   taps of the next filter into the spare spectrum
                                                        bank
Spectrum path         ``u_spectrum_path``               spectrum bank ports, tap reads, bin writes, bin
                                                        reads with the read shift
Output unit           ``u_output_unit``                 drain, conversion to BF16, x2 gating, output
                                                        handshake
Register port         ``u_regport_front``,              ``cfg_clk`` front end and the ``clk`` register
                      ``u_regfile``                     file
Memories              ``u_frame_store``,                seven SRAM macros behind wrappers
                      ``u_bank0`` to ``u_bank3``,
                      ``u_spectrum0``, ``u_spectrum1``
====================  ================================  ==================================================

2 Throughput
============

2.1 Frame time
--------------

A pass reads 1,024/LANES cycles, one sample a cycle in each lane, and must
write its last result within 56 cycles of its last read. Four passes make a
frame.

::

    frame time = 4 x (1,024/LANES + 56) = 4,096/LANES + 224 cycles

This is 2,272 cycles at LANES = 2 (225 Msample/s at 1.0 GHz) and 1,248 cycles
at LANES = 4. The 56 cycles are shared out as in the following table.

===============================================  ======
Step                                             Cycles
===============================================  ======
Source read (SRAM)                               1
Bank select and lane rotation to the lane input  1
Normalizing shift                                1
Kernel, 31 of them in delay lines                max 44
Lane multiplier                                  4
Write network                                    2
Sequencer turn-around                            3
Total                                            56
===============================================  ======

2.2 Channel switch
------------------

At each channel boundary the next filter's taps are transformed by two passes
on the lanes (the filter transform of section 3.7), which adds
2 x (1,024/LANES + 56) = 2,048/LANES + 112 cycles. The frame time is therefore
measured within a channel, and the switch is measured separately. The testbench
prints the figures in the following table.

==================================  ===========================================  =================
Figure                              Definition                                   Limit
==================================  ===========================================  =================
``FIGURE frame_cycles N``           largest interval between the completions     4,096/LANES + 224
                                    (last output beat) of consecutive frames of
                                    one channel, with no stream stalled
``FIGURE channel_switch_cycles N``  interval from the completion of a channel's  6,144/LANES + 336
                                    last frame to that of the next channel's
                                    first frame, with the next filter ready
``FIGURE lanes N``                  LANES, read from the ID register
==================================  ===========================================  =================

The switch limit is 3,408 cycles at LANES = 2. Both limits are locked goals of
the sign-off configuration, and the measured figures are given in the run
records.

The neighbouring blocks are scheduled to the exact times of this
implementation at LANES = 2, which are given in the following table. The
workload run of the testbench must measure these figures, and it fails at a
value of LANES for which no exact times are stated.

=============================  ======
Figure                         Cycles
=============================  ======
``frame_cycles``               2,264
``channel_switch_cycles``      3,396
=============================  ======

2.3 Filter generation
---------------------

A tap needs 80 hidden multiply-accumulates (16 units of five features) and 16
projection products. Eight multiply-accumulate units give 12 cycles a tap, so
a 512-tap filter takes 6,144 cycles plus the pipeline fill, 6,173 cycles in the
generator's unit bench. The filter of channel c + 1 is generated while channel
c is convolved.

The generator must deliver one filter per channel. A channel of n frames holds
the lanes for its filter transform and its frames, which is
(2,048 + 4,096 n)/LANES + 112 + 224 n cycles. Where this is shorter than the
generation time, the generator sets the pace. With 512 taps a generator-bound
channel then completes every 6,180 cycles. The following table gives the lane
time of short channels.

=  ==================  ==================
n  LANES = 2 (cycles)  LANES = 4 (cycles)
=  ==================  ==================
2  5,680               3,120
3  7,952               4,368
4  10,224              5,616
5  12,496              6,864
=  ==================  ==================

Channels of fewer than three frames are therefore generator-bound at
LANES = 2, and channels of fewer than five frames at LANES = 4.

The spectrum bank of a finishing channel is freed after the channel's last
pass 2, not at the switch. The next descriptor pair, and the samples queued
behind it, then load while the last frame and the next filter transform run.

3 Arithmetic
============

The Python reference model computes the arithmetic below bit for bit and is
delivered with the block. RHE(v / 2^k) below is division by 2^k with rounding
half to even. sat16 clamps to [-32768, 32767].

3.1 Entry products
------------------

Each input beat gives four products v · x1 in BF16. The rules are listed
below in order of precedence.

1. An input with exponent field 0 is zero, with its sign kept (subnormals are
   flushed).
2. A NaN input gives 0x7FC0. Infinity times zero gives 0x7FC0.
3. Infinity times a finite non-zero number gives infinity of the product's
   sign. Zero times a finite number gives zero of the product's sign.
4. Otherwise the 8 x 8-bit significands (128 + fraction) are multiplied, the
   product is normalized, rounded to 8 bits half to even, and renormalized if
   rounding carries. A biased exponent of 255 or more gives a signed infinity,
   and one of 0 or less after rounding gives a signed zero.

The output gating of section 3.8 uses the same multiplier.

3.2 Frame conversion
--------------------

The frame unit records, for each half frame, the largest exponent field e of
its finite non-zero products and whether it holds a non-finite product. The
frame exponent E is the larger of the two halves' values, and E = 0 when
neither half holds a finite non-zero product. Each product with significand S = 128 + fraction is converted
as the pass-1 read passes it to the lanes.

::

    q = sign · S · 2^(7 - (E - e))          if E - e <= 7
    q = sign · RHE(S / 2^(E - e - 7))       otherwise
    value = q · 2^(E - 141)

Zero and non-finite products give q = 0. The frame store keeps BF16 products,
so the retained half is converted again with the exponent of each new frame.
The conversion keeps the full 16-bit range (\|q\| <= 32,640) because pass-1
inputs are real. Each radix-2 stage halves, so the complex magnitude of a
pass-1 value stays within the input bound of 32,640, apart from rounding, and
no component can overflow.

3.3 Kernel
----------

Each lane holds a 32-point radix-2^2 single-path delay-feedback kernel, the
structure of "A New Approach to Pipeline FFT Processor" (He and Torkelson),
section on the radix-2^2 algorithm. The kernel takes a line of 32 complex
samples at positions p = 0 to 31 in time order and applies the steps below.
A butterfly of span d replaces each pair (a, b) at positions p and p + d,
within blocks of 2d, by (a + b)/2 and (a - b)/2, each component rounded half to
even.

====  ====================================================================
Step  Operation
====  ====================================================================
1     butterfly, span 16
2     positions 24 to 31 multiplied by -j (forward) or +j (inverse)
3     butterfly, span 8
4     position p multiplied by W32^(n·m), with n = p mod 8 and m the 2-bit
      reversal of (p div 8) mod 4
5     butterfly, span 4
6     positions with p mod 8 equal to 6 or 7 multiplied by -j or +j
7     butterfly, span 2
8     position p multiplied by W8^(n·m), with n = p mod 2 and m the 2-bit
      reversal of (p div 2) mod 4
9     butterfly, span 1
====  ====================================================================

Multiplying (a, b) by -j gives (b, sat16(-a)), and by +j gives (sat16(-b), a).
Twiddle products are those of section 3.5. All positions of steps 4 and 8 are
multiplied, including exponent 0, whose twiddle is (32767, 0). Output position
p holds X[bitrev5(p)] / 32, where bitrev5 reverses five bits. The inverse
kernel uses +j and the inverse twiddles.

3.4 Twiddles and sine table
---------------------------

One quarter-wave table serves the twiddles and the generator.

::

    T[i] = min(32767, round(32768 · cos(2π i / 1024)))      i = 0 .. 256

For an index k, taken modulo 1,024, with quadrant q = k div 256 and r = k mod
256, the Q1.15 cosine and sine fold from the table as follows.

=  ===========  ===========
q  cos          sin
=  ===========  ===========
0  T[r]         T[256 - r]
1  -T[256 - r]  T[r]
2  -T[r]        -T[256 - r]
3  T[256 - r]   -T[r]
=  ===========  ===========

WN^e uses index k = e · 1,024/N. It is (cos, -sin) for the forward transform
and (cos, +sin) for the inverse.

3.5 Passes and multipliers
--------------------------

The frame x[n], n = 32·n1 + n2, is held as a 32 x 32 array with row n1 and
column n2. Samples 0 to 511 are the retained half and 512 to 1,023 the new
half. The four passes are listed in the following table.

====  =======================  =======  ===========================  ========
Pass  Lines                    Kernel   Multiplier after the kernel  Result
====  =======================  =======  ===========================  ========
1     each column n2, over n1  forward  W1024^(n2·k1) forward        (k1, n2)
2     each row k1, over n2     forward  spectrum bin H(k1, k2)       (k1, k2)
3     each row k1, over k2     inverse  W1024^(k1·n2) inverse        (k1, n2)
4     each column n2, over k1  inverse  none                         (n1, n2)
====  =======================  =======  ===========================  ========

The lane multiplier and the kernel's twiddles compute a complex product with a
Q1.15 weight (c, d) as follows.

::

    re = sat16(RHE((a·c - b·d) / 2^15))
    im = sat16(RHE((a·d + b·c) / 2^15))

All multipliers saturate. The kept half is rows n1 = 16 to 31 of the pass-4
result, whose real part is output sample 32·(n1 - 16) + n2 of the new half.

3.6 Block floating point
------------------------

Each pass records M, the largest one's-complement magnitude (v < 0 ? ~v : v)
of the real and imaginary components that it writes, and whether any of them
is negative, the results of its last cycle included. The shift that brings a
block of values to the target T is

::

    s = T - floor(log2 M)     when M > 0
    s = T + 1                 when M = 0 and some value is negative
    s = 0                     when every value is 0

Before passes 2, 3 and 4 the lanes shift their inputs by s with T = 13, for
the block that the previous pass wrote. The range of s is -1 to 14. A left
shift needs no rounding, and s = -1 is an arithmetic right shift by one,
rounded half to even.

The shift brings the largest component to [2^13, 2^14) and leaves one guard
bit. The complex magnitude of an input is then below 2^14 · √2 (23,170), and
the halving kernel keeps it there, so no component can overflow in passes 2
to 4. A spectrum bin may have a magnitude up to √2, so the pass-2 product can
reach the 16-bit limit, where the multiplier saturates.

A block with M = 0 holds only 0 and -1, and T + 1 brings a -1 to -2^(T+1),
whose one's-complement magnitude lies in [2^T, 2^(T+1)). Among the passes,
only pass 2 of a frame can write such a block from inputs that are not all
zero, when the frame's spectrum lies in the filter's nulls. Every other pass
starts from a block whose largest component is at least 2^13.

The frame exponent follows the passes. It starts at E - 141, gains 5 for each
pass (the kernel's five halvings), loses s at each shift, and gains the
spectrum exponent plus 15 at pass 2. The output exponent is the exponent after
pass 4 minus 10, for the inverse transform's 1/1,024.

::

    eo = (E - 141) + 5 - s1 + (5 + eH + 15) - s2 + 5 - s3 + 5 - 10

3.7 Filter spectrum
-------------------

The filter transform runs pass 1 on the taps h[32·n1 + n2] (zero beyond the
tap count and from tap 512 on), shifts by s1 as in section 3.6, and runs
pass 2 with no multiplier. Before pass 1 the taps are shifted left by s0,
the shift of section 3.6 with T = 14 for the block of taps (Mh is their
largest one's-complement magnitude), so s0 = 15 for a filter whose only
non-zero taps are -1. This brings the largest tap to [2^14, 2^15), as the
frame conversion does for the samples, so that the five halvings of pass 1
keep the bits of small filters. The spectrum is stored as pass 2 writes it,
and H(k1, k2) is element (k1, k2) of that result. The read shift sH is the
shift of section 3.6 with T = 14 for the block of stored bins (MH is their
largest magnitude).

The spectrum read path shifts each bin left by sH, so the lane multiplier sees
full-range Q1.15 bins with one spectrum exponent.

::

    eH = -15 - s0 + 5 - s1 + 5 - sH

3.8 Output and special values
-----------------------------

Each kept value y (16 bits) with the output exponent eo is converted to BF16.
A zero gives 0x0000. Otherwise, with t = floor(log2 \|y\|), the significand is
\|y\| · 2^(7 - t), rounded half to even to 8 bits (renormalized if rounding
carries), and the biased exponent is eo + t + 127. A biased exponent of 255 or
more gives an infinity of y's sign and, for an output result, sets ERROR bit 5
(OVERFLOW). One of 0 or less gives a zero of y's sign. The result is then
multiplied by the x2 sample with the rules of section 3.1.

A non-finite entry product is converted as zero, flags its half and sets
ERROR bit 4 (NONFINITE). All kept values of a frame with a flagged half,
retained or new, are 0x7FC0 before gating, and the gating leaves it 0x7FC0. A
non-finite product therefore turns the outputs of the frame that holds it and
of the next frame of its channel into 0x7FC0. An overflow in the gating product gives
a signed infinity without an error flag.

3.9 Filter generator
--------------------

Tap t of a filter (t = 0 to count - 1) is computed as follows, with INT8
weights, INT16 features and activations, and INT32 sums. Taps from count to
511 are zero.

=================  =========================================================
Quantity           Definition
=================  =========================================================
features f0 .. f4  32767, 64·t, sin(2π t/512), cos(2π t/512), sin(2π t/64),
                   the last three from the table of section 3.4 (indices 2t,
                   2t and 16t)
hidden sum zi      Σk W[5i + k] · fk, for units i = 0 to 15
activation ai      sin of index (zi >> 12) mod 1,024, with >> arithmetic
projection u       Σi P[i] · ai
window wt          w0 = 32767, wt+1 = RHE(wt · decay / 2^15)
tap h[t]           sat16(RHE(u · wt / 2^26))
=================  =========================================================

The hidden weights W come from the registers HIDDEN_W and are shared by all
channels. The projection weights P and the decay (Q1.15) come from the
channel's descriptor pair.

3.10 Accuracy
-------------

The model's outputs are checked against a double-precision causal convolution
of the same BF16 entry products with the taps h/32,768, gated by the same x2.
The signal-to-noise ratio, the reference's energy over the error's energy
over a whole channel, must be at least 40 dB on white noise and at least
34 dB on frames with a peak and samples 20 to 40 dB below it, through
single-tap filters. Through longer filters it depends on the filter, and no
minimum is given. The pass-2 product is rounded to 16 bits before its
largest component is known, so a filter whose spectrum lies in a few bins
keeps their signal against the rounding noise of every bin. Filters of
random weights with 512 taps stay near 47 dB on white noise, and smooth
filters that follow the decay window alone fall to about 23 dB on white
noise and 22 dB on peak frames at slow decays.

The following table gives the model figures over families of generated
filters, from ``model/accuracy_sweep.py``. The smooth filters have W[0] = 32,
every other weight 0 and a random P[0]. Below counts the channels under
40 dB on white noise and under 34 dB on peak frames, and s2 gives the range
over the channels of their largest pass-2 shift.

=======================================  ===========  ========  =====  =======  =======  ======
Filters                                  Samples      Channels  Below  Least    Median   s2
=======================================  ===========  ========  =====  =======  =======  ======
random weights, one tap, decay 32,767    white noise  150       0      49.2 dB  52.9 dB  2 to 4
random weights, 512 taps, decay 32,700   white noise  300       2      38.4 dB  46.9 dB  3 to 6
smooth, 512 taps, decay 32,000           white noise  100       9      37.4 dB  43.5 dB  3 to 6
smooth, 512 taps, decay 32,440           white noise  100       46     34.6 dB  40.2 dB  3 to 6
smooth, 512 taps, decay 32,700           white noise  100       93     23.4 dB  35.7 dB  0 to 8
smooth, 512 taps, decay 32,767           white noise  100       81     26.5 dB  36.9 dB  2 to 8
smooth, 512 taps, decay 32,700           peak frames  100       98     22.0 dB  27.3 dB  0 to 8
=======================================  ===========  ========  =====  =======  =======  ======

The following table gives the model figures of the testbench's
floating-point cases.

==============================================================  ===========================  =======  ============
Samples                                                         Filter                       Minimum  Model figure
==============================================================  ===========================  =======  ============
white noise                                                     one full-scale tap           40 dB    52.3 dB
a single sample                                                 one full-scale tap           40 dB    54.2 dB
constant full-scale input                                       one full-scale tap           40 dB    55.8 dB
white noise                                                     one scaled tap               40 dB    51.3 dB
white noise                                                     one tap of 16                40 dB    56.0 dB
white noise                                                     512 decaying taps            none     43.5 dB
white noise                                                     512 decaying taps up to 960  none     40.2 dB
white noise                                                     500 taps, decay 32,767       none     40.7 dB
white noise                                                     500 taps, decay 32,654       none     46.6 dB
a peak with samples 20, 30 and 40 dB below                      one full-scale tap           34 dB    46.6 dB
a peak with samples 20, 30 and 40 dB below                      512 decaying taps            none     36.9 dB
full-scale tone at the filter's largest bin, against its phase  96 taps                      none     50.7 dB
full-scale tone at bin 5 and +45°, in the model only            512 taps, bin 5, -45°        none     52.9 dB
==============================================================  ===========================  =======  ============

4 Memories
==========

4.1 Macros
----------

The seven macros are the platform's abstracts below. Their Liberty models are
typical only, so the SDC derates them by 10 percent and figures that rest on
them are estimates.

================================  ======================  ============  ===========  =======================================
Instance                          Macro                   Size (um)     Area (um2)   Use
================================  ======================  ============  ===========  =======================================
``u_frame_store``                 ``fakeram_256x64``      16.72 x 42.0  702.2        1,024 BF16 products in two ring halves
``u_bank0`` to ``u_bank3``        ``fakeregfile_128x64``  8.36 x 33.6   4 x 280.9    one complex frame, transformed in place
``u_spectrum0``, ``u_spectrum1``  ``fakeram_256x128``     16.72 x 84.0  2 x 1,404.5  taps of the next filter, then its bins
Total                                                                   4,634.8
================================  ======================  ============  ===========  =======================================

4.2 Frame store
---------------

Word w of ``u_frame_store`` holds products 4w to 4w + 3 of a 1,024-sample ring,
sample 4w + s in bits 16s + 15:16s. Successive halves of the input, across
channel boundaries, take ring halves 0 and 1 in turn (words 0 to 127 and 128
to 255), starting with half 0 after reset. A frame's new half is its latest
ring half and its retained half is the other. The first frame of a channel
reads its retained half as zero, and the words of a partial last half beyond
its beats read as zero. Input writes wait while pass 1 reads the store.

4.3 Transpose banks
-------------------

Element (i, j) of the 32 x 32 frame (row i, column j) is held in bank
(i + j) mod 4, so lanes working on neighbouring rows or columns in lockstep
use different banks in each cycle. Each 64-bit word holds two complex values
(half 0 in bits 31:0), each with re in bits 15:0 and im in bits 31:16. The
slot of an element depends on the map parity.

======  ===============  ==========  ==========
Parity  Slot             Word        Half
======  ===============  ==========  ==========
0       8·i + (j div 4)  slot div 2  slot mod 2
1       8·j + (i div 4)  slot div 2  slot mod 2
======  ===============  ==========  ==========

The parity flips with each transform, frame or filter. Because the bank
function is symmetric, pass 1 of the next transform writes element (k1, n2)
into the slot that held element (n2, k1) of the previous one.

4.4 Spectrum banks
------------------

Channel c uses ``u_spectrum0`` when c is even and ``u_spectrum1`` when c is
odd. The generator writes the taps of the next filter into the spare bank,
eight INT16 taps a word (tap 8w + s in bits 16s + 15:16s, words 0 to 63). The
filter transform reads them and writes the bins back into the same bank, four
complex values a word, in the order in which pass 2 will read them. The bank
is freed after its channel's last pass 2.

4.5 Drain
---------

After pass 4 the kept half (rows 16 to 31) lies in the banks. The output unit
drains it in natural order, four samples a cycle from the four banks, while
pass 1 of the next transform runs. Pass 1 first writes columns 0 to 15, whose
slots held the discarded rows. It reaches the slots of the kept rows after
16 · 32/LANES cycles plus the pass latency, about 310 cycles at LANES = 2 and
180 at LANES = 4, while a drain at full rate takes 128 cycles. Under output
back-pressure the lanes stall through their clock gates before the first write
into an undrained slot.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The following table gives the two clocks.

===========  ========  =========  ===================  ============  =====================================
Clock        ``func``  ``shift``  Uncertainty (setup,  Pin           Domain
                                  hold)
===========  ========  =========  ===================  ============  =====================================
``clk``      1.0 GHz   100 MHz    30 ps, 8 ps          south centre  all SRAMs, the datapath, the register
                                                                     file, scan chains 0 to 7
``cfg_clk``  250 MHz   100 MHz    120 ps, 8 ps         north         register-port front end, scan chain 8
===========  ========  =========  ===================  ============  =====================================

``cfg_clk`` is asynchronous to ``clk``. The register-port front end registers
``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in ``cfg_clk``
flops. The request and the acknowledge cross through two-flop synchronizers.
The captured address, data and write flag cross as data qualified by the
synchronized request, and the read data crosses back into ``cfg_clk`` flops
qualified by the synchronized acknowledge. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of at most 1.0 ns, with its hold check
removed. Setup and hold are met at the slow corner (SS, 0.63 V, 100 C) with
5 percent OCV, and hold also at the fast corner.

Each unit has one clock gate (each lane, the generator, the frame unit, the
output unit and the network write path), and the register file has one for
each HIDDEN_W register. Clock gates, SRAMs and synchronizers
are used only through wrappers, and the gate wrapper holds
``ICGx1_ASAP7_75t_R``.

5.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and asserted asynchronously. Each passes a reset
synchronizer with asynchronous assertion and synchronous release, and all
other flops have a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` also reaches the front end through a two-flop
synchronizer. The handshake outputs ``in_tready``, ``x2_tready``,
``out_tvalid`` and ``cfg_ack`` are ANDed with the synchronized reset of their
domain, so they fall at once when it asserts. What each reset does alone is
given in the Cagayan-LCE Interface, section 6.

5.3 Modes
---------

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1, all clock gates are transparent through their test enables,
the reset synchronizer outputs are bypassed by ``test_mode``, and the SRAM
enables are forced off. The tester holds ``rst_n`` and ``cfg_rst_n`` inactive
while it shifts. There are nine chains, eight on ``clk`` and one on
``cfg_clk``, so no chain crosses a clock and no lock-up latch is needed.
Synchronizer first stages and reset synchronizers are on no chain. The chains
are stitched after placement, and their lengths are given in the placement
record. Once the clock tree is built they are stitched again by clock leaf.
Each ``clk`` chain keeps its length and takes whole leaves in order of the
leaf centre from west to east, so a leaf is split only where a chain ends.
Within a chain the flops of one leaf follow each other, and the chain runs
in the direction that gives its links between leaves the least adverse skew.

6 Floorplan
===========

6.1 Core size
-------------

The core is a 1.4:1 rectangle whose size is derived at the floorplan from the
synthesized standard-cell area A_std and the macro area of section 4.1 at a
starting utilization of 48 percent.

::

    A_core = (A_std + 4,634.8 um2) / 0.48
    width  = sqrt(1.4 · A_core)
    height = sqrt(A_core / 1.4)

A_std and the resulting outline are given in the run record of the first
synthesis and placement. The planning estimate of about 195 x 139 um
corresponds to A_std of about 8,400 um2.

The macro row across the middle of the core, from west to east, needs a 20 um
port strip, ``u_spectrum0`` (16.72 um), a 25 um channel, a bank stack
(8.36 um), the network band (40 to 60 um), the second stack, a 25 um channel,
``u_spectrum1`` and a 20 um strip. This is 180 to 200 um, so the core must be
at least 180 um wide, which holds for A_std above about 6,500 um2.

6.2 Macro placement
-------------------

The floorplan follows the data flow from west to east, as sketched below.

::

     north        cfg pins, register-port front end
     +-------------+----------------------------------+-------------+
     |     |spec0 >|    generator, register file      |< spec1|     |
     |     |       +----------------------------------+       |     |
     | in  |                 lane 0 kernel                    | x2  |
     | pins|   B0 >|  network band, lane input regs  |< B2    | out |
     |     |   B1 >|  40 to 60 um wide               |< B3    | pins|
     |     |                 lane 1 kernel                    |     |
     | F > |  frame unit                        output unit   |     |
     +--------------------------------------------------------------+
     south        clk, rst_n, scan pins

Each macro's place is given in the following table. The pins of all seven face
the logic that uses them, and each macro is flush with a core edge or has at
least 10 um of channel on its pin side, with room there for hold buffers.

========================  ===================================================  =========
Macro                     Place                                                Pins face
========================  ===================================================  =========
``u_frame_store``         south-west corner, flush                             east
``u_spectrum0``           north edge, flush, about 20 um from the west edge    east
``u_spectrum1``           north edge, flush, about 20 um from the east edge    west
``u_bank0``, ``u_bank1``  stacked west of the network band, mirrored so that   east
                          both read-data pin groups meet at the band's middle
``u_bank2``, ``u_bank3``  stacked east of the band, mirrored likewise          west
========================  ===================================================  =========

A bank's read-data pins lie in its lowest 9.1 um, so the mirrored stacks put
all four read groups within about 20 um vertically and 40 to 60 um across the
band. The band holds the network and the lane input registers, with the lane
kernels north and south of it. This keeps the bank read, half-word select and
rotation within about 60 um of wire in one cycle. Spectrum reads and writes,
frame store reads and drain reads can be prefetched, so they carry a pipeline
register on their longer way.

Hold repair needs about five buffers on each of the 926 SRAM inputs, so buffer
room is kept free at each macro's pin face. Placement growth from scan, clock
tree, hold and timing repair is budgeted at 20 to 25 percent of the
synthesized cells.

6.3 Pins
--------

The pins are placed by interface as listed in the following table. The edge
length is given for the planning estimate of the core.

=====  =============================================  ====  ==================================
Edge   Ports                                          Pins  Length available
=====  =============================================  ====  ==================================
west   ``in_*``                                       132   above the frame store, about 97 um
east   ``x2_*``, ``out_*``                            134   full edge, about 139 um
north  ``cfg_*``                                      85    between the spectrum banks, about
                                                            122 um
south  ``clk``, ``rst_n``, ``scan_*``, ``test_mode``  22    full edge, ``clk`` at the centre
=====  =============================================  ====  ==================================

The 20 um strips outside the spectrum banks hold the stream ports' registers.

6.4 Power grid
--------------

Signals use M1 to M7. The grid has M1 and M2 rails, M8 and M9 straps as the
main mesh with the block's supply pins on M9, and only the via stacks and
lower straps needed to reach the rails and the macros' M4 supply pins.

Static IR drop is limited to 2 percent of the supply on each net, 14 mV at the
typical 0.70 V, measured from the M9 pins. The locked macro powers give the
currents below.

======================  =====  ==========  =======
Macro                   Count  Power (mW)  Current
======================  =====  ==========  =======
``fakeram_256x64``      1      4           5.7 mA
``fakeregfile_128x64``  4      3 each      17.1 mA
``fakeram_256x128``     2      6 each      17.1 mA
Total                   7      28          40.0 mA
======================  =====  ==========  =======

With the logic current I_logic from the power run of the workload, the grid's
effective resistance from the pins to the worst point must stay below
14 mV / (40 mA + I_logic), which is 0.35 ohm for the macros alone. The
spectrum banks draw the largest current per macro (8.6 mA each) through their
M4 pins, so their via stacks are the first to check.

6.5 Clock tree
--------------

The ``clk`` tree is rooted at the south-centre pin and built with M5 and M6
wire parasitics. Before the tree is built, each clock gate with more than 160
registers is copied once for each cluster of its registers, each copy is
placed at its cluster's centre, and every gate is swapped to
``ICGx4_ASAP7_75t_SL``. The tree is built from ``BUFx16f_ASAP7_75t_SL`` with
leaves of at most 20 flops within 40 um. A leaf buffer that the builder
leaves more than 20 um from the medoid of its flops, as it does where a
gate's registers lie on both sides of a macro, is moved onto that medoid, and
each leaf buffer is then sized to its flops. A leaf takes the smallest of
BUFx4f, BUFx6f, BUFx12f and BUFx16f in LVT at which its flops see at most 25 ps of slew at the slow
corner on placement estimates. Leaves of 20 flops load a buffer with 5 to
23 fF (9 fF median), within what a BUFx6f or BUFx12f drives at that slew, so
the cluster size is kept. The branches above the leaves keep BUFx16f SLVT,
because their long wires read up to three times their estimate once routed.
The SRAM clock pins are hung on the register
tree after it is built, each through a buffer of its own fed from the net
above the nearest register leaf. Insertion delay is aimed at 280 ps at the slow corner, against the
350 ps limit. The 70 ps margin covers the macro clock pins added after the
build and the 5 percent late derate (14 ps at 280 ps). The limit holds at
all register and macro clock pins, because the neighbouring blocks exchange
streams flop to flop on trees balanced to the same latency.

7 Targets
=========

The targets of the block and the checks that measure them are listed in the
following table. Measured figures are given in the run records.

===========================================  ========================  =======================
Target                                       Limit                     Checked by
===========================================  ========================  =======================
core clock at SS, 0.63 V, 100 C, 5 % OCV     1.0 GHz, hold also at FF  sign-off timing
configuration clock                          250 MHz                   sign-off timing
port budgets (Integration Notes, section 4)  as stated there           sign-off timing
crossing paths                               1.0 ns                    sign-off timing
``frame_cycles``                             4,096/LANES + 224         testbench, locked goal
``channel_switch_cycles``                    6,144/LANES + 336         testbench, locked goal
outputs                                      bit-exact with the model  testbench
insertion delay at every register and macro  350 ps                    project script
SLVT share                                   35 % of cells             project script
static IR drop                               2 % per net               sign-off IR check
transpose-network median routed length       1.25 x Steiner            project script
utilization, outline, macros, pins, layers   section 6                 project floorplan check
scan shift through every chain               all nine chains           project script
no unknown control output after reset        four-state simulation     project script
===========================================  ========================  =======================

8 RTL freeze
============

The RTL is frozen at commit 533d2d8. From then on the RTL changes only for a
reason given by a sign-off report, a design review finding or a failing
test, and the commit of each change names that reason. The outline built
from the frozen RTL is given in the following table.

=======  ==========================  =============
Outline  Width x height (um)         Area (um2)
=======  ==========================  =============
Die      219.024 x 157.680           34,535.7
Core     214.704 x 153.360           32,927.0
=======  ==========================  =============

The core's lower-left corner is at (2.16, 2.16) um. The outline follows from
section 6.1 with A_std = 11,169.5 um2 after the scan flops are swapped in.
Since the freeze the flow takes the die and core as fixed figures rather than
deriving them again, and the die area is held to at most 34,536 um2 by the
limits.
