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
| `doc` | specification, interface, pins, clocks, review table, unit notes |
| `runs` | short records of runs that decided something |

Start with `doc/spec.rst` (core), `doc/interface.rst` (ports, registers,
host protocol), `doc/pins.rst`, `doc/clocks.rst` and
`doc/design_review.rst`.

## Test command

```
make ci
```

`.ci/run` installs the tools when they are missing and runs this command. It
lints, runs the model tests, the unit, core and top-level testbenches, checks
the pin and clock constraints, synthesizes the whole design, packs it for the
device and runs the planted-fault check. Full-size runs are outside CI:
`make pnr SEED=n` places and routes one seed, `make pnr-seeds` four side by
side, `make perf` the model performance run, `make coverage` line coverage,
`make fulldepth` the full-depth capture and replay, and `make release` all of
them with the bitstream.

## Status

Each figure names the commit or run it comes from.

| Item | State |
|---|---|
| Specification, review table, interface, pin and clock plans | written |
| Core RTL at full size, bit-exact with the model | met: `make test-coretb` at `c855466`, nine cases on all four lanes, 6,532,989 checks passed, 0 failed, on FPGA and ASIC wrapper models (identical outputs with the ASIC clock gate) |
| Independent unit testbenches | `make test-utest` at `a48841d`: 1,033,025 checks passed, 0 failed |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at `be344dc`: 98.8%, 99.6%, 99.6% at prefixes 128, 256, 512; no one-minislot ranging burst detected (`runs/model_performance.rst`) |
| Next-symbol deadline | met: 86 to 87 clocks from last pilot to record write at every prefix, budget 256 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz | met with 0.6 MHz to spare at `42fed77` (`runs/lane_ooc.rst`) |
| Whole-design LUT fill | 57,035 TRELLIS_COMB cells, 68.2%, at `42fed77`, against 64% (see known issues) |
| Full-device timing | open: placement estimates below, routing in progress (`runs/pnr_first.rst`) |

## Known issues

1. LUT fill is 68.2% (57,035 cells at `42fed77`) against the requirements'
   64% (53,400 LUTs). The burst map and ranging state are about three times
   their estimate, and the correlator, pilots and loop somewhat above.
2. Full-device timing is not met yet. After placement at 68.2% fill, seed 2
   estimates core_clk at 55.5 MHz, word_clk at 99.0 MHz and sdram_clk at
   86.8 MHz against 51.2, 102.4 and 128 MHz. Routed figures, hold and the
   crossing-delay check are pending.
3. Carrier tracking near the edge of the acquisition range. Bursts with
   `|eps|` above 0.37 end above 2% more often, because the rotator corrects
   after the FFT and the inter-carrier interference stays in the pilots
   (`runs/model_performance.rst`). The target is met over offsets drawn
   uniformly over the range.
4. A clock dropout shorter than about 59 ns that drops whole samples without
   shifting the bits is not flagged (`doc/units/lvds_rx.rst`).
