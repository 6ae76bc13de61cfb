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
side, `make perf` the model performance run.

## Status

Figures name the commit they come from. Anything not listed as met is open.

| Item | State |
|---|---|
| Specification, review table, interface, pin and clock plans | written |
| Bit-exact model, burst generator, seven cases | written; fast tests pass |
| Carrier offset below 2% on 95% of bursts at 20 dB | met in the model at every prefix (95.6%, 97.0%, 98.6%), before the eight-symbol confirmation, `runs/model_performance.rst` |
| Core RTL, all units at full size | written; unit self-checks pass, bit-exact with the model per unit |
| Shell RTL | LVDS capture, USB bridge and register bank written and tested; capture and replay in progress |
| Full design synthesis | 83,301 of 83,640 LUT cells at commit `1d2509d`, far over the 64% fill target (see known issues) |

## Known issues

1. LUT use. The first whole-design synthesis (commit `1d2509d`) packs to
   83,301 TRELLIS_COMB cells, 99.6% of the device, against 53,400 LUTs at 64%
   fill in the requirements. The core's lanes use about 18,000 cells each
   against 11,500 estimated. Result queues, three CORDICs per lane and wide
   datapaths held in flip-flops are being reduced.
2. R4 negative case. With detection on symbol 0 alone, one-minislot ranging
   bursts were detected in 7 of 100 runs at prefix 128 and 1 of 100 at 256.
   The specification now confirms a candidate on the eight-symbol sums; the
   performance run has not been repeated with it.
3. Carrier tracking near the edge of the acquisition range. Bursts with
   `|eps|` above 0.37 end above 2% more often, because the rotator corrects
   after the FFT and the inter-carrier interference stays in the pilots.
