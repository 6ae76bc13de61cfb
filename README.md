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
| `tests` | Python tests, test case definitions, mutation table |
| `constraints` | pin, bank and clock constraints |
| `flow` | synthesis, place and route and report checks |
| `doc` | specification, interface, pins, clocks, review table, unit notes |
| `runs` | short records of runs that decided something |

## Test command

```
make ci
```

`.ci/run` installs the tools when they are missing and runs this command. It
lints, runs the model tests, the unit and top-level testbenches, synthesizes
the whole design, packs it for the device and runs the planted-fault check.
Full-size runs are outside CI: `make release` (four place-and-route seeds,
crossing-delay check, coverage, netlist smoke test, four-state run,
full-depth capture and replay, bitstream).

## Status

Figures below name the commit they come from.

## Known issues

