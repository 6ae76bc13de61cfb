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
   register, and send one write frame with a wrong check byte, which must be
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
   after it, then read the two traced symbols and the counters.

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
   * - counters
     - registers over USB
     - ``HAZARD_COUNT``, ``MAP_BUSY_COUNT``, ``RESULT_DROP_COUNT``, results
       FIFO drops, replay underruns, capture overflows, frame errors and
       ``LOSS_COUNT`` are zero, ``RANGING_COUNT`` equals the model's
   * - link
     - ``lvds_lost_flag`` pin
     - never rises while the link is expected up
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
time-out counts as failed. The main run takes about 4.5 minutes and the
others 2.5 minutes together, so the runs end after the main run. The
Verilator build comes on top and takes several minutes on a loaded machine.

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
       data after it, a grant across DC, 45,489 samples per port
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

Netlist smoke test
------------------

``make smoke-toptb`` synthesizes ``gowanda_top`` with ``synth_ecp5`` as the
flow does (``tb/top/smoke_synth.ys``), writes the netlist with
``write_verilog`` and runs the ``smoke`` run on it. The run covers:

- register access over USB (``ID``, scratch, a refused frame, every set-up
  write of the case, the counters at the end);
- link training, a capture of the case through the LVDS pins and a check of
  every captured sample in the SDRAM models;
- a replay of the first 9,000 samples into the four lanes, with the lead of
  each lane read from ``UNDERRUN_COUNT``;
- the commit records that arrive within 1 ms after the replay, compared in
  order with the model run on the stream each lane saw, at least one per lane,
  and the two symbols of lane 0 from frame 0 read from the trace buffer.

The bench leaves out its internal probes when built with ``NETLIST``, so the
sample port watch, the replay read watch, the comparison with the core's own
ports and the R5 cases do not run on the netlist. The USB model takes the
bridge's output enable from WR# there.

Yosys's ``cells_sim.v`` is read where Yosys installed it, for ``LUT4``,
``TRELLIS_FF``, ``CCU2C`` and ``TRELLIS_DPR16X4``. Yosys ships ``DP16KD`` and
``MULT18X18D`` only as black boxes, so ``tb/top/cells`` holds models of the
modes the netlist uses: ``DP16KD`` at widths 36 (one write and one read port),
18, 9 and 4, with ``INITVAL`` in the x18 layout (checked against the sine
table in the netlist), ``MULT18X18D`` with all registers bypassed,
``TRELLIS_IO`` without the unknown-state test that Verilator refuses, and the
``$_TBUF_`` cell left on the USB data pins. A mode outside these stops the
simulation.

The netlist of the current RTL has 38,395 LUT4, 48,601 flip-flops, 152
``DP16KD`` and 76 ``MULT18X18D``. Verilator turns it into about 200 MB of
C++, and the compile was stopped unfinished after 40 minutes, so the smoke
test has not run. Nothing of the netlist has been simulated, and the block
RAM model has not been checked against a run.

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

Known failures
--------------

A capture started before the first data sample after a word-domain reset ends
at once with cause 3 and length 0. ``capture_replay`` marks the first entry
after the word reset as restarted, and ``capture_writer`` ends any running
capture at a marked entry, also one that started after the reset. The 0 ppm
R1 run fails on it. The same path is taken when auto-restart starts a capture
after a lost clock, before the first sample arrives.

``SYS_STATUS`` bits 4 and 5 (capture active, replay active) never rise,
because ``gowanda_top`` ties the ``capture_active`` and ``replay_active``
inputs of ``regbank`` low. The main run checks both bits and fails on them.

Icarus stops at elaboration because ``cdc_async_fifo`` uses ``rgray`` and
``range_corr`` uses ``confirming`` before their declarations, so ``make
xcheck-toptb`` fails. With the ``cdc_async_fifo`` declaration moved up in a
scratch copy (before ``range_corr`` had the same fault) the four-state run
passed all six checks, and the word domain left reset at 107 us.

Not covered
-----------

- A host stall longer than the map queue (R6). Eight frames at L = 128 take
  10.9 ms of replay, several times the main run, so no run covers it.
- Register writes at a sample index during the stream. A replay cannot place
  them, and the bench refuses such cases.
- The ASIC clock-gate models at the top level.
- The netlist smoke test, which has not run (see above).
