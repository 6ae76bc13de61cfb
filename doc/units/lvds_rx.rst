LVDS capture and lane alignment
===============================

The front end sends four ports of 24-bit samples over 14 LVDS pairs into bank
6. ``lvds_rx`` turns the forwarded clock into the edge clock and the word
clock, delays and deserializes every pair 4:1, aligns the lanes on a training
pattern and hands one sample of all four ports to capture every second word
clock. ``lvds_clock_monitor`` runs on the core clock, watches the word clock
and restarts the edge clock after a loss without reconfiguration.

Link specification
------------------

We own both ends of the link, so its format is fixed here.

.. list-table::
   :header-rows: 1

   * - Pairs
     - Use
   * - 1
     - forwarded clock, 204.8 MHz, on PCLKT6_0, edges centred in the data bits at the source
   * - 1
     - frame pair, one word per sample
   * - 12
     - data, port ``p`` on pairs ``3p``, ``3p+1`` and ``3p+2``

Every pair runs at 409.6 Mb/s (DDR), 8 bits per sample, most significant bit
first, which gives 51.2 Msps per port. The data pairs of port ``p`` carry bits
[23:16], [15:8] and [7:0] of its sample ``{I[11:0], Q[11:0]}``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Frame word
     - Data words
   * - data
     - 0xF0
     - sample bits
   * - training
     - 0xE0
     - 0x2D on every data pair

The front end trains for at least 2^16 sample periods (1.28 ms) after its
forwarded clock starts, and for as long as ``lvds_train_req`` (LVCMOS25, one
pin in a left-side bank) is high. It switches mode only at a sample boundary,
and training ends when the frame word returns to 0xF0. The eight rotations of
0x2D are all different, and 0xE0 is not a rotation of 0xF0, so one training
word fixes the bit position of every lane.

Pair-to-pair skew may reach one bit period (2.44 ns), which is an assumed
figure.

Structure
---------

- ``ECLKSYNCB`` passes the forwarded clock to the edge clock. Its ``STOP``
  input comes from the monitor.
- ``CLKDIVF`` (``DIV = "2.0"``) makes the 102.4 MHz word clock ``lvds_word``.
  Its ``RST`` and the ``RST`` of every ``IDDRX2F`` come from the monitor.
- Each pair goes through a ``DELAYF`` (128 taps of about 25 ps) and an
  ``IDDRX2F``, which delivers 4 bits per word clock. ``Q0`` is taken as the
  first bit received. ``ALIGNWD`` is tied low because the word boundary is
  found in fabric.
- ``lvds_align`` holds the alignment sequence, the sample capture and the
  registers, all on the word clock. Its reset is split into five groups, one
  per port's three pairs and one for the frame pair with the sequence and the
  capture, each through its own ``reset_sync``. The register port takes
  ``word_rst_n`` directly.
- A 4-bit counter on the word clock gives the alive toggle (bit 3, which
  changes every 8 word clocks). It is reset only by ``alive_arst_n``, never by
  the word reset.

Ports
-----

``lvds_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``lvds_clk``, ``lvds_frame``, ``lvds_data``
     - in
     - 1, 1, 12
     - true sides of the LVDS25 input pairs
   * - ``lvds_train_req``
     - out
     - 1
     - training request to the front end, high in the word reset
   * - ``eclk_stop``, ``eclk_div_rst``
     - in
     - 1 each
     - restart controls from the monitor
   * - ``word_clk``
     - out
     - 1
     - ``lvds_word`` from ``CLKDIVF``
   * - ``word_rst_n``
     - in
     - 1
     - word domain reset from the reset controller
   * - ``alive_arst_n``
     - in
     - 1
     - power-on reset of the alive counter
   * - ``lvds_alive``
     - out
     - 1
     - alive toggle for the monitor
   * - ``trained``
     - out
     - 1
     - all lanes aligned (word domain level)
   * - ``cap_valid``, ``cap_data``, ``cap_frame_err``
     - out
     - 1, 96, 1
     - one sample of four ports per strobe, port ``p`` at ``[24p+23:24p]``
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:2]``, ``reg_wdata``
     - in
     -
     - register request in the word domain, from ``reg_cdc``
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     -
     - one-clock acknowledge

``lvds_clock_monitor`` (core clock):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``core_clk`` and ``core_rst_n``
   * - ``lvds_alive``, ``lvds_trained``
     - in
     - 1 each
     - from ``lvds_rx``, synchronized here with two flops
   * - ``word_arst_n``
     - out
     - 1
     - low holds the word domain in reset (``word_hold_n`` of ``reset_ctrl``)
   * - ``eclk_stop``, ``eclk_div_rst``
     - out
     - 1 each
     - to ``ECLKSYNCB`` and ``CLKDIVF``
   * - ``lvds_lost``
     - out
     - 1
     - high while the link is down, from a loss until the word domain is released
   * - ``lvds_ready``
     - out
     - 1
     - link running and all lanes trained
   * - ``reg_req``, ``reg_we``, ``reg_offset[7:2]``, ``reg_wdata``
     - in
     -
     - register request from regbank, held until ``reg_ack``
   * - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - out
     -
     - one-clock acknowledge, error flag and read data

The monitor port follows the core register bus, with the block offset in
place of the address. Regbank decodes 0x000100 to 0x0001FF to it.

Alignment
---------

Alignment runs after the word reset, after a host retrain, and after a frame
error. ``lvds_train_req`` is high from the start of the sequence until all
lanes are aligned, and while the override bit is set.

1. Wait 256 word clocks with every ``DELAYF`` at tap 0, so the front end has
   switched to training.
2. Eye search. All lanes step through the 128 taps together. At each tap the
   lane is watched for 64 word clocks after 8 clocks of settling, and it is
   stable when every new 4-bit word repeats the bits of 8 bit periods before.
   One shared update unit keeps, per lane, the current run of stable taps, the
   widest run and its centre in a 16-entry LUT memory. It reads, updates and
   writes in three registered stages. A lane whose widest run is below 16
   taps sends the sequence back to step 1.
3. Centring. Every tap is loaded back to 0, and the lanes are moved one after
   the other to the centre of their widest run. The centre is read from the
   memory into a register, one clock after the lane changes, and each move
   pulse comes two clocks after that.
4. Frame word. The frame lane is read at every eighth bit as a byte. After
   each miss the byte is taken one bit earlier (a new offset within the
   4-bit word, and every fourth miss also one word clock later). Sixteen
   bytes of 0xE0 in a row lock it. After 32 misses the sequence restarts.
5. Slip. Each data lane tries slips of 0, 1, 2, 3, -4, -3, -2 and -1 bits
   against the frame word until sixteen bytes of 0x2D in a row lock it. A
   slip ``s`` means the byte is taken ``s`` bits earlier than the frame byte.
   A lane that has not locked after 4,096 word clocks restarts the sequence.
6. Trained. ``lvds_train_req`` falls. The first frame word of 0xF0 starts
   data mode.

The slip range covers any offset from -4 to +3 bits. The skew of one bit
period and the delay range of 1.31 bit periods (128 taps of 25 ps) give at
most 2.3 bit periods between two lanes, so the slip found always belongs to
the same sample as the frame word. An offset outside the range would pair a
data byte with the neighbouring sample, and training cannot detect that.

A byte is picked by a 4:1 bit selector followed by a delay of zero to two
words, both pipelined. The first two bytes after a change of offset are mixed,
so both searches skip them.

.. list-table::
   :header-rows: 1

   * - Step
     - Word clocks
   * - wait
     - 256
   * - eye search
     - 12,160 (128 taps of 95 clocks)
   * - centring
     - 4 + 4 per tap moved + 4 per lane, at most 6,660
   * - frame word and slips
     - a few hundred, at most 1,400 and 4,096
   * - total
     - about 15,000 (150 us), at most about 24,400 (240 us)

Capture
-------

In data mode ``cap_valid`` is high in every second word clock. The sample
leaves one sample period after its bytes were taken, because a data lane may
lead the frame pair by up to four bits: when the stream breaks, the sample
before the first bad frame word can already hold a shifted byte. A frame word
other than 0xF0 therefore flags the previous sample with ``cap_frame_err``,
counts one frame error, ends data mode and starts a retrain. No further sample
leaves until the lanes are trained again. Capture must drop the flagged sample
and end there.

Clock-loss monitor
------------------

The alive toggle changes every 8 word clocks (78.125 ns, 4 core clocks). After
the two-flop synchronizer its edges are 3 to 5 core clocks apart, at any
offset of a few hundred ppm between the front end and the core clock. The
toggle is a counter bit, so it never aliases with the core clock. The clock
is declared lost after 7 core clocks without an edge, which leaves a margin of
2 clocks over the longest normal interval.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
     - Outputs
   * - wait
     - the toggle has run without a gap for 5,120 core clocks (100 us)
     - ``word_arst_n`` low, ``lvds_lost`` high
   * - stop
     - 16 clocks
     - ``eclk_stop`` high
   * - reset
     - 16 clocks
     - ``eclk_stop`` and ``eclk_div_rst`` high
   * - release
     - 16 clocks
     - ``eclk_div_rst`` low, ``eclk_stop`` still high
   * - start
     - 32 clocks, then back to wait if the toggle has a gap of 7 clocks
     - ``eclk_stop`` low
   * - run
     - a gap of 7 clocks (loss)
     - ``word_arst_n`` high, ``lvds_lost`` low

``CLKDIVF`` leaves reset while the edge clock is stopped, so the divider and
the ``IDDRX2F`` see the same first edge and the word clock phase is fixed
against the edge clock. This is the order the Lattice technical notes give
for ECLKSYNC and CLKDIV (*ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
Guide*, and *ECP5 and ECP5-5G High-Speed I/O Interface*). The restart check
is taken only at the end of the start step, because the first toggle edge
after the stop can take longer than the loss limit.

A loss is flagged at most 12 core clocks (234 ns) after the last edge of the
forwarded clock. The last toggle change comes at or before that edge, and the
synchronizer (up to 3 clocks), the 7-clock limit and the output register add
at most 11 clocks to it. We keep one clock of margin for the edge clock path.
A dropout of at least 98 ns is always detected and one shorter than 59 ns
never is.

On a loss the monitor holds the word domain in reset, raises ``lvds_lost``
and the sticky lost flag, and counts the loss. ``lvds_train_req`` is high in
the word reset, so the front end trains through the whole recovery. After the
restart the word domain is released, the lanes train again, and
``lvds_ready`` rises when they are aligned. Capture can then be restarted by
the host or by its auto-restart bit.

The power-up start is the same sequence, from the wait state, and counts as
the first restart.

Registers
---------

``lvds_rx`` at 0x010000, word domain through ``reg_cdc``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` write 1 to retrain (reads 0), ``[1]`` hold the training request high
   * - 0x004
     - ``STATUS``
     - RO
     - 0x40000
     - ``[12:0]`` lane trained (lane 12 is the frame pair), ``[16]`` all lanes aligned, ``[17]`` data mode, ``[18]`` training request
   * - 0x008
     - ``FRAME_ERR_COUNT``
     - RW
     - 0
     - ``[15:0]`` frame errors in data mode, saturating. A write of any value clears it.
   * - 0x040 + 4 l
     - ``LANE_STATUS``
     - RO
     - see below
     - lane ``l`` (0 to 12): ``[6:0]`` tap, ``[15:8]`` eye width in taps, ``[19:16]`` slip (signed), ``[24]`` trained

For the frame lane, ``[17:16]`` hold its bit offset within the 4-bit word.
Tap and eye width keep the result of the last eye search (0 after power-up)
and read as 0 during the eye search and centring. Slip and trained are 0
after a word reset. A write to a read-only register or to an
undefined offset is refused with ``reg_err``.

``lvds_clock_monitor`` at 0x000100, core domain:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``LINK_STATUS``
     - RO
     - 0x14
     - ``[0]`` link running, ``[1]`` ready, ``[2]`` ``lvds_lost``, ``[3]`` restart in progress, ``[4]`` toggle seen within 7 clocks
   * - 0x04
     - ``LOST``
     - W1C
     - 0
     - ``[0]`` sticky lost flag
   * - 0x08
     - ``LOSS_COUNT``
     - RO
     - 0
     - ``[15:0]`` losses, saturating
   * - 0x0C
     - ``RESTART_COUNT``
     - RO
     - 0
     - ``[15:0]`` completed restart sequences, the power-up start included

Resets
------

A reset of the word domain alone returns ``lvds_align`` to the start of the
sequence. Capture stops at once, ``lvds_train_req`` rises, ``CTRL`` and the
frame error count are cleared and the lanes train again. The alive counter
keeps running, so the monitor never takes a word reset for a lost clock.
Register accesses are answered from the first word clock after the release.
The sequence and the lanes leave reset three word clocks later, through their
group synchronizers. An access in those clocks reads their reset values, and a
retrain written then changes nothing because the sequence starts from its
first step anyway. The lane history, the bit selectors, the sample bytes and
the captured sample have no reset, since each is overwritten before use.
While the word domain is in reset, ``reg_cdc`` refuses accesses with an error,
and it keeps refusing for the few clocks its crossing needs to settle after
the release.

A core reset returns the monitor to the wait state. It holds the word domain
in reset, clears both counts and the sticky flag, and starts the link as at
power-up.

Requests that meet
------------------

- A retrain written during alignment, or during the retrain after a frame
  error, restarts the sequence from the wait step.
- A frame error in the clock of a count clear is counted after the clear, so
  the count reads 1.
- A loss in the clock of a write that clears the sticky flag leaves the flag
  set.
- The override and the sequence both raise ``lvds_train_req``, and either
  keeps it high.
- A register access while the monitor holds the word domain in reset is
  refused by ``reg_cdc``. A host reset of the word domain during a restart
  only lengthens the reset.

Limits
------

- A dropout shorter than 59 ns is not seen by the monitor. If it drops whole
  samples without shifting the bits, no frame error follows and the samples
  are lost silently. A longer dropout can let a few samples through between
  the return of the clock and the word reset.
- The ``Q0``-first bit order of ``IDDRX2F`` and the restart order are taken
  from the Lattice documents and have not been checked on a board.
- The slip range relies on the skew figure and on taps of about 25 ps.

Verification
------------

The testbench ``tb/lvds/tb_lvds.sv`` connects ``lvds_rx``, the monitor,
``reset_ctrl``, ``reg_cdc`` and the PLL model to ``sim/models/lvds_source.sv``.
The source gives every pair a random skew of up to one bit period, adds
uniform jitter of up to 60 ps to every data edge, and the ``IDDRX2F`` model
takes a random bit when its 100 ps setup or hold window is broken. Its
counting pattern steps every byte by one per sample, with different offsets
for every byte of every port (sample ``n`` of port ``p`` is
``n * 0x010101 + p * 0x404040 + 0x005AA5``), so a swapped or shifted lane
shows in the first sample. The ``CLKDIVF`` model stops the run when its reset
is released while its input clock runs. Every
sample that leaves without ``cap_frame_err`` must equal the next one the
source sent, with no gap. ``tb/lvds/tb_ecp5_models.sv`` checks the primitive
models. ``make test-lvds`` runs the cases below, two at a time.

.. list-table::
   :header-rows: 1

   * - Case
     - Front end
     - Checks
   * - align
     - seeds 1 to 3 at 0 ppm, then +100, -100, +300 and -300 ppm
     - 4,000 samples equal, every lane trained with an eye of 16 taps or more, register decode, retrain with the override held and released
   * - long (design-review R1)
     - 0, +100 and -100 ppm, full 1.28 ms training, 1 ms of data
     - no loss flagged and every sample equal, then a 20 us loss flagged within 234 ns
   * - dropout
     - 1 us clock stop at 0 and +300 ppm
     - loss flagged within 234 ns, recovery and retraining, 2,000 samples equal after it, counts, sticky flag cleared by write
   * - slip
     - 10 ns stop with a 3-bit slip, at 0 and -100 ppm
     - exactly one frame error flagged, no loss, no unflagged bad sample, retraining, frame error count 1
   * - word reset
     - host reset of the word domain alone in mid-traffic, twice, at 0 and +100 ppm
     - access during the reset refused, first access after it through ``reg_cdc`` answered, direct access in the first word clock answered with reset values, no loss flagged, data resumes
   * - files
     - samples from ``lane<l>.in`` files of different lengths
     - 6,000 samples equal

Every case also checks that each gap of more than one sample period in the
sample stream sees ``trained`` low or the word reset, because capture marks
the first sample after a stop on that level.

Most cases shorten the front end's training after clock start to 2,048
samples to save simulation time. The training request keeps the front end
training for as long as the receiver needs.

Out-of-context timing (``make ooc-lvds``, outside CI) synthesizes
``lvds_align`` with ``capture_link`` (``tb/lvds/ooc_word_domain.v``) and
places it alone on seeds 1, 2 and 3 side by side, nextpnr with router2,
LFE5U-85F speed 8. Targets are a third above use: word_clk 136 MHz and
sdram_clk 171 MHz. ``tb/lvds/check_ooc.py`` prints the figure and the logic
levels of the worst path per clock and seed, and fails on a missed target or
a missing report. The block takes 1,980 LUTs, 1,970 flip-flops, 38 LUT RAM
and 4 EBR.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
     - Worst path
   * - before, ``lvds_align`` alone, word_clk (``867b8cd``)
     - 148.0 MHz
     - 125.7 MHz
     - 118.9 MHz
     - eye entry read to the centring decision, 6 to 8 levels
   * - after, word_clk (working tree on top of ``a8d3aea``)
     - 151.0 MHz
     - 161.2 MHz
     - 150.9 MHz
     - sequence state to lane control, 5 levels
   * - after, sdram_clk (same run)
     - 158.2 MHz
     - 166.7 MHz
     - 161.2 MHz
     - EBR read data of a capture FIFO to its output register, no logic

The word domain meets its target on all three seeds. The SDRAM side misses
171 MHz on all three. Its worst path is the EBR clock-to-out of 4.26 ns
followed by one route to the FIFO's output register, so only the route is
left to improve. At the 128 MHz of use it leaves 3.5 ns for that route. The
EBR's own output register would remove it, but the inferred memory cannot
use it. The primitives and the alive counter of ``lvds_rx`` need their I/O
sites and are timed only in the full design, as is ``lvds_clock_monitor``
on the core clock.
