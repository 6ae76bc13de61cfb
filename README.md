# gowanda-ofdma

Pre-silicon prototype of the four-port upstream OFDMA burst synchronizer of
our cable headend chip, on an LFE5U-85F (speed grade 8, CABGA756). The
synchronizer core is the chip's own Verilog, clocked at 51.2 MHz instead of
204.8 MHz. A full-rate LVDS capture is held in two SDRAMs and replayed into
the core at 12.8 Msps per port, and the host controls everything over a
60 MHz USB FIFO bridge.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | synchronizer core, unchanged for silicon |
| `rtl/wrap` | FPGA mappings of the SRAM, clock-gate and divider wrappers |
| `rtl/shell` | top level, LVDS capture, capture and replay, SDRAM controllers, USB bridge, register bank, clock crossings |
| `rtl/gen` | generated tables, written by `model/` |
| `model` | bit-exact Python model and burst generator |
| `sim` | simulation models of ECP5 primitives, SDRAM, USB FIFO chip, LVDS source, ASIC wrapper cells |
| `tb` | testbenches |
| `tests` | Python tests, test case definitions, planted-fault table |
| `constraints` | pin, bank and clock constraints |
| `flow` | synthesis, place and route, report checks, planted faults |
| `doc` | specification, interface, pins, clocks, I/O timing, floorplan, review table, unit notes |
| `runs` | short records of runs that decided something |

Start with `doc/spec.rst` (core), `doc/interface.rst` (ports, registers,
host protocol), `doc/pins.rst`, `doc/clocks.rst`, `doc/io_timing.rst`,
`doc/floorplan.rst` and `doc/design_review.rst`.

## Test command

```
make ci
```

`.ci/run` installs the tools when they are missing and runs this command. It
lints, runs the model tests, the unit, core and top-level testbenches, checks
the pin and clock constraints, synthesizes the whole design, packs it for the
device and runs the planted-fault check. Full-size runs are outside CI:
`make pnr SEED=n` places and routes one seed with the recorded settings,
`make pnr-seeds` four side by side, `make endpoints` lists every failing
endpoint of each routed seed, `make bitstream` packs the committed
seed's routed result, `make smoke-toptb` runs the top-level smoke test on the
synthesized netlist, `make rates-toptb` and `make r6-toptb` the stated rates
and the map-queue overflow at the top level, `make rate-sdram` the SDRAM
write efficiency, `make perf` the model performance run, `make coverage` line
coverage, `make fulldepth` the full-depth capture and replay, and
`make release` all of them from an empty build folder.

## Status

Release 1.1 adds sampling-clock drift tracking (`doc/spec.rst`, Loop update
and Record read). The drift RTL landed at `c7c8c81`; the full-device closure
of release 1.0 (runs 23 and 24 at `b5c459c` and `b5675e7`) is for the RTL
before it, and the release closure of the drift RTL has not been run yet. Run 25
placed and routed the drift RTL of `b477eca` with the release 1.0 floorplan:
seed 1 meets every clock, setup and hold (core_clk 58.7 MHz, worst hold
0.263 ns), and seeds 2 to 4 diverged in router2 (`runs/pnr_closure.rst`,
run 25). Each figure names the commit or run it comes from.

| Drift target | State |
|---|---|
| Carrier offset below 2% on 95% of bursts, drift set | met in the model at `c7c8c81`: 98.8%, 98.8%, 99.1% at prefixes 128, 256, 512; the release 1.0 carrier run gives 98.8%, 99.6%, 99.6% (`runs/model_performance.rst`) |
| Slope error below 0.1 rad on 95% of bursts | missed at `c7c8c81`: 63.4%, 68.8%, 64.7% (best of three attempts 74.7%); the held loop gives 17.2%, 17.5%, 14.7%, so the measure fails where it should (known issue 16) |
| RTL bit-exact with the model, drift of both signs, silences past each cap, re-ranging, host writes around reads and commits, `t_ref` ahead | met: `make test-coretb` at `c7c8c81`, 13 cases on all four lanes, 9,651,699 checks passed, 0 failed, FPGA and ASIC wrappers; independent unit testbenches `make test-utest` at `b477eca` with the testbenches of `16f878c`, 1,273,407 passed, 0 failed, every planted drift fault caught (`doc/units/unit_tests.rst`) |
| Top-level run with drifting modems, pins to USB, host reading the drift | met: `make test-toptb` on the tree of `2b019a2`, 1,508 passed, 0 failed, with modems at +45, -30 and +20 ppm and `REC_DRIFT` read mid-run and at the end equal to the model (`doc/units/top_tb.rst`) |
| Unit sizes within 110%, no new EBR or multiplier | met at `c7c8c81`: rotator 904 LUT and 938 FF (limits 974 and 988), pilot estimators and loop update 3,362 and 2,152 (3,465 and 2,300), burst map and ranging state 2,032 and 1,466 (2,066 and 1,546) (`make unit-sizes`, `runs/unit_sizes.rst`) |
| Next-symbol deadline, one commit per 64 clocks, `HAZARD_COUNT` 0 | met at `c7c8c81`: 88 to 90 clocks from last pilot to record write at every prefix against 256 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz on three seeds | met at `c7c8c81`: 76.3, 82.7 and 81.4 MHz (`runs/lane_ooc.rst`) |

Release 1.0 status, from before the drift RTL:

| Item | State |
|---|---|
| Specification, review table, interface, pin, clock, I/O timing and floorplan notes | written; review rows R1 to R8, S1 to S4, D1 to D4, C1 to C5 and X1 to X4 each name their test or run |
| Core RTL at full size, bit-exact with the model | met: `make test-coretb` in CI at `bf761ad` and in run 23, ten cases on all four lanes (the sample count and frame number crossing their wraps in `count_wrap`), 7,226,212 checks passed, 0 failed, on FPGA and ASIC wrapper models |
| Independent unit testbenches | `make test-utest` in CI at `bf761ad`: 1,128,733 checks passed, 0 failed; `make test-front` in CI at `bf761ad`: 729 passed, 0 failed, with every peak decision of the correlator checked on the lane feed and on a second feed with gaps of 4 to 40 clocks |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at `be344dc`: 98.8%, 99.6%, 99.6% at prefixes 128, 256, 512 (`runs/model_performance.rst`) |
| Next-symbol deadline | met: 86 to 87 clocks from last pilot to record write at every prefix, budget 256 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz | met on three seeds: 85.4, 80.0 and 83.8 MHz at `be5b245` (`runs/lane_ooc.rst`) |
| Top-level testbench, LVDS pins to SDRAM to core to USB, bit-exact | met: `make test-toptb` in CI at `bf761ad`, 1,348 passed, 0 failed (main, R1 at 0 and +-100 ppm, each domain reset alone, and the interface runs written from `doc/interface.rst`), with every crossing reset checked for length |
| Shell units | `test-lvds` 387, `test-cdc` 276, `test-capture` 51 and `test-host` 60 passed, 0 failed, in CI at `bf761ad`, with a dry pull ending a capture on every seed of `test-capture` |
| Stated rates at the top level | met: `make rates-toptb` in run 23 at `b5c459c`, 52 passed: 409.6 Mb/s per pair, 4,915.2 Mb/s captured with every sample checked, 12.8 Msps per port replayed one sample per four core clocks, SDRAM write efficiency 98.63% against 70% |
| SDRAM write efficiency | met: `make rate-sdram` in run 23 at `b5c459c`, 99.08% on a full-depth sweep against 60.0% of the bus needed for the capture rate |
| Map-queue overflow (R6) at the top level | met: `make r6-toptb` in run 23 at `b5c459c`, 878 passed, `LATE_MAP_COUNT` seen at the registers on all four lanes; a burst map that never counts fails 8 checks (`doc/units/top_tb.rst`) |
| Full-depth capture and replay | met: `make fulldepth` in run 23 at `b5c459c`, 5,592,404 samples per port captured and replayed in order, no dry pull, 9 passed, 0 failed; the refresh, SDRAM reset and retrain checks belong to other scenarios and print NOT RUN |
| Full-device timing | met in runs 23 and 24 at `b5c459c` and `b5675e7`: seed 1 word 127.5, sdram 133.9, core 60.5 and usb 80.3 MHz; seed 2 word 135.7, sdram 152.0, core 61.0 and usb 77.5 MHz; seeds 3 and 4 stopped unrouted at the limit (`runs/pnr_closure.rst`) |
| Hold | worst hold slack from the routed SDF at the speed-8 minimum delays, run 24's seeds 1 and 2: 0.317 ns (core_clk, seed 1), every clock positive; `flow/check_timing.py` fails on a negative or missing hold figure since `10f7e97` (`runs/pnr_closure.rst`, Hold from the routed SDF) |
| Whole-design size | 59,807 TRELLIS_COMB (71%), 50,803 TRELLIS_FF, 152 DP16KD and 76 MULT18X18D after packing, `make pack` in CI at `2b019a2` with the drift RTL (58,188 COMB and 50,139 FF at `bf761ad` before it); the specification's unit sizes are estimates, and the out-of-context checks report sizes beside them without failing on them |
| Clock crossings | checked on every routed seed by `flow/check_crossings.py`, data, enable and reset pins; in bound on seeds 1 and 2 of run 23 and on every routed seed of runs 13 to 22 |
| I/O timing | budgets in `doc/io_timing.rst`: worst margins SDRAM 0.51 ns, LVDS 0.43 ns, USB 0.39 ns, each on assumed board and part figures; I/O registers and the falling-edge USB input transfers checked on every routed seed, the transfers with 5.55 ns of margin or more on seeds 1 and 2 of run 23 |
| Line coverage | met: `make coverage` in run 23 at `b5c459c`, 95.2% of the RTL's lines, 3,695 of 3,882 (`runs/coverage.rst`) |
| Pins | met: 163 pins, every port located with its I/O standard, checked against the Trellis database in CI |
| Bitstream | `make bitstream` in run 23 packed seed 1 at `b5c459c` after checking its key and timing: 1,651,498 bytes |
| Netlist smoke test | met: `make smoke-toptb` in run 23 on the netlist of `b5c459c` that went to place and route, 319 passed, 0 failed |
| Four-state run | met: `make xcheck-toptb` in run 23 at `b5c459c`, 6 passed, 0 failed |
| Planted faults | every live row of `tests/mutations.tsv` caught in CI at `2b019a2`: rows 1, 3, 8, 9, 10 and 13, shell rows 14, 15 and 17, flow row 18 and drift row 19 (11 passed, 0 failed); rows 5, 12 and 16 shown equivalent, rows 2, 4, 6 and 7 gone with their lines and row 11 not building (`runs/planted_faults.rst`) |
| CI | `.ci/run` passed on a clean checkout of `2b019a2` with an empty HOME in 26 min 0 s, with three to seven place-and-route processes running beside it (test-coretb 9,652,403, test-toptb 1,508, test-utest 1,273,407); at `bf761ad` it took 22 min 4 s beside two seeds and 19 min 25 s at `9723106` |

## Known issues

1. Router2 did not converge on about half of the seeds up to run 25. The
   overuse sat on block RAM row 22, where two lanes' record memories and
   commit engines met the host blocks. Since `ca2ae58` each lane keeps to a
   band of columns with its block RAM and multipliers, and on the release 1.0
   netlist all four seeds then routed and met every clock (run E in
   `runs/pnr_regions.rst`, seed 3 by 0.089 ns on `sdram_clk`). The drift
   netlist has not been routed with the bands yet.
2. Carrier tracking near the edge of the acquisition range: bursts with
   `|eps|` above 0.37 end above 2% more often, because the rotator corrects
   after the FFT and the inter-carrier interference stays in the pilots
   (`runs/model_performance.rst`). The target is met over offsets drawn
   uniformly.
3. A clock dropout shorter than about 59 ns that drops whole samples without
   shifting the bits is not flagged (`doc/units/lvds_rx.rst`).
4. The first captured sample is not tied to a register write: the LVDS
   stream carries no sample number (`doc/interface.rst`, Open points).
5. End cause 6 is seen only when the word stream resumes, so a stream that
   never returns leaves the capture running until the host stops it.
6. Up to three host command bytes can enter the command FIFO after a core
   reset starts and are then dropped, so the host resynchronizes after a core
   reset, as `doc/interface.rst` says.
7. The crossing FIFOs rely on every reset lasting at least three clocks of
   the other side. The testbenches check every reset pulse they produce
   (`doc/units/cdc.rst`, Reset length check), and the design gives 625 ns
   and 16 `sdram_clk` clocks, but no check in the design enforces it.
8. A lost credit in the capture crossing does not set the overflow flag; it
   shows only as a lower rate, or cause 3 when no credit is left.
9. The host link CRC can pass a double bit error in a bulk data part above
   4,093 bytes, and the zero records that a core reset puts into a results
   stream pass their CRC.
10. The hold figures and the falling-edge USB input transfer
    (`flow/check_fall_transfer.py`, 5.55 ns of margin on run 23) are timed
    from the routed SDF, where nextpnr gives every global clock line 0 ns, so
    they carry no clock skew. The worst hold slack of run 24 (0.317 ns) is
    also the most skew that the closest register pair could take.
11. nextpnr gives the core reset's global line no delay, so the reported
    slack of the core reset release (14.1 ns on seed 1 of run 22) is
    optimistic by the line's insertion delay (`doc/clocks.rst`).
12. The I/O budgets rest on assumed board and part figures, and the SDRAM
    read-to-write bus turnaround is not budgeted (`doc/io_timing.rst`).
13. `make ooc-sdram` misses its out-of-context target on `sdram_clk`: 152.5
    MHz against 171 MHz (a third above 128 MHz) at `a45fbd1`, while
    the full device meets 128 MHz on every routed seed
    (`doc/units/capture_replay.rst`).
14. No port sequence puts a burst ready in the clock right after a dry pull
    (`doc/units/capture_replay.rst`), so `make test-capture` never reaches it
    and a writer that issued a burst there would pass. The writer's
    `dry_pulled` term in its burst test is redundant for the specified inputs.
15. The independent unit testbench of `range_corr` compares only results, and
    a peak threshold loaded one position early passes it; `make test-front`
    catches that fault (`doc/units/unit_tests.rst`).
16. The drift change's slope target (below 0.1 rad at the grant's outermost
    subcarrier on 95% of bursts) is missed at every prefix: 63.4%, 68.8% and
    64.7% at the reset gains (`c7c8c81`), and 74.7% at best with
    `LOOP_GAINS = 0x522`, after three attempts. Above `|eps| = 0.35` the
    inter-carrier interference that the rotator cannot remove after the FFT
    scatters the slope readings, and grants of 16 to 31 minislots have no
    pilot pairs at `D = 512`, so their drift converges slowly. The drift
    estimate also exceeds the 7 ppm bound of the stage caps at the 95th
    percentile (21 to 26 ppm), and the gap case passes 7 of 8 bursts
    (`runs/model_performance.rst`).
17. The release closure of the drift RTL (release 1.1) has not been run: run
    25 placed and routed it on four seeds, of which only seed 1 converged.
