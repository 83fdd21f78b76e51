Test chip
=========

The test chip is what the trunk builder is measured on. It is built from two
hardened partitions, an FFT engine (``fft_part``) and an FEC decoder
(``fec_part``), placed several times at the top with channels between them.
Each FFT instance feeds one FEC instance over a registered link that crosses a
channel, so the skew between the two instances shows up directly in setup and
hold on the link.

Clocks and resets
-----------------

The chip has a functional clock input ``clk_func`` and a test clock input
``clk_test``. A clock mux built from library gates, controlled by the chip
input ``test_mode``, selects one of them. Its output is the clock ``clk`` of
every FFT instance. A divide-by-two register at the top, clocked by ``clk``,
drives a dont-touch buffer, and the divided clock ``clk_div2`` is created on
that buffer's output. It clocks every FEC instance. In the test mode the same
path gives ``clk`` and ``clk_div2`` from ``clk_test``.

Each clock domain has its own reset input at the chip, ``fft_rst_n`` for
``clk`` and ``fec_rst_n`` for ``clk_div2``, both active low. Each partition
passes its reset input through a three-stage synchronizer on its own clock, so
that its logic enters and leaves reset on its own clock edge. The second stage
is the early reset (``rst_early``) and the third is the reset of the logic
(``rst``). A reset is taken when its pin is low at a rising edge of the
partition's clock (``clk_div2`` for ``fec_rst_n``), and a pin low at one such
edge resets the logic for exactly one cycle.

The divider register is reset by the chip input ``div_rst_n``, which is held
low only at power-up, because a divider held in reset stops ``clk_div2`` and
with it the FEC's own reset synchronizer. ``clk_div2`` is high while
``div_rst_n`` is low. It falls at the first rising edge of ``clk`` after
``div_rst_n`` rises and rises at the second. At power-up, hold ``fec_rst_n``
low until ``clk_div2`` has risen at least once after ``div_rst_n`` rises.
Released at the same ``clk`` edge as ``div_rst_n``, it would never be sampled
low, and the FEC would run from its power-up state.

FFT to FEC link
---------------

The link carries one 64-bit word per ``clk_div2`` cycle, which is the rate at
which the FFT produces two 32-bit complex samples.

.. list-table:: Link signals
   :header-rows: 1

   * - Signal
     - Direction
     - Driven by
     - Meaning
   * - ``lnk_data[63:0]``
     - FFT to FEC
     - FFT flip-flops on ``clk``
     - Two complex samples, the earlier in bits 31:0
   * - ``lnk_sof``
     - FFT to FEC
     - FFT flip-flop on ``clk``
     - The word is the first of a codeblock
   * - ``lnk_valid``
     - FFT to FEC
     - FFT flip-flop on ``clk``
     - The word is valid
   * - ``lnk_ready``
     - FEC to FFT
     - FEC flip-flop on ``clk_div2``
     - The FEC accepts a word at the next common edge
   * - ``lnk_phase``
     - FEC to FFT
     - FEC flip-flop on ``clk_div2``
     - Toggles at every ``clk_div2`` edge while the FEC is out of reset

Every link signal is driven straight from a flip-flop and has no logic between
the partition pin and that flip-flop, so each link path is one register to
register path across the channel.

A common edge is a rising edge of ``clk`` that is also a rising edge of
``clk_div2``. The FFT does not receive ``clk_div2``. It finds the common
edges from ``lnk_phase``: it registers ``lnk_phase`` at every ``clk`` edge,
and an edge is common when ``lnk_phase`` equals that registered value. That
register has no reset, so it tracks the FEC through the FFT's own reset. While
the FEC is in reset, ``lnk_phase`` stays at 0 and every edge looks common, but
``lnk_ready`` is then 0, so nothing moves.

A word is transferred at a common edge where ``lnk_valid`` and ``lnk_ready``
are both 1 just before the edge. At that edge the FEC captures the word, and
the FFT loads its next word (or clears ``lnk_valid``). The FFT changes
``lnk_valid``, ``lnk_sof`` and ``lnk_data`` only at common edges, so the FEC
sees every word for a whole ``clk_div2`` cycle. Both sides decide from the same
values of ``lnk_valid`` and ``lnk_ready``, so a word is never repeated or
lost, whatever the phase of the FFT's reset.

Static timing does not know that the FFT launches only at common edges. It
times an FFT launch at every ``clk`` edge against the next ``clk_div2`` edge,
which is one ``clk`` period, so the link needs no multicycle path and the check
is conservative. Hold is checked at the common edge itself, which is where the
skew between the two instances counts.

Reset of one side alone
-----------------------

.. list-table:: Link behaviour under reset
   :header-rows: 1

   * - Event
     - Behaviour
   * - FEC enters reset
     - ``lnk_ready`` and ``lnk_phase`` are cleared by the early reset, at the
       edge where the FEC's logic enters reset. A word accepted at that edge
       is discarded with the rest of the FEC's state. The FFT holds its
       current word and stalls its pipeline once its output buffer is full.
   * - FEC in reset
     - ``lnk_ready`` and ``lnk_phase`` are 0. No word is accepted.
   * - FEC leaves reset
     - ``lnk_ready`` rises and ``lnk_phase`` makes its first toggle at the same
       edge, the one where the logic leaves reset. Both follow the early reset
       for this reason: if ``lnk_phase`` started one cycle after ``lnk_ready``,
       the FFT would take the next odd ``clk`` edge for a common one and send a
       word that the FEC never captures. The first transfer happens at the next
       common edge, the first cycle after reset.
   * - FFT enters reset
     - ``lnk_valid`` is cleared with the FFT's logic. A word on the link at
       the edge where the reset takes hold is delivered if that edge is common
       and ``lnk_ready`` is 1, so the FEC sees only whole words. The FFT's
       partial frame and the codeblock it belongs to are cut short. The FEC
       holds its open frame until the first word of the next codeblock, which
       carries ``lnk_sof``, and then drops it and opens a new frame there.
   * - FFT in reset
     - ``lnk_valid`` is 0 and ``in_ready`` is 0. No word is sent and no
       sample is accepted.
   * - FFT leaves reset
     - The FFT accepts input from the first ``clk`` cycle after reset and
       starts a new frame at the next input start of frame. That frame is the
       first of a new codeblock, so every codeblock sent from then on is
       decoded.

FFT partition
-------------

The FFT partition (``fft_part``) transforms frames of complex samples with a
pipelined single-path delay feedback (SDF) FFT and sends the results to the
FEC over the link. It takes one sample per ``clk`` cycle, which is the link's
rate of one word of two samples per ``clk_div2`` cycle. The butterflies are
radix 2 and the twiddle factors are arranged as radix 2^3. The stages are
taken in groups of three from the input, the second stage of each group is
followed by an eighth-turn rotator (a multiplication by a power of W8, which
needs only a constant), and every group but the last is followed by a twiddle
rotator. The delay lines of the first stages are in SRAM and the shorter ones
in flip-flops. The RTL is in ``rtl/fft``. The core (``fft_core``) is
parameterized, and a reduced wrapper (``fft_small``) with the same ports and
one SRAM is the one simulated and hardened in CI.

.. list-table:: FFT sizes
   :header-rows: 1

   * - Parameter
     - ``fft_part``
     - ``fft_small``
   * - Points ``N`` (``LOG2N``)
     - 64 (6)
     - 8 (3)
   * - Bits per part in the core (``WIDTH``)
     - 16
     - 8
   * - Twiddle bits (``TWIDDLE_WIDTH``)
     - 16
     - 8
   * - Stages with SRAM delay lines (``SRAM_STAGES``)
     - 2, delays 32 and 16
     - 1, delay 4
   * - SRAM macros
     - four ``fakeram7_256x32``
     - one ``fakeram7_256x32``
   * - Twiddle and eighth-turn rotators
     - 1 and 2
     - 0 and 1
   * - Output buffer (``FIFO_DEPTH``)
     - 3 words
     - 3 words
   * - FFT frames per codeblock (``BLOCK_FRAMES``)
     - 4
     - 4
   * - Pipeline latency (``LATENCY``)
     - 73 steps
     - 11 steps
   * - Standard cells after synthesis
     - 20,390
     - 3,251
   * - Flip-flops
     - 1,539
     - 372

The cell counts come from ORFS synthesis at the slow corner with the macros
as black boxes. The flow maps every register with an enable to a flip-flop
and two gates, which is about a third of ``fft_part``. On the synthesized
``fft_part`` netlist, without wires, the slowest paths at SS are about
0.98 ns through an eighth-turn rotator, 0.96 ns through a butterfly and 0.94 ns
from the step counter into SRAM write data. Expect the hardened partition to
close at about 1.2 ns. ``fft_small`` is at 0.63 ns on the same terms.

An SRAM delay line stores two samples per word, so its memory is ``4 * WIDTH``
bits wide and built from ``WIDTH / 8`` macros side by side. Because a macro
has one port, pairs are written on odd steps and read on even steps at the
same address, and the read pair is captured at the next edge whatever the
stall, since the macro output is not held. With the two capture registers a
line of delay ``D`` uses ``D / 2 - 1`` words.

Arithmetic
~~~~~~~~~~

Samples at the ports are two's complement fractions with the real part in
bits 15:0 and the imaginary part in bits 31:16. The core keeps the top
``WIDTH`` bits of each input part, which is an arithmetic shift right by
``16 - WIDTH``, and each output part is its ``WIDTH``-bit result shifted left
by the same amount, with the low bits 0.

Every butterfly forms the sum and the difference of its inputs on
``WIDTH + 1`` bits, halves them with rounding half up (``(x + 1) >>> 1``) and
saturates them to ``WIDTH`` bits, so the output is ``X[k] / N``. The first stage of a
group turns the differences in the last quarter of each block by ``-j``,
exactly and before the halving.
A twiddle is ``cos`` and ``-sin`` of ``2 pi k / N``, scaled by
``2^(TWIDDLE_WIDTH - 2)`` and rounded to nearest, so 1.0 is exact. A rotator
forms the complex product exactly, with three multipliers, adds
``2^(TWIDDLE_WIDTH - 3)``, shifts it right by ``TWIDDLE_WIDTH - 2`` bits and
saturates it to ``WIDTH`` bits. The eighth-turn rotators use the same twiddle
values and rounding. In a group whose first stage has delay ``M / 2``, a stage
output at position ``p = h0 * M/2 + h1 * M/4 + c * M/8 + r`` is turned by
``W8^(c * (h0 + 2 * h1))`` after the second stage and, unless the group is
the last, by ``W_M^(r * (h0 + 2 * h1 + 4 * h2))`` after the group, where ``h2``
is the third stage's half. A group of two at the end has no eighth-turn
rotator. The model in ``tests/models/fft_model.py`` gives these rules
bit for bit.

Frames and output order
~~~~~~~~~~~~~~~~~~~~~~~

An input frame is ``N`` accepted samples, the first with ``in_sof`` set. At a
frame boundary the engine waits for a sample with ``in_sof``. Samples without
``in_sof`` that arrive while it waits are accepted and dropped, and ``in_sof``
on a sample inside a frame is ignored. A gap in ``in_valid`` inside a frame
only stalls the pipeline.

The output is in bit-reversed order. Output sample ``j`` of a frame holds
``X[bitrev(j)] / N``, where ``bitrev`` reverses the ``LOG2N`` bits of ``j``.
The samples are paired into link words, the earlier in bits 31:0.

A codeblock is ``BLOCK_FRAMES`` consecutive frames, which make one FEC frame.
The engine counts the frames it puts out from its reset, so the first frame
after a reset starts a codeblock. ``lnk_sof`` is set on the word that holds
output sample 0 of the first frame of each codeblock and on no other word.
Frames of zeros are not counted. The pipeline moves
one step for every sample that enters it, and a frame's first result leaves
the pipeline ``LATENCY`` steps after the frame's first sample has entered.

Because the pipeline moves only with input, the engine pushes out the last
frame of a burst by itself. When a frame boundary is reached with no frame
start on offer and results still inside, it runs a frame of zeros through the
pipeline. This frame lasts ``N`` steps and its results are discarded.
``in_ready`` stays 1 in the boundary cycle in which the frame of zeros starts,
so a frame start offered there is taken and a sample without ``in_sof`` is
taken and dropped. It is 0 for the frame's other ``N - 1`` steps, also between
two frames of zeros. A source that offers the next frame start at the
boundary never sees the frame of zeros.

Input flow control
~~~~~~~~~~~~~~~~~~

``in_ready`` comes from a flip-flop, and a sample is accepted in a cycle where
both ``in_valid`` and ``in_ready`` are 1. ``in_ready`` is 0 in reset, during a
frame of zeros, and while the output buffer could not take every word that
the pipeline may push. The pipeline advances on one registered enable, so an
accepted sample enters it at the next edge, and the rule counts the buffer's
fill and the words that the pipeline can push in the next two cycles. It never
counts words that the link may take, so ``lnk_ready`` and ``lnk_phase`` reach
only the buffer and the link registers. With ``FIFO_DEPTH`` at 3 the partition
takes a sample every cycle while the FEC accepts a word at every common edge.
When the FEC stops, the buffer fills, ``in_ready`` falls and the pipeline
stalls with its data held.

Reset
~~~~~

``rst_n`` passes through three plain flip-flops on ``clk``. The second stage,
``rst_early``, clears ``in_ready`` at the edge where the logic enters reset.
The third, ``rst``, resets the control registers synchronously: the frame
counter and frame tags, the output pairing, the buffer, ``lnk_valid`` and the
SRAM addresses. Delay lines, SRAM contents and pipeline data are not reset,
because the frame tags mark them as not belonging to a frame. A reset cuts
short every frame in the pipeline and drops the words in the buffer.
``in_ready`` is set at the edge that ends ``rst`` from the state that the
reset leaves, so a sample offered in the first cycle after ``rst`` is released
is accepted and can start a frame, however short the reset. The register on ``lnk_phase`` has no reset, as the link requires.

Ports
~~~~~

.. list-table:: FFT partition ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - In
     - The chip's ``clk``
   * - ``rst_n``
     - In
     - Active-low reset, asynchronous to ``clk``
   * - ``in_valid``, ``in_sof``, ``in_data[31:0]``
     - In
     - Input samples, real part in bits 15:0 and imaginary part in bits
       31:16, ``in_sof`` on the first sample of a frame
   * - ``in_ready``
     - Out
     - A sample offered in this cycle is accepted, from a flip-flop
   * - ``lnk_valid``, ``lnk_sof``, ``lnk_data[63:0]``
     - Out
     - Link to the FEC, two output samples a word, each from a flip-flop
   * - ``lnk_ready``, ``lnk_phase``
     - In
     - From the FEC, as the link sections describe

Verification
~~~~~~~~~~~~

``tests/run_fft_smoke.sh fft_small`` (or ``fft_part``) writes vectors from the
reference model into ``build/sim/fft``, compiles ``tb/fft_part_tb.v`` with
Icarus Verilog and runs it. The model checks its own arithmetic against
NumPy's FFT before it writes anything. The testbench plays the FEC, with
``lnk_phase`` toggling at every second edge and random stalls on
``lnk_ready``, and checks every link word against the model and ``lnk_sof``
against the codeblock rule. It runs random input gaps, back-to-back frames that must not stall, an FEC
reset with a word accepted at the edge where it takes hold, and two FFT
resets in mid-frame, after each of which a sample must be accepted in the
first cycle and the next frame must arrive whole and start a codeblock. It
also fails if a link output changes at an edge that is not common while both
sides run, and unless it has seen an FFT reset inside a codeblock and a frame
after a frame of zeros. It ends
with a ``PASS`` or ``FAIL`` line and a non-zero exit status on failure. The
SRAM model in ``rtl/models`` drives X on its read data except in the cycle
after a read.

FEC partition
-------------

The FEC partition (``fec_part``) decodes the FFT's output on ``clk_div2``.
Each link word carries two QPSK symbols, and each frame of link words is one
block of a rate 1/2 convolutional code. The decoder demaps the samples to soft
bits, deinterleaves the block in SRAM, runs a Viterbi decoder at two trellis
steps per cycle with its survivor memory in SRAM, traces back from the known
end state and sends the data bits out 16 at a time. The RTL is in
``rtl/fec``. The core (``fec_core``) is parameterized, and a reduced wrapper
(``fec_small``) with the same ports is the one simulated and hardened in CI.

.. list-table:: FEC sizes
   :header-rows: 1

   * - Parameter
     - ``fec_part``
     - ``fec_small``
   * - Constraint length ``K``
     - 7
     - 3
   * - Generators ``G0``, ``G1`` (octal)
     - 171, 133
     - 7, 5
   * - ``SOFT_BITS``, ``SOFT_SHIFT``
     - 3, 11
     - 3, 11
   * - ``FRAME_WORDS``, ``INTERLEAVE_COLUMNS``
     - 128, 8
     - 16, 4
   * - Data bits and output words per frame
     - 250, 16
     - 30, 2
   * - Path metric width
     - 8 bits
     - 7 bits
   * - Deinterleaver
     - two banks, one ``fakeram7_256x34`` each
     - one bank, one ``fakeram7_64x21``
   * - Survivor memory
     - two banks, two ``fakeram7_128x64`` each
     - one bank in flip-flops
   * - Standard cells after synthesis
     - 21,934
     - 2,359
   * - Flip-flops
     - 1,073
     - 341

The cell counts come from ORFS synthesis at the slow corner with the macros
as black boxes. On the synthesized ``fec_part`` netlist, without wires, the
slowest paths at SS are about 0.83 ns, from the survivor SRAM through the two
traceback steps, and 0.81 ns through the two chained add-compare-select
steps. Expect the hardened partition to close at about 1.1 ns, roughly twice
the FFT's period.

Frames
~~~~~~

A frame is one codeblock of exactly ``FRAME_WORDS`` link words, which the FFT
sends as four of its own frames (32 words each from ``fft_part`` and 4 from
``fft_small``) and marks with ``lnk_sof`` on the first word. A frame opens at
every word with ``lnk_sof`` and takes the next ``FRAME_WORDS - 1`` words.

Once a frame is closed, the FEC waits for the next word with ``lnk_sof`` and
discards the words before it, so a sender frame longer than the FEC frame loses
its tail. A word with ``lnk_sof`` that arrives while a frame is open, because
the FFT was reset in mid-codeblock, drops the open frame and opens a new one.
Nothing is sent out for a dropped frame. After its own reset the FEC opens its
first frame at the next ``lnk_sof`` word, so the codeblock in flight at the
reset is lost and every later one is decoded.

For every whole frame the partition sends its output words on consecutive
cycles, the first with ``out_sof`` set. Bit ``j`` of output word ``k`` is data
bit ``16k + j``, and the bits past the last data bit are 0. While ``out_valid``
is 0, ``out_sof`` and ``out_data`` are 0.

Soft bits
~~~~~~~~~

Each 16-bit component ``x`` of a sample becomes the soft bit
``x >>> SOFT_SHIFT``, saturated to ``SOFT_BITS`` bits in two's complement. A
positive value stands for a 0 bit, because the transmitter sends a 0 as a
positive amplitude. With the values above a soft bit runs from -4 to 3 and
saturates beyond 8192 in magnitude. The four components of a word are taken
in the order real and imaginary part of sample 0, then of sample 1. They are
the coded bits from ``G0`` and ``G1`` of trellis step ``2i`` and then of step
``2i + 1``, where ``i`` is the word's place in decoder order.

Code and interleaver
~~~~~~~~~~~~~~~~~~~~

The encoder forms the ``K``-bit register ``r`` from the input bit, at the most
significant end, and the previous ``K - 1`` input bits, and sends
``parity(r & G0)`` and then ``parity(r & G1)``. It starts in state 0 and ends
every frame with ``K - 1`` zero bits, so the ``2 * FRAME_WORDS`` steps of a
frame carry ``2 * FRAME_WORDS - (K - 1)`` data bits.

The interleaver works on whole words. The transmitter writes the frame's words
row by row into an array of ``R = FRAME_WORDS / INTERLEAVE_COLUMNS`` rows and
sends it column by column, so decoder word ``i = r * INTERLEAVE_COLUMNS + c``
travels at link position ``c * R + r``.

Decoder arithmetic
~~~~~~~~~~~~~~~~~~

Each branch metric is the sum of two bit costs. With ``u = s + 2^(SOFT_BITS-1)``
for soft bit ``s``, a 1 costs ``u`` and a 0 costs ``2^SOFT_BITS - 1 - u``, so a
branch metric is at most ``BM_MAX = 2 * (2^SOFT_BITS - 1)``. Path metrics are
``ceil(log2((K + 1) * BM_MAX + 1)) + 1`` bits wide and wrap around. Each new
state has two predecessors, which differ in the oldest bit. The one whose
oldest bit is 1 wins when its candidate minus the other's, taken modulo the
metric range, has its top bit set, so ties go to the predecessor whose oldest
bit is 0. State 0 starts every frame at 0 and every other state at
``2 * BM_MAX``. The metrics never spread by more than the width allows, and
the reference model checks every decision against unbounded metrics. The
traceback starts in state 0 at the last step.

Throughput and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition accepts one word per cycle while the deinterleaver bank being
filled has room. ``lnk_ready`` is decided one edge ahead. It is 1 only when
that bank can take the word in the receive register, one more word that may
be accepted at the next edge, and one after that, or when the other bank is
also free. Banks that the decoder frees in the meantime are not counted, so
``lnk_ready`` can drop a few cycles early.

The forward pass takes one cycle per word, and a traceback waits until the
previous frame's output words have gone. ``fec_part`` therefore sustains one
frame every 146 cycles, about 88% of the link rate, and ``lnk_ready`` pushes
back for the rest. With a frame's words on consecutive cycles and the
decoder idle, ``fec_part`` puts out the frame's last output word at the 406th
``clk_div2`` edge after the edge that accepts its ``lnk_sof`` word.

Reset
~~~~~

``rst_n`` passes through three plain flip-flops on ``clk``. The second stage
is ``rst_early``, which clears ``lnk_ready`` and ``lnk_phase`` as the link
sections describe, and the third is ``rst``, which resets every other
register synchronously. A reset discards the frame being received, every
frame waiting in the deinterleaver or survivor memory, and an output frame in
progress, which stops without its remaining words. SRAM contents are not
cleared, because the bank flags that guard them are. ``lnk_ready`` is set at
the edge that ends ``rst`` from the empty banks that the reset leaves, so the
first word after reset is accepted at the first edge after ``rst`` is
released, however short the reset.

Ports
~~~~~

.. list-table:: FEC partition ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``
     - In
     - The chip's ``clk_div2``
   * - ``rst_n``
     - In
     - Active-low reset, asynchronous to ``clk``
   * - ``lnk_valid``, ``lnk_sof``, ``lnk_data[63:0]``
     - In
     - Link from the FFT, two complex samples a word, the earlier in bits
       31:0, each with the real part in bits 15:0 and the imaginary part in
       bits 31:16
   * - ``lnk_ready``
     - Out
     - The FEC accepts a word at the next common edge, from a flip-flop
   * - ``lnk_phase``
     - Out
     - Toggles at every edge out of early reset, from a flip-flop
   * - ``out_valid``, ``out_sof``, ``out_data[15:0]``
     - Out
     - Decoded data, no backpressure, ``out_sof`` and ``out_data`` 0 while
       ``out_valid`` is 0

Simulation
~~~~~~~~~~

Run ``tests/run_fec_smoke.sh fec_part`` or ``tests/run_fec_smoke.sh
fec_small``. The script generates random frames with the reference model
(``tests/models/fec_model.py``) into ``build/sim/fec/<wrapper>``, compiles
``tb/fec_part_tb.v`` with Icarus Verilog and runs it. The testbench plays the
FFT side of the link on its own ``clk`` at twice the FEC's clock. It frames
the words that it sends by the rule above, and the model decodes every frame
that the stream completes and none that a ``lnk_sof`` drops, so every output
word is checked against the model in order.

The sequence covers back-to-back frames, random gaps, longer and stray frames,
saturated and noisy samples, codeblocks sent in four pieces with ``lnk_sof``
on the first, and short frames that the next codeblock's ``lnk_sof`` drops.
Two FFT resets each cut a frame short, one after a third of a frame and one
three words before its end. An FEC reset in the middle of a codeblock makes
the FEC skip to the next one. There are also an FEC reset at a frame
boundary and one during an output frame, and the first transfer after every
reset is checked. The run fails unless it has dropped a frame, dropped the
frame cut by each FFT reset, checked a frame that opened inside a dropped
one, and skipped words after an FEC reset. It also compares every
word that the FFT side counted as sent with the words seen on ``clk_div2``,
so a word lost or repeated at the link fails the run. The macro models in
``rtl/models`` drive X on the read data except after a read, so a read port
used in the wrong cycle shows up in the comparison.

Top level
---------

The top holds the partition instances, the root clock mux and the divider.
Lane ``i`` is the pair ``u_fft<i>`` and ``u_fec<i>``, with the FFT's link
pins wired straight to the FEC's. Every lane has its own input stream and
output stream at the chip's pins, and the lanes share the clock, mode and reset
inputs. On ``chip_grid``, lanes 3 to 5 have no FEC, nor has lane 4 on
``chip_mixed``, and their FFTs send the link to the chip's pins instead.

.. list-table:: Top-level designs
   :header-rows: 1

   * - Design
     - Partitions
     - Top registers
     - Use
   * - ``chip_top``
     - ``u_fft0`` to ``u_fft3`` (``fft_part``), ``u_fec0`` to ``u_fec3``
       (``fec_part``)
     - ``u_clkdiv_reg``
     - Arrangement one
   * - ``chip_grid``
     - ``u_fft0`` to ``u_fft5`` (``fft_part``), ``u_fec0`` to ``u_fec2``
       (``fec_part``)
     - ``u_clkdiv_reg``
     - Arrangement two
   * - ``chip_mixed``
     - ``u_fft0`` to ``u_fft4`` (``fft_part``), ``u_fec0`` to ``u_fec3``
       (``fec_part``)
     - ``u_clkdiv_reg``
     - Arrangement three
   * - ``chip_small``
     - ``u_fft0``, ``u_fft1`` (``fft_small``), ``u_fec0``, ``u_fec1``
       (``fec_small``)
     - ``u_clkdiv_reg``, ``u_probe_reg``
     - Reduced chip for CI

``u_probe_reg`` samples ``probe_in`` on ``clk`` and drives ``probe_out``
(inverted twice, so in phase). It gives the reduced chip a top register on a
trunk clock, which the trunk builder must leave on the root net and report.

Ports
~~~~~

.. list-table:: Chip ports (``i`` is the lane)
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk_func``
     - In
     - source
     - Functional clock
   * - ``clk_test``
     - In
     - source
     - Test clock
   * - ``test_mode``
     - In
     - static
     - Selects ``clk_test`` when 1
   * - ``fft_rst_n``, ``fec_rst_n``
     - In
     - asynchronous
     - Resets of the FFT and FEC partitions, active low
   * - ``div_rst_n``
     - In
     - asynchronous
     - Reset of the divider, active low, at power-up only
   * - ``fft<i>_in_valid``, ``fft<i>_in_sof``, ``fft<i>_in_data[31:0]``
     - In
     - ``clk``
     - Input stream of lane ``i``
   * - ``fft<i>_in_ready``
     - Out
     - ``clk``
     - The FFT of lane ``i`` takes a sample at the next edge
   * - ``fec<i>_out_valid``, ``fec<i>_out_sof``, ``fec<i>_out_data[15:0]``
     - Out
     - ``clk_div2``
     - Decoded stream of lane ``i``, ``out_sof`` and ``out_data`` 0 while
       ``out_valid`` is 0
   * - ``fft<i>_lnk_valid``, ``fft<i>_lnk_sof``, ``fft<i>_lnk_data[63:0]``
     - Out
     - ``clk``
     - Link of lane ``i`` to a board device (``chip_grid`` lanes 3 to 5, ``chip_mixed`` lane 4)
   * - ``fft<i>_lnk_ready``, ``fft<i>_lnk_phase``
     - In
     - ``clk``
     - Link of lane ``i`` from a board device (``chip_grid`` lanes 3 to 5, ``chip_mixed`` lane 4)
   * - ``probe_in``, ``probe_out``
     - In, out
     - ``clk``
     - Probe register (``chip_small`` only)

Clock cells
~~~~~~~~~~~

The mux and the divider are library cells instantiated in the RTL, so that
their names and pins are fixed from synthesis to sign-off.

.. list-table:: Clock cells
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``u_clkmux_sel``
     - ``INVx2_ASAP7_75t_R``
     - ``test_mode_n``, the inverted select
   * - ``u_clkmux_func``, ``u_clkmux_test``
     - ``NAND2x2_ASAP7_75t_R``
     - Gate ``clk_func`` with ``test_mode_n`` and ``clk_test`` with
       ``test_mode``
   * - ``u_clkmux``
     - ``NAND2x2_ASAP7_75t_R``
     - Drives ``clk``, the root net of the ``clk`` trunk
   * - ``u_clkdiv_reg``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - Toggles through ``QN`` (net ``clkdiv_qn``), reset by ``div_rst_n``
   * - ``u_clkdiv_buf``
     - ``BUFx4_ASAP7_75t_R``
     - Drives ``clk_div2``, the root net of the ``clk_div2`` trunk

The trunk roots are therefore ``u_clkmux/Y`` for ``clk`` and
``u_clkdiv_buf/Y`` for ``clk_div2``, in both modes. The clock pin of
``u_clkdiv_reg`` (and of ``u_probe_reg`` on the reduced chip) is a tap on the
``clk`` root net.

.. list-table:: Dont-touch objects
   :header-rows: 1

   * - Object
     - Kind
     - Reason
   * - ``clk_test``, ``test_mode``
     - Net
     - Test clock input and mux select
   * - ``test_mode_n``, ``clk_func_n``, ``clk_test_n``
     - Net
     - Inside the mux
   * - ``clkdiv_qn``
     - Net
     - Between the divider and its buffer, where no tree may be built
   * - ``u_clkmux_sel``, ``u_clkmux_func``, ``u_clkmux_test``, ``u_clkmux``,
       ``u_clkdiv_buf``
     - Instance
     - The roots must keep their names, cells and places

``u_clkdiv_reg`` is not dont-touch, because the stock clock tree builder stops
(ODB-0370) when it has to move the clock pin of a dont-touch register. The flow
marks these objects in the floorplan step (``flow/top/dont_touch.tcl``), after
connecting every cell's supplies, because global connection skips dont-touch
instances.

Clock-generation group
~~~~~~~~~~~~~~~~~~~~~~

The root mux, the divider register and the divider's buffer are placed side
by side in one row, in the left channel beside the clock ports
(``flow/top/clock_group.tcl``, before detailed placement), and stay fixed
from then on. Both trunk roots, ``clk`` at the mux output and ``clk_div2`` at
the buffer output, then start at one place, and the nets between the six
cells are a few um long. The divider register drives only its own D input and
the buffer's input, about 1.5 fF with the wire, which the x1 register drives
near its intrinsic delay. ASAP7 has no larger register with an asynchronous
reset. The tree builder clones a clock driver whose loads lie far apart,
which fails on a dont-touch cell, and it leaves a fixed driver alone.

Where the placer chose the places, on the first version of arrangement one,
it left the divider register 52 um from its buffer, so the divided clock
reached its root about 240 ps after the mux output at SS. The functional
clock's root stage had to match that, with chains of 9 to 20 buffers, and
every instance latency was near 870 ps at SS.

Floorplan
~~~~~~~~~

The lanes fill two rows, FFT then FEC from left to right, so that each link
crosses one vertical channel. The partitions' clock ports sit in the middle
of their bottom edge, so the lower row is mirrored about the x axis (``MX``)
and both rows face the central channel with their clock ports. A channel of
width ``W`` surrounds every partition, the die edge included. The macro
placement script ``flow/top/macro_place.tcl`` reads the clock port's side
from each partition's abstract and picks the orientations from it, so a
partition that moves its clock port still faces the central channel.

The channel width follows from what the trunk and the link need between two
partitions.

.. list-table:: Channel width
   :header-rows: 1

   * - Need
     - Width
   * - Halo without rows on both sides (``MACRO_ROWS_HALO``)
     - 4 um
   * - Hold buffers on the link: up to three ``BUFx2`` (0.38 by 0.27 um) on
       each of 67 link nets, a little over 20 um2 a lane, at 60% density along
       the partition edge
     - 2 um
   * - Trunk cells at a branch point or port: up to three final-stage cells
       and a repeater side by side, ``BUFx24`` being 0.97 um wide
     - 4 um
   * - Detour legs of the length-matched branches: the longest detour is about
       one partition edge, folded into legs two gcells (1.14 um) apart, so that
       legs of about 14 um keep it within a few microns of channel length
     - 14 um
   * - Total
     - 24 um

The die then follows from the partitions' own sizes, with ``L`` lanes a row,
FFT and FEC widths ``w_fft`` and ``w_fec`` and the taller height ``h``: the
core is ``L (w_fft + w_fec) + (2 L + 1) W`` wide and ``2 h + 3 W`` high, and the
die adds a 4 um margin all round, between the rows and the ports.
``flow/top/common.mk`` computes both from the abstracts, so a rehardened
partition moves the channels but never narrows them. The sizes of each run are
recorded in ``runs/arrangement1.md``.

The top's power grid has rails and M5 to M7 straps in the channels and M8
straps across the whole die. The partitions bring their supplies up to M7
straps, and the grid puts vias where the top's M8 straps cross them. Each
lane's ports are placed on the die edge beside its own partition, the clock,
mode, reset and probe ports on the left edge at the central channel.

Arrangement two
~~~~~~~~~~~~~~~

``chip_grid`` places its nine partitions in three rows of three, FFT, FEC
and FFT from left to right. Each FEC is fed by the FFT on its left, so every
link crosses one vertical channel, and the FFT on the right sends its link
off chip. A channel of width ``W`` surrounds every partition, as in
arrangement one, so the channels run in both directions. The horizontal
channels are numbered from ``H0`` along the bottom edge of the core to ``H3``
along the top edge, and the vertical ones from ``V0`` at the left edge to
``V3`` at the right edge.

Both partitions have their clock port in the middle of the bottom edge. The
bottom row is mirrored about the x axis (``MX``), so that rows 0 and 1 face
``H1`` with their clock ports, and the top row stays unmirrored and faces
``H2``. The trunk therefore serves ports in two channels, 112 um apart, and
must turn round the middle row through the vertical channels to reach the
top row. Within a row, every partition is aligned to the edge that its clock
port faces, so the three ports of a row lie on one line.

.. list-table:: Partitions of ``chip_grid``
   :header-rows: 1

   * - Row
     - Instances, left to right
     - Orientation
     - Clock ports face
   * - 2 (top)
     - ``u_fft2``, ``u_fec2``, ``u_fft5``
     - ``R0``
     - ``H2``
   * - 1
     - ``u_fft1``, ``u_fec1``, ``u_fft4``
     - ``R0``
     - ``H1``
   * - 0 (bottom)
     - ``u_fft0``, ``u_fec0``, ``u_fft3``
     - ``MX``
     - ``H1``

The grid and the channel that each row faces are set in
``flow/top/chip_grid.mk`` (``TOP_GRID`` and ``TOP_GRID_CLOCK_CHANNELS``).
``flow/top/grid_place.tcl`` reads the clock port's side from each
abstract and picks each row's orientation from it. It stops with an error if
a clock port lies on a side edge, or if a row is asked to face a channel that
does not border it.

The core is as wide as the three columns and four vertical channels, and as
high as three rows of the taller partition and four horizontal channels:

.. list-table:: Core of ``chip_grid``
   :header-rows: 1

   * - Dimension
     - Formula
     - With ``w_fft`` = 79.90, ``w_fec`` = 88.72, ``h`` = 88.72, ``W`` = 24 um
   * - Width
     - ``2 w_fft + w_fec + 4 W``
     - 344.52, rounded up to 345 um
   * - Height
     - ``3 h + 4 W``
     - 362.16, rounded up to 363 um

With the 4 um margin all round, the die is 353 by 371 um.
``flow/top/chip_grid.mk`` computes the core from the abstracts as
``common.mk`` does for arrangement one. The sizes, the start and the
baselines of each run are recorded in ``runs/arrangement2.md``.

``flow/top/grid_io.tcl`` places each group of a lane's ports (input stream,
output stream or off-chip link) on the die edge nearest the partition pins
that it connects to, along that partition's own extent:

.. list-table:: Port edges of ``chip_grid``
   :header-rows: 1

   * - Ports
     - Edge
   * - ``fft0``, ``fft1`` and ``fft2`` inputs
     - left
   * - ``fec0`` outputs, ``fft3`` inputs
     - bottom
   * - ``fec2`` outputs, ``fft5`` inputs
     - top
   * - ``fec1`` outputs, ``fft4`` inputs, the links of ``fft3`` to ``fft5``
     - right
   * - Clock, mode and reset ports
     - left, in ``H1``

The clock, mode and reset ports go in the channel that most clock ports
face, and the clock-generation group is placed beside them at the left end
of ``H1``.

Arrangement three
~~~~~~~~~~~~~~~~~

``chip_mixed`` places five ``fft_part`` and four ``fec_part`` off any regular
grid, in all four orientations that keep the partitions' layers in their
directions, with channels of many widths, two obstacles and the clock
sources in the bottom-left corner. It tests what the other arrangements leave
out: ports that only a narrow channel reaches, paths that must go round an
obstacle, and trunk paths whose lengths differ by a factor of three. Lanes 0
to 3 each have an FFT feeding an FEC, and ``u_fft4`` sends its link off chip
as lanes 3 to 5 of ``chip_grid`` do. The partitions are the same hardened
views as on the other chips.

.. list-table:: Partitions of ``chip_mixed`` (um from the die's lower-left corner)
   :header-rows: 1

   * - Instance
     - Orientation
     - Placed outline
     - Clock port at
     - Clock port faces
   * - ``u_fft0``
     - ``MX``
     - 28.032, 77.327 to 107.929, 157.224
     - 67.98, 157.13
     - the open area above it
   * - ``u_fec0``
     - ``R0``
     - 260.304, 72.960 to 349.025, 161.681
     - 304.67, 73.06
     - the open area below it
   * - ``u_fec1``
     - ``MX``
     - 131.856, 28.039 to 220.577, 116.760
     - 176.22, 116.66
     - the narrow channel
   * - ``u_fft1``
     - ``MY``
     - 136.175, 121.632 to 216.072, 201.529
     - 176.12, 121.73
     - the narrow channel
   * - ``u_fec2``
     - ``MY``
     - 28.039, 224.832 to 116.760, 313.553
     - 72.40, 224.93
     - the open area above ``u_fft0``
   * - ``u_fft2``
     - ``R180``
     - 140.447, 229.199 to 220.344, 309.096
     - 180.40, 309.00
     - the top edge channel
   * - ``u_fec3``
     - ``R180``
     - 250.279, 185.383 to 339.000, 274.104
     - 294.64, 274.01
     - the open area at the top edge
   * - ``u_fft3``
     - ``MY``
     - 362.735, 189.648 to 442.632, 269.545
     - 402.68, 189.74
     - the open area above ``u_fft4``
   * - ``u_fft4``
     - ``R0``
     - 372.720, 64.032 to 452.617, 143.929
     - 412.67, 64.13
     - the open area below it

The table is ``TOP_PLACEMENT`` in ``flow/top/chip_mixed.mk``, and
``flow/top/mixed_place.tcl`` places it. ``place_macro`` moves each outline by
up to 0.05 um, so that every pin lies on its layer's track. The script stops
if the table leaves out a partition, names an orientation other than ``R0``,
``MX``, ``MY`` and ``R180``, puts an outline outside the core, or brings two
outlines closer than ``TOP_MIN_CHANNEL`` (4.8 um). The core is fixed at 472.93
by 333.72 um, 4.05 um from the die edge on every side, and the die at 481 by
342 um, so a partition rehardened to another size needs a new table.

Each FFT's link pins are on its east edge in ``R0`` and ``MX`` and on its west
edge in ``MY`` and ``R180``, and each FEC's on the other edge, so a lane
whose two partitions sit side by side has both of them mirrored about the y
axis or neither. Lane 1 is stacked instead: ``u_fft1`` sits above ``u_fec1``,
both with their link pins on the west edge, and its link runs 88 um down the
channel on their west side. Lane 0 sends its link from ``u_fft0`` through the
narrow channel between ``u_fec1`` and ``u_fft1`` to ``u_fec0``. Its pins lie
between y 115.8 and 122.4 um on both partitions, so the link enters the
channel (y 116.76 to 121.63 um) with jogs of under a micron.

Orientations
^^^^^^^^^^^^

All four orientations are allowed, for these reasons:

.. list-table:: Partition orientations on the ASAP7 top
   :header-rows: 1

   * - Orientation
     - Rows
     - Power straps
   * - ``R0``
     - The partition keeps its own rows, 287 rows in ``fft_part`` with
       ``R0`` rows at both ends, inside its outline.
     - 14 VDD and 15 VSS straps on M7 in ``fft_part`` (16 and 16 in
       ``fec_part``), 5.4 um apart, each crossed by the top's M8 straps
       every 10.8 um.
   * - ``MX``
     - The row order is reversed inside the partition, which only its own
       rails see.
     - The straps stay vertical and keep their x positions, so the same M8
       straps cross them.
   * - ``MY``
     - The rows keep their order. A partition has no site, so no row rule
       applies to its x position.
     - The straps move to the mirrored x positions and VDD comes before VSS,
       but every strap still runs the partition's full height under the M8
       straps.
   * - ``R180``
     - As ``MX``.
     - As ``MY``.

The top's rows alternate ``R0`` and ``MX`` every 0.27 um, but they stop
``MACRO_ROWS_HALO`` (2 um) short of every partition, and a partition's own
rows and rails end inside its outline. No top row ever abuts a partition
row, so the parity of the top's rows puts no condition on a partition's
orientation or y position, and ``place_macro`` aligns the outline to the 0.048
um track grid of M4 and M5 rather than to the rows. The partitions' supply pins
are the M7 straps alone, and the top's M8 straps are horizontal, so any
orientation that keeps M7 vertical lands vias on every strap. On the floorplan
of ``chip_mixed`` every M7 strap of every partition received vias from M8 in
each of the four orientations (98 to 144 for each net of a partition), ``check_power_grid`` found VDD
and VSS each in one piece, and every clock and link pin lay on its track. A
quarter turn would lay the straps parallel to M8 and put the M4 and M5 pins
across their layers' directions, which is why ``R90`` and its kin are not
used.

Channels
^^^^^^^^

.. list-table:: Channels of ``chip_mixed``
   :header-rows: 1

   * - Channel
     - Between
     - Width (um)
   * - Narrow
     - ``u_fec1`` and ``u_fft1``
     - 4.87
   * - Core edge
     - left, bottom, right and top partitions and the core edge
     - 24.0 to 24.5
   * - Vertical, standard
     - ``u_fft0`` and ``u_fec1``, ``u_fec0`` and ``u_fft4``, ``u_fec2`` and
       ``u_fft2``, ``u_fec3`` and ``u_fft3``
     - 24.0
   * - Horizontal, standard
     - ``u_fec0`` and ``u_fec3``
     - 24.0
   * - Stack to upper band
     - ``u_fft1`` and ``u_fft2``
     - 28.0
   * - Upper band
     - ``u_fft2`` and ``u_fec3``
     - 30.0
   * - Wide
     - ``u_fec1`` and ``u_fec0``, where lane 0's link leaves the narrow
       channel
     - 40.0 (44.3 beside ``u_fft1``)
   * - Open areas
     - above ``u_fft4``, above ``u_fft0``, below ``u_fft0`` (clock corner)
     - 45.8, 67.7, 73.3

The narrow channel must hold one row of trunk buffers beside the 68 wires of
lane 0's link. The link runs along it on M4, because M2 carries the rows'
rails and the cells' pins, M3 and M5 run across the channel, and M6 and M7
are the trunk's. M4 has a pitch of 0.048 um, and the global router takes 75%
of each layer's tracks (the platform's adjustment of 0.25), so the link needs
68 / 0.75 = 91 tracks, 4.37 um. The trunk's buffers are single-row cells, and
M4 over their row must stay free for their pins, so the row's 0.27 um comes
beside the link, 4.64 um in all. The rows are fixed on a 0.27 um grid from
the core's edge while the partitions' edges follow the 0.048 um track grid,
so up to one more row's height is lost to the offset, which gives 4.91 um.
The table asks for 4.90 um, and ``place_macro`` leaves 4.87 um. The rows
must also keep 2 um from each partition, which 4.54 um would meet, so the
link's wires and not the halos set the width. Three rows of 0.27 um fit
between the halos (y 118.53 to 119.34 um), but the link's 4.37 um of M4
leaves 0.50 um, so the trunk can count on one row with free M4 above it.

Obstacles
^^^^^^^^^

``TOP_OBSTACLES`` in ``flow/top/chip_mixed.mk`` names two obstacles, which
``flow/top/mixed_place.tcl`` blocks for placement in the floorplan and
``flow/top/obstacles.tcl`` blocks for routing after the power grid, so that
the grid is the same as on the other tops.

.. list-table:: Obstacles of ``chip_mixed`` (um)
   :header-rows: 1

   * - Obstacle
     - Rectangle
     - Blocked
   * - Footprint of a 26 by 21 um block at the left die edge (x 0 to 26, y 135
       to 156) with its 2 um halo, against ``u_fft0``
     - 0, 133 to 28, 158
     - Placement (a hard blockage, and the rows under it are cut), routing
       on M1 to M7
   * - Trunk-layer blockage across the west end of the narrow channel
     - 131.826, 115 to 156, 123
     - Routing on M6 and M7

The footprint closes the left edge channel beside ``u_fft0``, die margin
included, and its ports go on the free part of the left edge.
``flow/top/mixed_io.tcl`` places each lane's ports as ``grid_io.tcl`` does,
less the span of any obstacle that reaches that edge. The trunk-layer
blockage leaves lane 0's link on M4 free, but the trunk must enter the
narrow channel from its east end.

``flow/top/channel_paths.sh`` measures the shortest rectilinear path through
the channels from each clock root to each clock port, on a 0.25 um grid in
which the partitions' outlines are closed and their halos open, once
without and once with the obstacles' rectangles on the trunk layers. A port
opens on the first free grid cell within 1 um of its pin's centre. The
script fails unless the obstacles lengthen at least the given number of
ports' paths from every root. ``PATHS_ROOTS`` names other root pins than the
test chip's. On the start, from ``u_clkmux/Y`` (``u_clkdiv_buf/Y``
is 2 um to its right and gives paths 2 um shorter):

.. list-table:: Shortest channel paths from ``u_clkmux/Y`` (um)
   :header-rows: 1

   * - Port
     - Without obstacles
     - With obstacles
     - Blocked by
   * - ``u_fft0/clk``
     - 195.8
     - 275.8
     - the footprint
   * - ``u_fec1/clk``
     - 263.2
     - 351.8
     - the trunk-layer blockage
   * - ``u_fec2/clk``
     - 267.5
     - 338.5
     - the footprint
   * - ``u_fft1/clk``
     - 267.8
     - 356.2
     - the trunk-layer blockage
   * - ``u_fec0/clk``
     - 348.0
     - 348.0
     -
   * - ``u_fft4/clk``
     - 447.0
     - 447.0
     -
   * - ``u_fft2/clk``
     - 460.0
     - 460.0
     -
   * - ``u_fec3/clk``
     - 538.8
     - 538.8
     -
   * - ``u_fft3/clk``
     - 562.5
     - 562.5
     -

Without the footprint, the paths to ``u_fft0`` and ``u_fec2`` go straight up
the left edge channel. With it, they must cross to the channel east of
``u_fft0``. Without the trunk-layer blockage, the paths to the two ports in
the narrow channel enter it from the west. With it, they go on along the
bottom edge channel to the wide channel and back 44 um from the east.

Clock group
^^^^^^^^^^^

``TOP_CONTROL_PORTS`` puts the clock, mode and reset ports on the left edge
between y 12 and 24 um, in the bottom-left corner, and
``flow/top/clock_group.tcl`` places the clock-generation group beside them,
as on the other tops:

.. code-block:: text

   Clock group placed in row ROW_72 from x 4.266 to 7.884 um at y 23.490 um

The trunk roots ``u_clkmux/Y`` and ``u_clkdiv_buf/Y`` are then at (5.83,
23.63) and (7.79, 23.62) um. The shortest channel paths to the ports run from
196 to 563 um, and a balanced trunk must bring every port up to the longest
of them. The sizes and figures of each run are recorded in
``runs/arrangement3.md``.

.. list-table:: Port edges of ``chip_mixed``
   :header-rows: 1

   * - Ports
     - Edge
   * - ``fft0`` inputs (between y 77.3 and 132.0, below the footprint),
       ``fec2`` outputs
     - left
   * - ``fec0`` and ``fec1`` outputs
     - bottom
   * - ``fft1`` and ``fft2`` inputs, ``fec3`` outputs
     - top
   * - ``fft3`` and ``fft4`` inputs, the link of ``fft4``
     - right
   * - Clock, mode and reset ports
     - left, y 12 to 24 um

Top-level flow
~~~~~~~~~~~~~~

The tops run through ORFS with ``flow/top/chip_small.mk``,
``flow/top/chip_top.mk``, ``flow/top/chip_grid.mk`` and ``flow/top/chip_mixed.mk`` as design configurations, ``build/top/orfs`` as
``WORK_HOME`` and the partition views from ``build/part/<design>/export``. Both
corners are loaded from placement on (``CORNERS = slow fast``), each with the
partitions' Liberty of that corner.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Result
   * - ``top-small``, ``top``, ``top-grid``, ``top-mixed``
     - Placed start in ``build/top/<design>/start``: ``start.odb``,
       ``start.sdc`` and ``start.v``
   * - ``baseline-small``, ``baseline``, ``baseline2``, ``baseline-grid``,
       ``baseline2-grid``, ``baseline-mixed``, ``baseline2-mixed``
     - Stock baseline from that start, run ``run1`` (``run2`` for
       ``baseline2``, ``baseline2-grid`` and ``baseline2-mixed``), final views in
       ``build/baseline/<design>/<run>/final``
   * - ``arrangement1``
     - ``top``, ``baseline`` and ``baseline2``
   * - ``arrangement2``
     - ``top-grid``, ``baseline-grid`` and ``baseline2-grid``
   * - ``arrangement3``
     - ``top-mixed``, ``baseline-mixed`` and ``baseline2-mixed``
   * - ``link-test``
     - The link test below

The placed start is ORFS's ``3_place.odb`` with its SDC. The baseline copies
it into the flow variant ``baseline_<run>`` and runs ORFS's clock tree stage
(``clock_tree_synthesis`` with insertion delay on, then its repair), global
and detailed routing, fill and the final report, which extracts
``6_final.spef`` with the platform's RCX rules. The repair after the tree runs
from ``POST_CTS_TCL`` (``flow/top/cts.tcl``) with ``SKIP_CTS_REPAIR_TIMING``
set, because the stock call stops at its cap of 20% added buffers
(RSZ-0060) long before the link's hold is met. The hook runs the same
``repair_timing_helper`` with the cap lifted. Settings up to placement live in
``flow/top/common.mk``, later ones in ``cts.mk`` and ``route.mk``, so that a
change to the baseline's settings leaves the placed start alone. ``top.odb``, ``top.v``,
``top.spef`` and ``top.sdc`` in the final folder link to ``6_final.*``.
The static IR drop check (``make ir-baseline``, ``flow/top/ir.mk``) runs on
the final folder apart from the build and writes ``ir.txt`` beside it, not in
it, because the judge's stage hashes the final folder. To run
another flow from the same start, copy ``start.odb`` and ``start.sdc`` to
``3_place.odb`` and ``3_place.sdc`` of a flow variant of your own and call
ORFS with the same design configuration and ``WORK_HOME``.

Link test
~~~~~~~~~

``tests/run_link_test.sh`` simulates ``chip_small`` with the RTL of
``fft_small`` and ``fec_small``, the SRAM models of ``rtl/models`` and the
kit's cell models for the mux and the divider, which it reads from the
platform at run time. ``tb/chip_link_tb.v`` feeds random input streams with
gaps into both FFTs and checks both links at every falling edge of ``clk``,
where every register is stable.

It records each word that the FFT sends, at an edge that the FFT takes for a
common one with ``lnk_valid`` and ``lnk_ready`` high, and each word that the
FEC captures into its receive register. The two sequences must be identical,
and the FFT must send its words in the order it queued them, each once. It
also checks that the link signals change only at common edges, that no port
takes a transfer while the logic behind it is in reset, that the FFT takes a
sample in the first cycle after each of its resets, and that a waiting word
crosses in the first FEC cycle after each FEC reset. The sequence runs with
``clk_func`` and then with ``clk_test`` (13 ns against 10 ns): normal
traffic, an FFT reset released at an even and at an odd ``clk`` edge, an FEC
reset, and both again, and then a reset pin low at one edge of each side while
its ready output is 0 for another reason (a frame of zeros, or a full
deinterleaver), after which the transfer must come in the first
cycle after ``rst`` is released. The script prints ``PASS`` or ``FAIL`` and exits with
1 on a failure. ``FFT_SOURCES`` or ``FEC_SOURCES`` run it on a variant of a
partition's RTL.

Chip constraints
----------------

Each top has one SDC per mode, ``constraints/<design>.func.sdc`` and
``constraints/<design>.test.sdc``, in ps and fF. The flow reads the functional
one. They differ only in the mode: ``test_mode`` is held at 0 or 1 by case
analysis, the idle clock input is held at 0, and the clock is created on
``clk_func`` or ``clk_test``.

Clocks
~~~~~~

The chip period is the shortest that both partitions meet,
``max(P_fft, P_fec / 2)``, where each ``P`` is the clock period in the
partition's own SDC (``flow/partition``). The partitions are hardened at
``P_fft`` = 1500 ps and ``P_fec`` = 1000 ps, so the period ``T`` is 1500 ps and
``clk_div2`` is 3000 ps. A change of either partition's period must be carried
into ``set period`` of the six chip SDCs at ``T`` = 1500 ps, the functional and
test SDCs of ``chip_top``, ``chip_grid`` and ``chip_mixed``. The reduced chip's partitions are
hardened at 2000 ps each to keep CI short, so ``chip_small`` runs at ``T`` =
2000 ps. Its inputs then have 250 ps more for both setup and hold than the
figures below give, and its outputs 500 ps more for setup.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk_func``
     - port ``clk_func``
     - ``T``
     - functional
   * - ``clk_test``
     - port ``clk_test``
     - ``T``
     - test
   * - ``clk_div2``
     - ``u_clkdiv_buf/Y``, divided by 2 from ``u_clkdiv_reg/CLK``
     - ``2 T``
     - both
   * - ``board``
     - virtual
     - ``T``
     - both
   * - ``board_div2``
     - virtual
     - ``2 T``
     - both

``clk_div2`` is created on the buffer's output, because the stock clock tree
builder crashes on a generated clock on the register's own output. The FFT to
FEC link runs between ``clk`` and ``clk_div2`` with no exception, as explained
above. The clock ports are driven by ``BUFx4_ASAP7_75t_R``. Both SDCs set 5%
early and late derates, the same that sign-off applies, so that the flow's
own repair sees the judged timing.

Board interface
~~~~~~~~~~~~~~~

The chip has no PLL. The board clocks the chip and its own devices from one
clock, which the SDC takes as it arrives at the chip's clock port: the
virtual clock ``board``, and ``board_div2`` at half the rate for the FEC
side, in phase with ``clk_div2`` once both dividers leave reset together
(Clocks and resets gives the chip divider's phase).
Every port path counts the clock's insertion delay up to the partition
register, hold included, so a trunk that moves the insertion delay moves
the port slacks with it.

The insertion delay is a large part of the period. At SS the stock tree
clocks the FFT registers about 390 ps after the clock port and a balanced
trunk about 870 ps, against ``T`` = 1500 ps. A board that launched the
inputs at the rising edge would need a minimum input delay above the
insertion delay to hold, about 1 ns at SS, which no board device gives. The
board therefore launches the chip's inputs after the falling edge of its
clock and captures the chip's outputs at the rising edge. These figures are
assumptions for the test chip, not measurements of a board:

.. list-table:: Assumed board figures (ps)
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Launch, earliest (``launch_min``)
     - 150
     - Board device clock-to-output at least 100, trace at least 50
   * - Launch, latest (``launch_max``)
     - 450
     - Board device clock-to-output at most 300, trace at most 150
   * - Output delay, max (``capture_max``)
     - 300
     - Board device setup 150, trace at most 150
   * - Output delay, min (``capture_min``)
     - -50
     - Trace at least 50, less a board device hold of 100

Launch figures count from the falling edge, ``T / 2`` = 750 ps. An input then
reaches its pin 900 to 1200 ps after the rising edge. With the 5% derates and
a register hold of about 18 ps at SS, it holds while 1.05 times the clock's
arrival at the register stays below 882 ps plus 0.95 times the path from the
pin, an insertion delay of about 840 ps plus 0.9 times the path. It sets up
with ``T`` plus that clock arrival, less 1200 ps, for the path. An output
captured at the next rising edge leaves 1200 ps, or 1143 ps after the late
derate, for the insertion delay, the clock-to-output and the path. The board
releases the chip's divider reset and its own together, so ``board_div2``
and ``clk_div2`` are in phase; one period out of phase, an FEC output would
have 1500 ps less, which the constraints do not check.

.. list-table:: Port constraints
   :header-rows: 1

   * - Ports
     - Clock
     - Delays
   * - FFT inputs, ``fft_rst_n``, ``div_rst_n``, ``probe_in``
     - ``board``, falling edge
     - input, min 150, max 450
   * - ``fft<i>_in_ready``, ``probe_out``
     - ``board``
     - output, min -50, max 300
   * - FEC outputs
     - ``board_div2``
     - output, min -50, max 300
   * - ``fec_rst_n``
     - ``board_div2``, falling edge
     - input, min 150, max 450
   * - ``fft<i>_lnk_ready``, ``fft<i>_lnk_phase`` (``chip_grid``, ``chip_mixed``)
     - ``board``, falling edge
     - input, min 150, max 450
   * - ``fft<i>_lnk_valid``, ``fft<i>_lnk_sof``, ``fft<i>_lnk_data``
       (``chip_grid``, ``chip_mixed``)
     - ``board``
     - output, min -50, max 300

Every data input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads
5 fF. The stock repair steps of the top, in the baseline and after the trunk,
read these constraints, and the judge counts every port path's setup and
hold violations among the other violations and lists them apart.

