Top-level testbench
===================

``tb/top/tb_top.sv`` runs ``gowanda_top`` with a model on every pin and drives
it only as the host would, through the USB FIFO chip and the byte protocol of
the bridge. A run captures a test case through the LVDS front end into the two
SDRAMs, replays it into the four lanes and reads every result back over USB.
``tb/top/check_top.py`` then compares the results with the bit-exact model.
The same bench runs the clock-loss cases of design-review finding R1 and the
domain resets of R5.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Pin group
     - Model
     - Setting
   * - ``clk_ref``
     - oscillator in the bench
     - 25.6 MHz with an offset in ppm (``+ref_ppm``)
   * - LVDS front end
     - ``sim/models/lvds_source.sv``
     - ``lane<l>.in`` of the case, or the source's counting pattern; offset in
       ppm (``+lvds_ppm``); per-pair skew up to one bit period; 2,048 training
       samples after clock start
   * - SDRAM A and B
     - ``sim/models/sdram_model.sv``
     - timing checks on, board delay 4,550 ps
   * - USB FIFO chip
     - ``sim/models/usb_fifo_model.sv``
     - host queues in the bench, random packet gaps
   * - ECP5 primitives
     - ``sim/models/ecp5/``
     - the PLL follows the reference offset

Verilator runs the bench with ``--timing``. Configuration leaves every flop at
its reset value, while two-state RTL flops start at zero, so the bench pulses
each reset synchronizer of the top level from high to low at 1 ps. Without this
the SDRAM pin registers sample a zero command word at the first clock edge and
the SDRAM model reports a mode register load at power-up.

The LVDS source makes several time steps per bit on each pair, and Verilator
evaluates the whole design in every time step, so the front end sets the speed
of a run. The CI runs therefore draw the skew of each pair from four levels
(0, 1/3, 2/3 and one bit period) and turn the edge jitter off, which lets pairs
share time steps. The lane alignment still sees different skews on
neighbouring pairs and a skew of a whole bit. A run advances 25 to 30
simulated microseconds per second.

All register accesses of a run go through one process of the bench, and the
capture checks through another. Verilator copies a task into every place that
calls it, and with the protocol code at each of some two hundred call sites
the bench took longer to compile than to run.

Main run
--------

The host sequence is:

1. Read ``ID`` once the USB side answers, write and read back the scratch
   register, and send one write frame with a wrong CRC, which must be
   answered with status 0x12 and change nothing. From here on the USB chip
   refuses a byte now and then (TXE# busy in 2% of the clocks).
2. Wait for ``LINK_STATUS`` ready, for both SDRAMs to be initialized and for
   ``lvds_rx`` to report data mode. The front end sends the case in a loop.
3. Start capture and poll ``CAP_LENGTH``. The bench finds the source sample
   of the first captured entry in the SDRAM model, and the host keeps the
   capture running until it holds one whole copy of the case from sample 0.
   Then the host stops capture and checks the cause (host). ``SYS_STATUS``
   must show capture active meanwhile and replay active during the replay.
   A capture that ends by itself fails the run at once.
4. Write the case's ``regs.txt`` writes that precede sample 0, except the lane
   enables, as one burst of commands. Cases whose writes come later are
   refused by the bench.
5. Arm the trace buffer on one lane and symbol, set ``REPLAY_START`` and
   ``REPLAY_LENGTH``, then send the four lane enables and the replay start back
   to back.
6. Read each lane's ``UNDERRUN_COUNT`` 60 us later, which gives the phases the
   lane counted between its enable and the first replayed sample.
7. Read the results FIFO every 40 us until the replay is done and for 1 ms
   after it. During the replay each results read is followed by a read of
   lane 2's ``OUT_POS``, and once it shows frame 1 symbol 2 the host takes a
   snapshot of modem 20's record (see `Record reads`_).
8. Take a snapshot of the record of every modem that the case's pages grant
   or range, then read the two traced symbols and the counters.

A lane counts every sample phase from its enable, and a phase without a sample
is a zero sample. The replay cannot start in the phase of the enable, so each
lane sees ``lead`` zero samples before the case. We raise each lane's
``START_OFFSET`` by the lead that the host sequence gives (22, 18, 13 and 9
phases for lanes 0 to 3), so that the lanes see the case as the model wrote
it. ``check_top.py`` compares with the case files when the measured lead
equals the one written. Otherwise it runs the lane model again on the stream
the lane saw (``lead`` zeros, then the replayed samples, with the start
offset that was written) and compares with that. The comparison stays bit
exact either way, and a different lead is reported in the log.

Three modems of ``top_main`` have a sampling-clock drift. Modem 9 (port 1,
+45 ppm) and modem 35 (port 3, -30 ppm) are ranged in frame 0, which starts
their drift at 0, and have 40 minislots on one side of DC in frame 1. A grant
that wide reaches stage 2 and stays there, so the loop can update the drift
at every symbol after the first. Modem 20 (port 2, +20 ppm) is preset with a
drift of +12 ppm and has 40 minislots in frame 0 only.

Record reads
~~~~~~~~~~~~

A snapshot is a ``REC_THETA`` read followed by reads of ``REC_TREF`` to
``REC_DRIFT``, which return the words of that snapshot. The host reads the
lane's ``OUT_POS`` before and after each batch of snapshots, and
``check_top.py`` compares each snapshot, all seven words, with the records the
model allows between the two positions.

A commit for symbol ``s`` lands after bin 0 of ``s`` leaves the rotator and
before the rotator reads the record for ``s + 1`` (``doc/spec.rst``,
Next-symbol deadline). A ranging write lands just after symbol 7 of its frame.
With ``OUT_POS`` at symbol ``p`` before the batch and ``q`` after it, every
commit up to symbol ``p - 2`` must have landed, which leaves one symbol in
hand, and commits up to symbol ``q`` may have. The snapshot must equal the
record after the last commit that must have landed or after one of those that
may have, as the commit lines give it (``drift`` is the last field of
``lane<l>.commits``, or of the model run again for a different lead). A
record whose last write is a ranging result is compared with the model's
final record. A record that the host never wrote and that was never ranged is
compared without ``theta_ref``, ``t_ref`` and ``eps21``, which are undefined
after power-up. A snapshot whose possible records include any other write is
undecided and fails.

The main run reads where exactly one record is possible. Modem 20 of lane 2
has no grant after frame 0 and is read from frame 1 symbol 2 on, and the end
reads come after the results, when the pages have had no owners for several
symbols. The comparison also fails if a lane has no end read, if the read
during the replay is missing, or, after a whole replay, if no read shows a
drift that the loop moved (non-zero and different from the host's preset).

The figures below come from ``make test-toptb`` on the working tree on top of
``16f878c``, in which every run passed (1,508 checks, 653 of them in
``main``). Every snapshot had exactly one possible record and equalled it in
all seven words. Within one data frame the drift reached about half of the
offset for modem 9 and a third for modem 35, and modem 20's overshot.

.. list-table::
   :header-rows: 1

   * - Record read
     - Clock offset
     - ``REC_DRIFT``, equal to the model
     - ``drift`` of the offset
   * - lane 1, modem 9, end
     - +45 ppm
     - -23,369
     - -48,318
   * - lane 3, modem 35, end
     - -30 ppm
     - 11,887
     - 32,212
   * - lane 2, modem 20, frame 1 symbol 2 and end
     - +20 ppm
     - -32,600 (preset -12,885)
     - -21,475
   * - lane 0 modem 1, lane 1 modem 10, lane 3 modem 30, end
     - 0
     - 750, -1,796 and -2,234
     - 0

The records come to 160 more checks in ``main``, and the run's simulated time
grew from 7.77 to 8.01 ms. The other five owners read a drift of 0. Their
grants of 8 minislots or fewer never leave stage 0, and modem 25 is ranged in
the last frame.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Rule
   * - capture
     - SDRAM model contents after capture
     - every captured entry equals the next sample the front end sent, from
       the first one, for all four ports
   * - sample port
     - boundary registers of each lane (RTL only)
     - every accepted sample equals the next sample of the case, with no
       missing phase between the first and the last, and nothing after it;
       the number of phases before the first equals ``UNDERRUN_COUNT``
   * - replay reads
     - replay engine input (RTL only)
     - every word read equals the SDRAM contents at the address of its
       command
   * - results
     - USB results against the core's result port (RTL only)
     - equal record for record
   * - commits and ranging
     - results read over USB
     - each lane's commit and ranging records equal ``lane<l>.commits`` and
       ``lane<l>.ranging`` in order; at most the records of the last two
       listed symbols may be missing
   * - rotated bins
     - core trace port (RTL only)
     - every symbol equals ``lane<l>.bins``; at most the last two may be
       missing
   * - trace
     - trace buffer read over USB
     - both captured symbols equal ``lane<l>.bins``
   * - records
     - record registers over USB
     - each snapshot equals a record that the model allows between the
       ``OUT_POS`` reads around it (see `Record reads`_)
   * - counters
     - registers over USB
     - ``HAZARD_COUNT``, ``MAP_BUSY_COUNT``, ``RESULT_DROP_COUNT``, results
       FIFO drops, replay underruns, capture overflows, frame errors and
       ``LOSS_COUNT`` are zero, ``RANGING_COUNT`` equals the model's
   * - link
     - ``lvds_lost_flag`` pin
     - never rises while the link is expected up
   * - crossing resets
     - reset inputs of every ``cdc_async_fifo`` and ``cdc_handshake`` (RTL only)
     - each reset pulse of one side spans three rising edges of the other
       side's clock or meets that side's own reset, and at least one pulse of
       each module is measured against the clock (``doc/units/cdc.rst``)
   * - models
     - SDRAM and USB models
     - no timing or pin error
   * - protocol
     - every request
     - answered, with the expected status; a missing byte fails the run

Runs
----

``make test-toptb`` builds the bench and runs ``tb/top/run_top.py``, which
writes the case with the model, runs two simulations at a time and adds up
their checks. A run without a closing line, with a non-zero exit or past its
time-out counts as failed. On a loaded machine the main run takes about 6
minutes, the R1 and R5 runs 2.5 minutes together and the two interface runs
about 4.5 minutes. The Verilator build comes on top and takes several minutes.
The case is written again for every ``make test-toptb``, because a folder left
from an older case or model would be compared without complaint.

.. list-table::
   :header-rows: 1

   * - Run
     - Front end
     - Reference
     - Content
   * - ``main``
     - +250 ppm
     - -20 ppm
     - case ``top_main``: two frames at L = 128 on all ports, preset modems,
       ranging in frame 0 (ports 1 and 3) and frame 1 (port 2), the owner's
       data after it, a grant across DC, three drifting modems, 45,489
       samples per port
   * - ``r1_0ppm``
     - 0 ppm
     - 0 ppm
     - 250 us of capture with no loss, then a 20 us clock stop in mid-capture
       and recovery
   * - ``r1_p100``, ``r1_m100``
     - +100 and -100 ppm
     - 0 ppm
     - 250 us of capture with no loss
   * - ``r5``
     - -150 ppm
     - +10 ppm
     - resets of each domain through ``SYS_RESET`` in mid-traffic
   * - ``iface_capture``
     - -50 ppm
     - 0 ppm
     - capture rules of ``doc/interface.rst`` (see `Interface runs`_)
   * - ``iface_host``
     - +50 ppm
     - 0 ppm
     - host link, register map and replay rules (see `Interface runs`_)

R1, clock offset and loss
~~~~~~~~~~~~~~~~~~~~~~~~~

Each R1 run brings the link up from power-up and captures for 250 us. The
0 ppm run holds the training request from the first access that the word
domain answers, starts capture and only then releases the training, so the
capture must begin with the first data sample the front end sends. The
lost flag must stay low, ``LOSS_COUNT`` and the sticky flag must read zero,
``RESTART_COUNT`` must read 1 and the capture must equal the counting pattern.
The loss run then stops the forwarded clock for 20 us in mid-capture. The
flag must rise within 234 ns of the last clock edge, capture must end with
cause 3 (lost) and hold only correct samples, and after the link trains again
``LOSS_COUNT`` reads 1, ``RESTART_COUNT`` reads 2, the sticky flag clears by
writing 1, and a new capture started with nothing but ``CAP_CTRL`` must be
correct. In the last run the flag rose 174 ns after the last clock edge.

R5, domain resets
~~~~~~~~~~~~~~~~~

Every reset goes through ``SYS_RESET``. A register access waits for the first
clocks after each reset, and the bench reports how many clocks of the domain
passed between the release and the first access there.

.. list-table::
   :header-rows: 1

   * - Domain
     - Traffic when reset
     - Access after the release
     - Then
   * - word
     - capture
     - 24 reads of ``lvds_rx`` ``STATUS`` sent with the reset request, every
       answer 0, 1, 3 or 4
     - capture ends with cause 3 and holds only correct samples, the lanes
       train again, ``LOSS_COUNT`` stays 0, a new capture is correct
   * - SDRAM
     - replay
     - 24 reads of ``CAP_STATUS`` sent with the reset request
     - the SDRAMs initialize again, the replay stops and ``CAP_LENGTH``
       reads 0, every sample at the core is the next one of the replay, a new
       capture and a whole replay are correct
   * - core
     - replay
     - ``ID`` and lane 0 ``CTRL`` placed in the USB chip during the reset;
       ``ID`` must answer, the lane read may be refused during the record clear
     - the replay stops (``REPLAY_STATUS`` bit 2), no sample reaches the
       core after the reset, the link trains again
   * - USB
     - between commands
     - a read placed in the USB chip during the reset must answer correctly
     - none

The bridge delays a USB or core reset until the answer to the ``SYS_RESET``
write has left the chip, so these two resets fall between commands, never
inside one.

An access cannot reach a far domain in the very first clock after its reset
ends, because ``regbank`` answers status 3 until it sees the release through
its synchronizer and ``reg_cdc`` needs a few clocks more. The table gives what
the last run measured, from the release to the first access that reached the
domain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset length
     - First access after the release
     - Answers to the reads spanning the reset
   * - word
     - 691 ns
     - 23 word clocks (the first request left ``regbank`` after 149 ns)
     - 20 done, 4 status 3
   * - SDRAM
     - 687 ns
     - 26 SDRAM clocks (first request after 152 ns)
     - 20 done, 4 status 3
   * - core
     - 723 ns
     - 18 core clocks, lane read refused with status 1 during the record clear
     - ``ID`` done
   * - USB
     - 709 ns
     - 7 USB clocks to the first RD#
     - read done

Watchdog
~~~~~~~~

Every run also has a limit in simulated time, taken from its own stimulus.
Start-up and the reads after a replay take about 2.5 ms, capture runs at
51.2 Msps and replay at 12.8 Msps, so a main run still going after twice the
sum has hung (15.7 ms for ``top_main``). The R1 runs stop at 3 ms, the R5
run at 6 ms and a test without a bound of its own at 20 ms. The bench then
prints a FAIL line and its closing counts and exits with an error, in minutes
rather than at the runner's time-out. ``+limit_us`` sets another limit.

Interface runs
--------------

The ``iface_capture`` and ``iface_host`` runs check rules of
``doc/interface.rst`` that the main, R1 and R5 runs leave open. Both use the
front end's counting pattern, so every captured entry is placed in the source
stream by its contents, and the source does not advance while it trains. The
source count at a rise of ``lvds_train_req`` therefore separates the samples
sent before a stop of the word stream from those sent after it. Each group of
checks ends with a line ``PASS: <group>`` or ``FAIL: <group>``, and the run
repeats them all before its closing counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Group
     - Rule checked
   * - ``iface_capture``
     - ``SYS_STATUS[1]``
     - bit 1 follows ``LINK_STATUS[1]``: low before the link starts, high with
       the link up and the lanes trained, low with bit 3 during a retrain
   * - 
     - first captured sample
     - the first captured sample left the front end within 32 sample periods
       of the ``CAP_CTRL`` write on the register bus
   * - 
     - retrain in mid-capture
     - cause 6 (or 3) only once the lanes have aligned again, every sample
       held consecutive and sent before the training request rose
   * - 
     - retrain with ``CAP_CTRL[2]``
     - the capture runs again after the gap and holds consecutive samples
       sent after it, from word 0
   * - 
     - word reset in mid-capture
     - cause 6 or 3, every sample held consecutive and sent before the reset
   * - 
     - capture started during realignment
     - a capture started after a retrain or a word reset, before the lanes
       align, still runs 40 us after the alignment and holds consecutive
       samples from after the gap
   * - 
     - LVDS clock lost
     - 40 reads of the word block span a 20 us clock stop: 0x00 before the
       stop, 0x03 once the monitor holds the word domain in reset, 0x00 after
       the link returns
   * - 
     - SDRAM reset with a capture held
     - ``CAP_LENGTH``, ``CAP_CTRL`` (auto-restart included) and the replay
       registers read their reset values, a replay of the old capture is
       refused with 0x01 and no sample reaches the core, and a capture cut
       by the reset leaves ``CAP_LENGTH`` at 0
   * - ``iface_host``
     - host link CRC
     - good frames of every opcode, a damaged data, address or CRC byte
       (0x12 and nothing executed), ten frames back to back with a damaged
       one, an unknown opcode and two stray bytes among them (each answered
       in order, one 0x10 for the run of strays), a cut frame that absorbs
       the head of the next (0x12 and the next frame dropped), a frame cut
       and left alone (0x13 after 65,536 core clocks), a damaged read and
       write response caught by the host's CRC check, and the sync procedure
   * - 
     - undefined offsets
     - 18 undefined offsets in every block, the system block's included,
       answer 0x01 and 5 addresses outside every block 0x02, with zero data,
       for reads and writes, and writes to read-only registers change nothing
   * - 
     - clear-on-read
     - lane 0 enabled without samples counts an underrun every phase, and
       97 reads of its ``UNDERRUN_COUNT`` at drifting offsets add up to every
       event counted at the lane's input, with events in the clock of a clear
   * - 
     - replay placement
     - ``PHASE_COUNT`` against time, ``SYS_STATUS[6]`` rising with the first
       sample and cleared by the ``REPLAY_PHASE`` read, the first replayed
       sample at input sample ``REPLAY_PHASE - LANE_PHASE`` of lanes 0 and 1
       enabled before the replay, input sample 0 of lanes 2 and 3 enabled
       later equal to replayed sample ``LANE_PHASE - REPLAY_PHASE``, a second
       enable leaving ``LANE_PHASE`` unchanged, and a trace read with its
       data CRC
   * - 
     - core reset during a replay
     - ``REPLAY_STATUS`` 0xC while reading, ``[1]`` kept and ``[3]`` clear once
       the last sample is read, ``UNDERRUN_COUNT`` unchanged by the reset, no
       sample at the core after it, ``REPLAY_PHASE``, ``LANE_PHASE`` and
       ``SYS_STATUS[6]`` at 0, ``PHASE_COUNT`` restarted, and a later replay
       whole
   * - 
     - SDRAM and word resets
     - 24 reads of the far block and of ``SYS_STATUS`` sent with the reset:
       0x03 for a read decoded in the reset, 0x00 from 6 core clocks after the
       release, never any other status, and ``SYS_STATUS[9]`` or ``[8]`` high
       only around the reset

The bench times the answers by the request and answer of the core-side
register bus (``host_req`` and ``host_ack`` of ``regbank``), the samples at
the lanes by the boundary registers used by the sample port watch, and the
clear-on-read events by the ``underrun_clear`` port of the lane's timing
unit.

Results
~~~~~~~

The figures below come from ``make test-toptb`` on the working tree on top
of ``9982fc7``, in which every run passed (1,334 checks). ``iface_capture``
passed 176 checks in 58 s and ``iface_host`` 441 checks in 103 s.
At ``bf761ad``, with the crossing reset check, the same target passed
1,348 checks in CI, 493 of them in ``main``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Figures of the run
   * - ``SYS_STATUS[1]``
     - pass
     - low at 9 us, high with the link up, low during a retrain
   * - first captured sample
     - pass
     - sent 5.9 sample periods before the write reached the register bus,
       which answered 11.0 periods later
   * - retrain in mid-capture
     - pass
     - cause 6 after the alignment, 2,144 samples held, the last 5 samples
       before the training request lost
   * - retrain with ``CAP_CTRL[2]``
     - pass
     - ``CAP_STATUS`` reads 0x02 in the restarted capture
   * - word reset in mid-capture
     - pass
     - cause 3, seen 7.2 us after the reset and before the alignment
   * - capture started during realignment
     - pass
     - after a retrain and after a word reset
   * - LVDS clock lost
     - pass
     - word reset 158 ns after the last edge, 7 reads answered 0x00 and 33
       0x03, 2 of them between the stop and the reset
   * - SDRAM reset with a capture held
     - pass
     - replay start answered 0x01
   * - host link CRC
     - pass
     - cut frame answered after 65,536 core clocks, no byte dropped by the
       sync
   * - undefined offsets
     - pass
     - 36 accesses at undefined offsets, 10 outside every block and 5
       writes to read-only registers
   * - clear-on-read
     - pass
     - 97 reads, 2,803 events, 26 clears in the clock of an event
   * - replay placement
     - pass
     - ``REPLAY_PHASE`` 24,226, ``LANE_PHASE`` 24,211, 24,215, 24,261 and
       24,265
   * - core reset during a replay
     - pass
     - 0xC after 529 samples, 0x2 with 43 of 128 samples delivered and all
       192 words read
   * - SDRAM and word resets
     - pass
     - resets of 688 and 687 ns, 2 reads inside each answered 0x03

Limits
~~~~~~

- The document gives no number for "a few sample periods" between the
  ``CAP_CTRL`` write and the first captured sample. The run takes 32.
- A capture end with cause 3 is accepted wherever the document allows it,
  because the host cannot see whether a burst ran dry. With the restart mark
  ignored in a scratch copy the word-reset groups still passed, because the
  capture then ended with cause 3.
- A stale crossing (0x04) is not reached. Every stop of ``word_clk`` also
  makes the monitor reset the word domain, so the reads answer 0x03, and the
  SDRAM and core clocks come from the PLL. The 1,024-clock time-out of the
  core-domain blocks is not reached either.
- No read fell in the first 6 core clocks after a word or SDRAM release, so
  that bound is checked only from the sixth clock on.
- Each core reset falls at one point of the replay, so the state of the
  underrun crossing at the reset is not controlled.
- A results read with records, and its data CRC, is not run at the top level.

Release runs
------------

``make rates-toptb`` and ``make r6-toptb`` run outside CI, as part of ``make
release``, because each needs several milliseconds of replay. Both use the
front end's counting pattern with the front end and the reference at 0 ppm,
and every sample that reaches the SDRAMs or a lane is compared with the
pattern.

Stated rates
~~~~~~~~~~~~

The ``rates`` run captures for 2 ms (``+capture_us``), checks every captured
entry against the pattern and replays the whole capture into the four lanes.
The bench measures:

- the LVDS pair rate, from the edges of the forwarded clock, two bits per
  clock;
- the capture input rate, from the first to the last entry that
  ``capture_replay`` takes from the receiver, 96 bits per entry;
- the SDRAM write efficiency of controller A (B runs in lockstep), as the
  words written over the clocks in which a page write waits for the
  controller or still owes data;
- each lane's replay rate from its first to its last sample, and the spacing
  of its samples in core clocks.

The run fails below 409.6 Mb/s per pair, 4,915.2 Mb/s captured, 12.8 Msps per
lane (each less 1 ppm for rounding) or 70% write efficiency. It also fails on
a lost, repeated or wrong sample, a capture overflow, a phase without a sample
between a lane's first and last sample, or samples not exactly four core
clocks apart.

The capture needs 4,915.2 of the 8,192 Mb/s that the two buses carry, a 60%
share. The requirements rate the SDRAMs at 5,734 Mb/s with 70% efficiency, so
the run checks the controller against 70%. A refresh or precharge that falls
while no page write waits is not counted against the controller, which at
this load makes the figure about one percent better than a run with a page
always waiting.

The figures below come from ``make rates-toptb`` on the working tree on top
of ``a8d3aea`` (10 ms simulated, 18 minutes on a loaded machine, 52 checks
passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Specified
     - Measured
   * - LVDS pair rate
     - 409.6 Mb/s
     - 409.6000 Mb/s over 411,324 clock edges
   * - capture input
     - 4,915.2 Mb/s
     - 4,915.2000 Mb/s, 102,831 samples per port
   * - capture
     - no lost sample
     - 102,400 samples per port, every one equal to the pattern, no overflow
   * - SDRAM write efficiency
     - 70%
     - 98.84%: 153,600 words in 155,400 busy clocks
   * - SDRAM data share during capture
     - 60% needed
     - 59.16% of 259,638 clocks
   * - replay per lane
     - 12.8 Msps
     - 12.8000 Msps on all four lanes, 102,400 samples each, every one four
       core clocks after the last, no gap, none wrong

The same run with the front end at -100 ppm and a 200 us capture fails on
the pair rate and the capture input rate, as it must.

R6, map queue overflow
~~~~~~~~~~~~~~~~~~~~~~

A lane counts frames from its enable whether samples arrive or not, so the run
keeps the lanes going for more than the eight frames of the queue (10.9 ms at
L = 128). The ``r6`` run captures twelve frames of the pattern, commits the
headers of frames 0 to 7 to pages 0 to 7 of every lane with no owners, enables
the lanes with the replay and loads no page after that, except page 3 again
for frame 11 while frame 9 runs. The host follows the frames through
``IN_POS`` and reads ``LATE_MAP_COUNT`` of every lane while frames 7, 9 and
11 run. Each read clears the count.

The figures come from ``make r6-toptb`` on the working tree on top of
``a8d3aea`` (20 ms simulated, 27 minutes on a loaded machine, 882 checks
passed, 0 failed).

.. list-table::
   :header-rows: 1

   * - Read while
     - Expected
     - ``LATE_MAP_COUNT``, lanes 0 to 3
   * - frame 7 runs
     - 0
     - 0, 0, 0, 0
   * - frame 9 runs
     - 2, frames 8 and 9 found the pages of frames 0 and 1
     - 2, 2, 2, 2
   * - frame 11 runs
     - 1, frame 10 late, frame 11 on its page
     - 1, 1, 1, 1

Page 3 reads in use while frame 11 runs, ``MAP_BUSY_COUNT`` stays 0, and
every replayed sample reaches the lanes in order with no gap.

The run was seen to fail on a copy of ``b5c459c`` whose ``burst_map`` never
increments ``LATE_MAP_COUNT``: 870 passed and 8 failed, the reads while
frames 9 and 11 run on each of the four lanes (``frame9: lane 0
LATE_MAP_COUNT 0, expected 2``), in 694 s.

Netlist smoke test
------------------

``make smoke-toptb`` runs the ``smoke`` run on the netlist that goes to place
and route, ``$(BUILD)/impl/gowanda_top.json`` from ``make synth``, so the
netlist is synthesized again only when its inputs change. Yosys writes it back
as Verilog (``read_json``, ``write_verilog -noattr``) without any
optimization, and Verilator builds the bench around it with ``NETLIST``
defined. ``SMOKE_NETLIST`` names another netlist file. The run covers:

- register access over USB (``ID``, scratch, a refused frame, every set-up
  write of the case, the counters at the end);
- link training, a capture of the case through the LVDS pins and a check of
  every captured sample in the SDRAM models;
- a replay of the first 9,000 samples into the four lanes, with the lead of
  each lane read from ``UNDERRUN_COUNT``;
- the commit records that arrive within 3 ms after the replay
  (``+tail_reads=75``), compared in order with the model run on the stream
  each lane saw, at least one per lane, and the two symbols of lane 0 from
  frame 0 read from the trace buffer;
- the end snapshots of every owner's record (see `Record reads`_), which
  came after the netlist runs below and have run on the RTL build only.

Lanes 1 and 3 range in frame 0 and commit first in frame 1, more than 1 ms
after a replay cut at 9,000 samples ends. With the main run's 1 ms of reads
they had no record to compare, on the RTL as on the netlist.

The bench leaves out its internal probes when built with ``NETLIST``, so the
sample port watch, the replay read watch, the comparison with the core's own
ports, the crossing reset check and the R5 cases do not run on the netlist.
The USB model takes the bridge's output enable from WR# there.

Yosys's ``cells_sim.v`` is read where Yosys installed it, for ``LUT4``,
``TRELLIS_FF``, ``CCU2C`` and ``TRELLIS_DPR16X4``. Yosys ships ``DP16KD`` and
``MULT18X18D`` only as black boxes, so ``tb/top/cells`` holds models of the
modes the netlist uses: ``DP16KD`` at widths 36 (one write and one read port),
18, 9 and 4, ``MULT18X18D`` with all registers bypassed, ``TRELLIS_IO``
without the unknown-state test that Verilator refuses, and the ``$_TBUF_``
cell left on the USB data pins. A mode outside these stops the simulation.
``INITVAL`` holds 18-bit words, and in the x36 mode word n is held in words
2n (low half) and 2n + 1. This is the order in which Yosys writes the FFT
twiddle ROMs, and it has not been checked against the device.

Build and run
~~~~~~~~~~~~~

The netlist at ``867b8cd`` has 38,611 ``LUT4``, 48,649 ``TRELLIS_FF``, 6,475
``CCU2C``, 494 ``TRELLIS_DPR16X4``, 152 ``DP16KD`` and 76 ``MULT18X18D``.
Verilator makes 217 MB of C++ in 198 files from it. By default Verilator joins
the files into one group per build job, and the two groups of a two-job build
were still compiling at -Os after 40 minutes. The target therefore compiles
every file on its own (``--output-groups 0``), fast code at -O1 and slow code
at -O0, with eight jobs. The netlist run advanced 6 to 10 simulated us per
second, against 35 for the RTL build of the same run.

The figures below come from ``make smoke-toptb`` on the working tree on top of
``a8d3aea`` (RTL as at ``867b8cd``), with the netlist of ``make synth`` at
``867b8cd``, on a machine with a load of 20 to 45 on 15 cores. The build times
are those of two builds from an empty folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Output
   * - ``write_verilog``
     - 10 s
     - 75 MB of Verilog
   * - Verilator
     - 498 and 606 s
     - 217 MB of C++
   * - C++ compile, eight jobs
     - 549 and 766 s
     - 20 MB binary
   * - ``smoke`` run
     - 666 s
     - 6.26 ms simulated

A missing netlist, a failed build, a build past two hours or a run past one
hour fails the target, and a failed build leaves no binary behind. We showed
each on a bad input: a netlist file that does not exist (make has no rule for
it), a netlist with one ``LUT4`` retyped as ``LUT5`` (Verilator stops after
72 s and the target prints ``netlist build failed``) and the run with a 60 s
time-out (``time-out after 60 s``, three failures). A netlist with one
``LUT4`` of lane 0's pilot estimator inverted fails the comparison (see the
table of faults below).

Results
~~~~~~~

The first netlist row was built by hand with the same Verilator and compiler
options. The RTL rows use the bench of ``make test-toptb`` with ``run_top.py
--runs smoke``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Bench checks
     - Model comparison
     - Failures
   * - netlist, first block RAM model
     - 252 passed, 0 failed
     - 11 passed, 6 failed
     - every bin of both traced symbols, the commit records of lanes 0 and 2,
       none for lanes 1 and 3
   * - netlist, x36 order corrected, 1 ms of reads
     - 252 passed, 0 failed
     - 15 passed, 2 failed
     - no commit record of lanes 1 and 3 within 1 ms
   * - RTL, 1 ms of reads
     - 273 passed, 0 failed
     - 15 passed, 7 failed
     - lanes 1 and 3 as on the netlist, and checks the netlist build lacks
   * - RTL, 3 ms of reads
     - 323 passed, 0 failed
     - 22 passed, 0 failed
     -
   * - netlist, 3 ms of reads
     - 302 passed, 0 failed
     - 17 passed, 0 failed
     -

The first run failed because of the block RAM model, not the netlist. A
quarter of the traced bins were zero, in groups of four every sixteen bins,
and the rest differed. The twiddle ROMs of FFT stages 2 and 4 are 512 words
of 36 bits, and each is placed as one ``DP16KD`` in the x36 mode. Yosys puts
word n of such a ROM in 18-bit words 2n and 2n + 1 of ``INITVAL``, while the
model read the high half from word n + 512, so the butterflies used wrong
twiddles. With the order corrected, ``fft2048`` synthesized alone with
``synth_ecp5 -nowidelut`` and simulated in ``tb/fft/tb_fft.sv`` on these
models matches the model on both cases (12,288 and 16,384 bins). With the old
order it failed 9,200 and 11,127 bins.

Four-state run
--------------

``make xcheck-toptb`` runs ``tb/top/tb_xcheck.v`` in Icarus (``-g2012``) for
300 us from power-up. The front end sends training words, the USB chip sends
one read of ``ID``, and no SDRAM drives its data bus. From the moment the
core, SDRAM and USB domains leave reset, every output pin, the core's
``result_valid`` and ``trace_valid``, and each data bus while the design
drives it must be free of X and Z. The run also checks that the word domain
leaves reset and that the ``ID`` read is answered.

Faults the checks catch
-----------------------

Each fault below was placed in a scratch copy outside the tree, and the run
failed.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``replay_reader`` skips the first entry of every replay, so every
       sample reaches the core one place early
     - sample port watch (every sample of every lane differs) and the model
       comparison
   * - ``usb_oe_n`` without its reset value in ``host_usb_io``
     - four-state run
   * - one ``eps21`` of ``lane0.commits`` changed by one
     - ``check_top.py``, lane 0 commit records
   * - a lead one phase longer than the lane saw
     - ``check_top.py``, all 48 commit records of lane 0
   * - ``sym_timing`` clears the lane's underrun count to zero on a read,
       dropping the event of that clock
     - ``iface_host`` clear-on-read group, 2,840 counted against 2,876 events
   * - ``host_cmd`` executes every frame whatever its CRC
     - ``iface_host`` host link CRC group, 17 checks
   * - ``capture_writer`` ignores the restart mark
     - ``iface_capture`` retrain groups, the capture joined across the gap
       with no end cause
   * - one ``LUT4`` of the netlist inverted (``a_re`` bit 5 of lane 0's pilot
       estimator, ``setparam`` on the ``make synth`` netlist at ``867b8cd``)
     - netlist smoke test, all 48 commit records of lane 0 and traced symbol 1
   * - the model's commit lines give a ``drift`` one higher than the record
       holds (``commit_line`` in a copy of ``model/lane.py``), checked on the
       ``main`` run's output
     - ``check_top.py``, the 11 snapshots whose last write is a commit
       (``REC_DRIFT -23369, model -23368`` for lane 1 modem 9), and not the
       commit records, which carry no drift

Fixed failures
--------------

Three failures of earlier runs no longer occur. A capture started before the
first sample after a word-domain reset ended at once with cause 3, because the
writer ended it at the entry marked restarted; the writer now ignores the mark
on a capture's first entry (``iface_capture``). ``SYS_STATUS`` bits 4 and 5
never rose, because ``gowanda_top`` tied the inputs low; they are connected
(main run). Icarus stopped at elaboration on two uses before declaration;
``make xcheck-toptb`` passes.

Not covered
-----------

- Register writes at a sample index during the stream. A replay cannot place
  them, and the bench refuses such cases.
- The ASIC clock-gate models at the top level.
- The x36 ``INITVAL`` order of the block RAM model against the device.
- A record read while commits to it may land. ``check_top.py`` accepts any of
  the possible records then, but the main run reads only in gaps, where one
  record is possible.
- Convergence of the drift. One data frame after ranging is far too short for
  it, so the run shows the drift path bit exact through the pins, not its
  accuracy.
