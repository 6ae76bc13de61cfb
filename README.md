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

Release 1.0 landed at `a537ddd` with sdram_clk missing on every seed. This
update reworks capture and replay for sdram_clk (reset copies per group,
FIFO side resets from one flop, registered replay and writer decisions, a
two-slot near FIFO, hop bands in the floorplan) and the correlator's peak
test for core_clk, all found with `flow/endpoint_report.py`, which lists
every failing endpoint of a routed seed (`runs/pnr_closure.rst`, runs 12 to
20). `.ci/run` passed on a clean checkout of `6feb072`, the latest RTL. The release
stages that need hours (rates, R6, full depth, coverage, four-state run and
the netlist smoke test) last ran at `905ec21` and `aae94b1`, before these
changes, and have not been run again. Each figure names the commit or run it
comes from.

| Item | State |
|---|---|
| Specification, review table, interface, pin, clock, I/O timing and floorplan notes | written; review rows R1 to R8, S1 to S4, D1 to D4, C1 to C5 and X1 to X4 each name their test or run |
| Core RTL at full size, bit-exact with the model | met: `make test-coretb` in CI at `6feb072`, ten cases on all four lanes (the sample count and frame number crossing their wraps in `count_wrap`), 7,226,212 checks passed, 0 failed, on FPGA and ASIC wrapper models |
| Independent unit testbenches | `make test-utest` in CI at `6feb072`: 1,128,733 checks passed, 0 failed; `make test-front` 673 passed, 0 failed, with every peak decision of the correlator checked |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at `be344dc`: 98.8%, 99.6%, 99.6% at prefixes 128, 256, 512 (`runs/model_performance.rst`) |
| Next-symbol deadline | met: 86 to 87 clocks from last pilot to record write at every prefix, budget 256 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz | met on three seeds: 85.4, 80.0 and 83.8 MHz at `be5b245` (`runs/lane_ooc.rst`) |
| Top-level testbench, LVDS pins to SDRAM to core to USB, bit-exact | met: `make test-toptb` in CI at `6feb072`, 1,334 passed, 0 failed (main, R1 at 0 and +-100 ppm, each domain reset alone, and the interface runs written from `doc/interface.rst`) |
| Shell units | `test-lvds` 387, `test-cdc` 240, `test-capture` 51 (with the reset release, replay issue and dry pull checks) and `test-host` 60 passed, 0 failed, in CI at `6feb072` |
| Stated rates at the top level | met: `make rates-toptb` in the release run at `905ec21`, 52 passed: 409.6 Mb/s per pair, 4,915.2 Mb/s captured with every sample checked, 12.8 Msps per port replayed one sample per four core clocks, SDRAM write efficiency 98.62% against 70% |
| SDRAM write efficiency | met: `make rate-sdram` in the release run at `905ec21`, 99.08% on a full-depth sweep against 60.0% of the bus needed for the capture rate |
| Map-queue overflow (R6) at the top level | met: `make r6-toptb` in the release run at `905ec21`, 878 passed, `LATE_MAP_COUNT` seen at the registers on all four lanes |
| Full-depth capture and replay | met: `make fulldepth` in the release run at `905ec21`, 5,592,404 samples per port captured and replayed in order |
| Full-device timing | the committed seed meets every clock, the release criterion (it and one other in one run) not yet: in run 20 (`6feb072`, the present RTL, constraints and flow) seed 1 meets word 128.7, sdram 141.2, core 59.8 and usb 80.2 MHz; seed 3 misses sdram_clk by 43 ps (127.3 MHz) and seed 4 reaches 114.4 MHz, every other clock met on both; seed 2 was still routing. Single seeds also met every clock in runs 15, 16 and 19. Crossings and I/O registers in bound on every routed seed (`runs/pnr_closure.rst`) |
| Whole-design size | 58,155 TRELLIS_COMB (69%), 50,004 TRELLIS_FF, 152 DP16KD, 76 MULT18X18D and 149 I/O after packing, `make pack` in CI at `6feb072`; the specification's unit sizes are estimates |
| Clock crossings | checked on every routed seed by `flow/check_crossings.py`, data, enable and reset pins; in bound on every routed seed of runs 13 to 20 |
| I/O timing | budgets in `doc/io_timing.rst`: worst margins SDRAM 0.51 ns, LVDS 0.43 ns, USB 0.39 ns, each on assumed board and part figures; I/O registers checked on every routed seed |
| Line coverage | met: `make coverage` in the release run at `905ec21`, 94.9% of the RTL's lines (`runs/coverage.rst`) |
| Pins | met: 163 pins, every port located with its I/O standard, checked against the Trellis database in CI |
| Bitstream | `make bitstream` packed run 20 seed 1 at `6feb072` after checking its key and timing: 1,652,700 bytes |
| Netlist smoke test | met: `make smoke-toptb` on the netlist that went to place and route, 319 passed, 0 failed, at `905ec21` (run 10) and at `aae94b1` (run 11) |
| Four-state run | met: `make xcheck-toptb` in the release run at `905ec21`, 6 passed, 0 failed |
| Planted faults | every live row of `tests/mutations.tsv` caught in CI at `6feb072` (rows 1, 3, 8, 9, 10, 13), rows 5 and 12 shown equivalent, rows 2, 4, 6 and 7 gone with their lines and row 11 not building (`runs/planted_faults.rst`) |
| CI | `.ci/run` passed on a clean checkout of `6feb072` with an empty HOME: 24 min 37 s with four place-and-route seeds beside it (27 min 3 s at `63aa606`); 10 min 45 s on a quieter machine at `9982fc7` (`runs/planted_faults.rst`) |

## Known issues

1. The release criterion is not met: no run has had the committed seed (1)
   and another seed meeting every clock together. In run 20 (`6feb072`)
   seed 1 meets every clock and `make bitstream` packs it, but seed 3 misses
   sdram_clk by 43 ps (the near FIFO's head select reaching the writer's
   state enables through a 2.1 ns route), seed 4 by 0.93 ns (the writer's
   state reaching its carry enables across 21 rows), and seed 2 had not
   finished routing. Earlier, seed 1 missed core_clk by 0.1 to 0.35 ns in
   runs 13 and 16 (`runs/pnr_closure.rst`).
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
   the other side. `reset_ctrl` gives 625 ns and the capture link 16
   `sdram_clk` clocks, but no check enforces it.
8. A lost credit in the capture crossing does not set the overflow flag; it
   shows only as a lower rate, or cause 3 when no credit is left.
9. The host link CRC can pass a double bit error in a bulk data part above
   4,093 bytes, and the zero records that a core reset puts into a results
   stream pass their CRC.
10. nextpnr prints hold violations only when it finds one, so the timing
    check treats their absence as no violation. The falling-edge USB input
    registers' transfer to the rising edge is not timed by nextpnr; its
    budget (5.61 ns) comes from the routed delays of a small design.
11. The I/O budgets rest on assumed board and part figures, and the SDRAM
    read-to-write bus turnaround is not budgeted (`doc/io_timing.rst`).
12. `make ooc-host` does not pack, because the USB registers now belong in
    I/O cells that an out-of-context run has no pins for.
13. The R6 late-map checks have not been seen to fail on a bad input.
14. Router2 did not converge on about half of the seeds of runs 11 to 18
    (overuse stuck near 1,000 wires or growing again); the cause of the
    congestion is not known. `make pnr-seeds` stops such a seed after
    `PNR_LIMIT` (110 minutes) and counts it as failed.
15. The release stages that take hours (`rates-toptb`, `r6-toptb`,
    `rate-sdram`, `fulldepth`, `coverage`, `xcheck-toptb`, `smoke-toptb`)
    have not run since the capture and replay changes of `aae0316` to
    `63aa606`; their figures above are from `905ec21` and `aae94b1`. The
    near FIFO's two output slots in particular have not been through the
    full-rate run.
16. In `make test-capture` no burst is ever ready in the clock right after a
    dry pull, so a writer that issued a burst there would pass, and on one of
    the three seeds no dry pull ends a capture.
17. The correlator's peak threshold is loaded in engine clock 6, which is
    right for positions four or more clocks apart. Every test has them
    exactly four apart, so a threshold loaded in clock 2 also passes
    (`make test-front`).
