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
| Specification, review table, interface, pin, clock and floorplan notes | written; review rows R1 to R8, S1 to S4, D1 to D4 and C1 to C4 each name their test or run |
| Core RTL at full size, bit-exact with the model | met: `make test-coretb` at `c855466`, nine cases on all four lanes, 6,532,989 checks passed, 0 failed, on FPGA and ASIC wrapper models, identical outputs with the ASIC clock gate |
| Independent unit testbenches | `make test-utest` at `a48841d`: 1,033,025 checks passed, 0 failed |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at `be344dc`: 98.8%, 99.6%, 99.6% at prefixes 128, 256, 512; no one-minislot ranging burst detected (`runs/model_performance.rst`) |
| Next-symbol deadline | met: 86 to 87 clocks from last pilot to record write at every prefix, budget 256 (`runs/core_deadline.rst`) |
| Lane out of context at 68 MHz | met with 0.6 MHz to spare at `42fed77` (`runs/lane_ooc.rst`) |
| Top-level main path, LVDS pins to SDRAM to core to USB, bit-exact | met: `make test-toptb` at `cf411b1`, 719 passed, 0 failed, including R1 at 0 and +-100 ppm and each domain reset alone (R5) |
| Shell units | `make test-lvds` 364 passed, `test-sdram` (CDC 204, capture 33) passed, `test-host` 45 passed, at `4a9f08c` |
| Full-depth capture and replay | met: `make fulldepth`, 5,592,404 samples per port captured and replayed in order (`doc/units/capture_replay.rst`) |
| Whole-design LUT fill | 57,217 TRELLIS_COMB cells, 68%, at `2327024` (54,313 LUT4 before packing, 65%), against 64% |
| Full-device timing | partly met: seed 4 at `2327024` routes with no hold violation, core_clk 53.7, usb_clk 90.9 and clk_ref 267 MHz meet, sdram_clk 112.5 of 128 and word_clk 87.2 of 102.4 MHz miss (`runs/pnr_first.rst`) |
| Clock crossings | met on seeds 1 and 4: nine documented pairs, every routed connection inside the faster clock's period |
| Pins | met: 163 pins, every port located with its I/O standard, checked against the Trellis database in CI |
| Line coverage | met: 94.2% of the RTL's lines at `dd246f4`, core testbench on nine cases and top-level main and reset runs (`runs/coverage.rst`) |
| Four-state run | met: `make xcheck-toptb` at `799f35b`, 6 passed, 0 failed, no unknown control output after reset |
| Planted faults | every live row of `tests/mutations.tsv` caught, one row shown equivalent (`runs/planted_faults.rst`) |

## Known issues

1. sdram_clk and word_clk miss after routing (112.5 of 128 and 87.2 of
   102.4 MHz, seed 4 at `2327024`). The LVDS receiver's logic is placed far
   from its pins and the word reset has 9.5 ns of routing; SDRAM controller B
   has 25 logic levels in its command decision. Placement regions did not
   legalize with either placer. The release criterion (committed seed and one
   other meeting every clock) is therefore not met, and the other seeds, the
   bitstream and `make release` have not run.
2. LUT fill is 68% (57,217 cells) against the requirements' 64% (53,400
   LUTs). The burst map and ranging state are about three times their
   estimate, and the correlator, pilots and loop somewhat above.
3. The netlist smoke test has not run: Verilator's compile of the synthesized
   netlist (about 200 MB of C++) did not finish in 40 minutes.
4. The 32-bit count of samples since enable wraps after 84 s in silicon and
   then corrupts one symbol's windows and the next phase step (review row
   C3). The prototype cannot reach it.
5. Carrier tracking near the edge of the acquisition range: bursts with
   `|eps|` above 0.37 end above 2% more often, because the rotator corrects
   after the FFT and the inter-carrier interference stays in the pilots
   (`runs/model_performance.rst`). The target is met over offsets drawn
   uniformly.
6. A clock dropout shorter than about 59 ns that drops whole samples without
   shifting the bits is not flagged (`doc/units/lvds_rx.rst`).
7. A host stall longer than the map queue (R6) is covered in the model and
   core testbench (`late_map`) but not at the top level, where it needs about
   11 ms of replay.
8. `make ci` took 30 minutes on this machine at `2b89218` (all passed),
   above the 20-minute aim, mostly because each planted fault reruns a whole
   unit test.
9. `doc/interface.rst` lists open points of the shell (status codes of
   crossing errors, a capture joined across a retrain, an underrun counted
   across a core reset, CAP_LENGTH cleared by an SDRAM reset).
