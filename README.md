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
and Record read). Since then a lane restart keeps the earlier stream's last
complete symbol and gives it the right `L_prev` (`ee9b6ac`), every status
level crosses clocks from a flip-flop, which the crossing check enforces
(`e48b1f5`), the core testbench runs a lane disabled and enabled again
against the model (`d7a474b`), and each lane's ranging state keeps to a
region around its record memory (`68cc1f3`). Run 28 is `make release` on a
clean checkout of `68cc1f3` with an empty build folder. All four seeds
routed and meet every clock, setup and hold, with their crossings, I/O
registers and falling-edge transfers in bound, and every long release stage
passed (`runs/pnr_closure.rst`, run 28). Later commits change documents, run
records and a comment of the model, not the RTL, constraints, flow or tests. The figures
below are run 28's unless a row says otherwise.

| Item | State |
|---|---|
| Specification, review table, interface, pin, clock, I/O timing and floorplan notes | written; review rows R1 to R8, S1 to S4, D1 to D6, C1 to C5, X1 to X4 and DR1 to DR5 each name their test or run |
| Core RTL at full size, bit-exact with the model, drift of both signs, silences past each cap, re-ranging, host writes around reads and commits, `t_ref` ahead | met: `make test-coretb` in run 28, 15 cases on all four lanes (two of them a lane disabled and enabled again), 11,181,961 checks passed, 0 failed, on FPGA and ASIC wrapper models |
| Independent unit testbenches | met: `make test-utest` in run 28, 1,551,235 passed, 0 failed (`doc/units/unit_tests.rst`); `make test-front` 729 passed |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at `c7c8c81`: 98.8%, 98.8%, 99.1% at prefixes 128, 256, 512 with drift, and 98.8%, 99.6%, 99.6% on the release 1.0 bursts (`runs/model_performance.rst`) |
| Slope error below 0.1 rad on 95% of bursts with drift | missed at `c7c8c81`: 63.4%, 68.8%, 64.7%, best of three attempts 74.7%; the held loop gives 17.2%, 17.5%, 14.7% (known issue 16) |
| Unit sizes within 110% of release 1.0, no new EBR or multiplier | met: `make unit-sizes` in run 28, rotator 904 LUT and 938 FF (limits 974 and 988), pilot estimators and loop update 3,362 and 2,152 (3,465 and 2,300), burst map and ranging state 2,032 and 1,466 (2,066 and 1,546) (`runs/unit_sizes.rst`) |
| Next-symbol deadline | met at `c7c8c81`: 88 to 90 clocks from last pilot to record write at every prefix against 256, one commit every 64 clocks, `HAZARD_COUNT` 0 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz | met on three seeds at `e48b1f5`: 77.5, 78.7 and 70.0 MHz, the record write the worst path on each (`runs/lane_ooc.rst`, known issue 17) |
| Top-level testbench, LVDS pins to SDRAM to core to USB, bit-exact | met: `make test-toptb` in run 28, 1,508 passed, 0 failed (main with drifting modems at +45, -30 and +20 ppm and `REC_DRIFT` read by the host, R1 at 0 and +-100 ppm, each domain reset alone, and the interface runs), with every crossing reset checked for length |
| Shell units | `test-lvds` 387, `test-cdc` 276, `test-capture` 51 and `test-host` 60 passed, 0 failed, in run 28 |
| Stated rates at the top level | met: `make rates-toptb` in run 28, 54 passed |
| SDRAM write efficiency | met: `make rate-sdram` in run 28, 99.08% against 60.0% of the bus needed |
| Map-queue overflow (R6) at the top level | met: `make r6-toptb` in run 28, 880 passed |
| Full-depth capture and replay | met: `make fulldepth` in run 28, 5,592,404 samples per port captured and replayed in order, 9 passed, 0 failed; the refresh, SDRAM reset and retrain checks belong to other scenarios and print NOT RUN |
| Full-device timing | met in run 28 (word, sdram, core, usb in MHz against 102.4, 128, 51.2, 60; worst hold slack): seed 1 140.2, 134.2, 56.3, 74.4, hold 0.317 ns; seed 2 125.1, 145.6, 51.3, 79.8, hold 0.317 ns; seed 3 139.8, 136.2, 53.7, 69.5, hold 0.263 ns; seed 4 121.1, 141.3, 54.4, 84.2, hold 0.317 ns (`runs/pnr_closure.rst`); core_clk keeps 0.032 ns on seed 2 (known issue 17) |
| Hold | met in run 28 on every routed seed, from the routed SDF at the speed-8 minimum delays: worst 0.263 ns (core_clk, seed 3), every clock positive; `flow/check_timing.py` fails on a negative or missing hold figure |
| Whole-design size | 59,747 TRELLIS_COMB (71%), 50,818 TRELLIS_FF, 152 DP16KD and 76 MULT18X18D after packing, `make pack` in run 28; the specification's unit sizes are estimates, and the out-of-context checks report sizes beside them without failing on them |
| Clock crossings and I/O registers | in bound on all four seeds of run 28 (`flow/check_crossings.py`, `flow/check_io_regs.py`, `flow/check_fall_transfer.py`); `doc/clocks.rst` read against the 339 routed crossings of seed 1 |
| I/O timing | budgets in `doc/io_timing.rst`: worst margins SDRAM 0.31 ns, LVDS 0.43 ns, USB 0.39 ns, each on assumed board and part figures |
| Line coverage | met: `make coverage` in run 28, 95.8% of the RTL's lines, 3,800 of 3,965 |
| Pins | met: 163 pins, every port located with its I/O standard, checked against the Trellis database in CI |
| Bitstream | `make bitstream` in run 28 packed seed 1 after checking its key and timing: 1,671,471 bytes |
| Netlist smoke test | met: `make smoke-toptb` in run 28 on the netlist that went to place and route, 421 passed, 0 failed |
| Four-state run | met: `make xcheck-toptb` in run 28, 6 passed, 0 failed |
| Planted faults | every live row of `tests/mutations.tsv` caught in run 28: rows 1, 3, 8, 9, 10 and 13, shell rows 14, 15 and 17, flow row 18 and drift row 19 (11 passed, 0 failed); rows 5, 12 and 16 shown equivalent, rows 2, 4, 6 and 7 gone with their lines and row 11 not building (`runs/planted_faults.rst`) |
| CI | `.ci/run` passed on a clean checkout of `0235ca3` (the tests and RTL of run 28) with an empty HOME in 10 min 39 s, every live planted fault caught (11 passed, 0 failed); `make ci` passed as the first stage of run 28 |

## Known issues

1. Router2 converged on every seed of runs 26 and 28 with the lane bands.
   Up to run 25, without the bands, about half of the seeds diverged, and
   in run 27, before the ranging state regions, seed 3 diverged and seed 1
   took 271 iterations (`runs/pnr_regions.rst`, `runs/pnr_closure.rst`).
2. Carrier tracking near the edge of the acquisition range: bursts with
   `|eps|` above 0.37 end above 2% more often, because the rotator corrects
   after the FFT and the inter-carrier interference stays in the pilots
   (`runs/model_performance.rst`). The target is met over offsets drawn
   uniformly.
3. A clock dropout shorter than about 59 ns that drops whole samples without
   shifting the bits is not flagged (`doc/units/lvds_rx.rst`).
4. The first captured sample is not tied to a register write: the LVDS
   stream carries no sample number (`doc/interface.rst`, Open points).
5. End causes 4 and 6 are seen only when the word stream resumes, so a
   stream that never returns leaves the capture running until the host stops
   it.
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
    they carry no clock skew. The worst hold slack of run 28 (0.263 ns) is
    also the most skew that the closest register pair could take.
11. nextpnr gives the core reset's global line no delay, so the reported
    slack of the core reset release (14.1 ns on seed 1 of run 22) is
    optimistic by the line's insertion delay (`doc/clocks.rst`).
12. The I/O budgets rest on assumed board and part figures, and the SDRAM
    read-to-write bus turnaround is not budgeted (`doc/io_timing.rst`).
13. `make ooc-sdram` misses its out-of-context target on `sdram_clk`: 152.5
    MHz against 171 MHz (a third above 128 MHz) at `a45fbd1`. The full
    device meets 128 MHz on all four seeds of run 28, at 134.2 MHz and above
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
17. The core clock has little margin in the full device. The ranging
    state's record write (about 15 logic levels from the loop update's
    `lu_modem` through the read grants and slot choice to the record
    memory) is the lane's worst path alone (70.0 MHz at worst against the
    68 MHz out-of-context aim) and the core's worst path on the seeds of run
    28 that have one under 1 ns: 0.032 ns on seed 2 and 0.911 ns on seed 3.
    Without the ranging state regions seed 1 missed by 1.976 ns (run 27).
    Registering the write port with a bypass would cut the path but needs
    about 190 flip-flops per lane, and the burst map and ranging state have
    80 left of their growth limit (`runs/unit_sizes.rst`).
18. `flow/crossings.py` does not trace the contents of distributed RAM or
    EBR read data across clocks, only flip-flops through LUT and carry
    cells, so the data words of the FIFOs and the trace memory and the PLL
    lock level have no routed bound (`doc/clocks.rst`, Routed delays).
19. A restarted stream with fewer frames than the earlier one runs its
    noise frames on the earlier stream's pages, which still hold grants, so
    the model commits on noise there. The case generator does not refuse
    such a case. No committed case has one (`doc/units/model.rst`).
