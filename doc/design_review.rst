.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

=========================
Cagayan-LCE Design Review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R11 came
from that review, and R12 to R16 from a second reading of the plan once the
interface had been settled. R17 and R18 came from simulation of small
generated filters after layout, and changed the arithmetic of the filter
transform and of the block shifts.
Each finding except R11 led to the fix shown.

The findings are listed in the following table with the test or run that
covers each.

+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| ID  | Failing case                                 | Severity | Fix, or reason for none                  | Covered by               |
+=====+==============================================+==========+==========================================+==========================+
| R1  | The two-pass filter transform (2 x (512 +    | serious  | ``frame_cycles`` is defined within a     | tb/lce_tb.sv, run        |
|     | 56) = 1,136 cycles at LANES = 2) runs at     |          | channel, and the switch has its own      | test=workload            |
|     | each channel boundary, so a run of           |          | figure ``channel_switch_cycles``, at     |                          |
|     | four-frame channels averages 2,556 cycles a  |          | most 6,144/LANES + 336. Both are locked  |                          |
|     | frame against the 2,272 stated.              |          | goals.                                   |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R2  | The finished channel's spectrum bank was     | moderate | The bank is freed after the channel's    | tb/lce_tb.sv, run        |
|     | freed only at the role swap, so the next     |          | last pass 2.                             | test=workload            |
|     | pair and the samples behind it waited for    |          |                                          |                          |
|     | the filter transform, at least 130 cycles a  |          |                                          |                          |
|     | channel.                                     |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R3  | The spectrum left the filter transform at    | serious  | Bins are normalized to full-range Q1.15  | tb/lce_tb.sv, run        |
|     | 1/1,024 scale with no exponent. With a unit  |          | with one spectrum exponent, which is     | test=snr                 |
|     | filter (h[0] = 0x7FFF) each bin is 32 LSB,   |          | added to the output exponent.            |                          |
|     | and all kept outputs of a single-sample      |          |                                          |                          |
|     | frame rounds to zero.                        |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R4  | With a halving at each stage and no          | serious  | Block floating point through all four    | tb/lce_tb.sv, run        |
|     | renormalization, a unit-gain filter loses    |          | passes. Each pass records its largest    | test=snr                 |
|     | about ten bits. White full-scale frames give |          | magnitude, and the next pass shifts by   |                          |
|     | outputs of about 19 LSB RMS (about 32 dB).   |          | the headroom and adjusts the exponent.   |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R5  | The core raises its acknowledge, ``rst_n``   | serious  | ``rst_n`` reaches the front end through  | tb/lce_tb.sv, run        |
|     | falls a cycle later, the hold register       |          | its own synchronizer, which blocks a new | test=ack_reset           |
|     | clears, and ``cfg_ack`` still rises with     |          | ``cfg_ack``. The read-data hold register |                          |
|     | zero read data.                              |          | is not reset, and a held request is      |                          |
|     |                                              |          | performed again after release.           |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R6  | Handshake outputs from synchronously reset   | moderate | ``in_tready``, ``x2_tready``,            | tb/lce_tb.sv, runs       |
|     | flops stay high at the first edge after a    |          | ``out_tvalid`` and ``cfg_ack`` are       | test=core_reset and      |
|     | reset asserts, so a beat is taken or offered |          | forced low asynchronously by their own   | test=cfg_reset           |
|     | while the logic behind it is in reset.       |          | domain's reset.                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R7  | The register port's inputs were captured by  | moderate | The inputs are registered in ``cfg_clk`` | runs/ placement record   |
|     | ``clk`` flops, so ``cfg_wdata`` with its 2.0 |          | flops at the north edge and cross as     | (early sign-off), then   |
|     | ns input delay could not meet the 1.0 ns     |          | data qualified by the synchronized       | sign-off timing in       |
|     | bound on crossing paths (slack about -1.07   |          | request.                                 | ``func`` at both corners |
|     | ns).                                         |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R8  | The first floorplan did not close. The lanes | serious  | New floorplan with the frame store in    | runs/ placement record   |
|     | could not sit within 30 um of four banks     |          | the south-west corner, the spectrum      | (floorplan check,        |
|     | whose read pins were 33.6 um apart, and the  |          | banks on the north edge and mirrored     | bank-to-lane wire        |
|     | frame store's pin face ended 7 um from a     |          | bank stacks across a 40 to 60 um network | length)                  |
|     | bank with no room for the frame unit.        |          | band (Specification, section 6.2).       |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R9  | Hold repair at about five buffers on each of | moderate | Growth is budgeted at 20 to 25 percent,  | runs/ placement record,  |
|     | 926 SRAM inputs, scan-shift hold and the     |          | and buffer room is kept at each macro's  | then the hold repair     |
|     | clock tree add about 7,700 cells (17         |          | pin face.                                | record                   |
|     | percent), beyond the 10 to 15 percent        |          |                                          |                          |
|     | planned.                                     |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R10 | At LANES = 4 a frame takes 1,248 cycles, so  | moderate | The generator-bound limit is stated for  | tb/lce_tb.sv, run        |
|     | channels of three and four frames are        |          | each lane count (Specification, section  | test=workload, at the    |
|     | generator-bound too.                         |          | 2.3).                                    | chosen LANES             |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R11 | ``cells = 104000`` in the limits lets the    | moderate | None. The limit is a ceiling, and the    | runs/ placement record   |
|     | size check accept up to 156,000 synthesized  |          | planned size is held by the placed cell  | (cell count)             |
|     | logic cells, three times the planned 52,000. |          | count against 52,000.                    |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R12 | Full-scale normalization lets complex        | serious  | Passes 2 to 4 and the filter transform's | tb/lce_tb.sv, run        |
|     | products overflow 16 bits. A frame 32,000    |          | pass 2 keep one guard bit, and all       | test=snr (tone case),    |
|     | cos(2π 5n/1,024 + 45°) with a filter whose   |          | multipliers saturate. Frame conversion   | and the bin-5 check of   |
|     | largest bin is bin 5 at -45° drives a pass-2 |          | keeps the full range, because pass 1     | model/make_cases.py      |
|     | product past 32,767.                         |          | inputs are real.                         |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R13 | A core reset changed ``cfg_ack`` and         | serious  | ``rst_n`` reaches ``cfg_clk`` through a  | tb/lce_tb.sv, runs       |
|     | ``cfg_rdata`` between ``cfg_clk`` edges      |          | two-flop synchronizer, ``cfg_ack`` and   | test=core_reset and      |
|     | under a host still running on ``cfg_clk``.   |          | ``cfg_rdata`` change only at ``cfg_clk`` | test=ack_reset           |
|     |                                              |          | edges, and the hold register is not      |                          |
|     |                                              |          | reset, so an acknowledge in flight       |                          |
|     |                                              |          | carries the right data.                  |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R14 | After a core reset in mid-stream the         | serious  | A core reset discards all channel state, | tb/lce_tb.sv, run        |
|     | neighbours went on with their streams, and   |          | and all neighbours restart from D0 D1 S0 | test=core_reset          |
|     | channels hung or took the wrong filter.      |          | and x2 beat 0.                           |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R15 | A configuration reset in mid-access could    | serious  | The captured write flag, address and     | tb/lce_tb.sv, run        |
|     | change the captured address or data while    |          | data are not reset and are held until    | test=cfg_reset           |
|     | the core was still performing the write, so  |          | the core has seen the request fall.      |                          |
|     | a wrong register could be written.           |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R16 | Infinite and NaN products and results became | moderate | A non-finite product flags its half,     | tb/lce_tb.sv, run        |
|     | finite numbers in the conversions.           |          | each frame with a flagged half outputs   | test=special             |
|     |                                              |          | 0x7FC0, and an output overflow gives a   |                          |
|     |                                              |          | signed infinity.                         |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R17 | Pass 1 of the filter transform ran on the    | serious  | The taps are shifted to [2^14, 2^15)     | tb/lce_tb.sv, run        |
|     | raw taps, and its five halvings rounded      |          | before pass 1, and the shift is carried  | test=block_float, and    |
|     | every tap below 16 to zero. A filter of one  |          | in the spectrum exponent.                | model/accuracy_sweep.py  |
|     | tap h[0] = 16 gave all-zero results.         |          |                                          |                          |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
| R18 | A filter whose only non-zero taps are -1     | serious  | A block whose largest magnitude is 0     | tb/lce_tb.sv, run        |
|     | has the one's-complement maximum 0 of a      |          | and which holds a -1 is shifted by       | test=block_float, and    |
|     | filter of zeros, was not shifted, and gave   |          | T + 1, in the taps, the frame passes     | the lane and generator   |
|     | all-zero results.                            |          | and the read shift alike.                | unit benches             |
+-----+----------------------------------------------+----------+------------------------------------------+--------------------------+
