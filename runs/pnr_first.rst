First full-size place and route
===============================

We placed the whole design once as soon as every unit existed, to learn how
full the device is and where timing stands. Both runs used
``flow/pnr.sh 1 --timing-allow-fail`` (nextpnr-ecp5 0.11.1, static placer,
seed 1) on a netlist from ``make synth`` (yosys ``synth_ecp5 -nowidelut``).

Run 1, before the area work
---------------------------

The RTL of commit ``1d2509d`` packed to 83,301 of 83,640 TRELLIS_COMB cells
(99.6%), against the requirements' 53,400 LUTs at 64% fill. Synthesis took
12 minutes. The static placer never legalized: after 45 minutes of detailed
placement it still reported 12.5% COMB overlap, and we stopped it.

.. code-block:: text

   Info:           TRELLIS_FF:   59440/  83640    71%
   Info:         TRELLIS_COMB:   83301/  83640    99%
   Info: overlap: COMB=12.5%, FF=2.6%, RAM=0.0%, MUL=0.0%

A hierarchical synthesis of one lane showed the causes: four-deep result
queues of 128-bit records in flip-flops (about 1,200 cells per lane and
1,600 in the core merge), three CORDICs per lane, the loop update's request
queue in flip-flops, and butterflies and twiddle multipliers built for one
sample per clock although a sample arrives every four.

Fixes: one held record per result source, one shared CORDIC per lane, LUT
RAM for the loop queue and page headers, a sequential metric engine in the
correlator, and FFT butterflies and twiddle multipliers time-shared over the
four clocks of a sample.

Run 2, after the first area pass
--------------------------------

The RTL of commit ``a94e93c`` (before the FFT and second area passes) packed
to 68,408 cells (81.8%) and legalized in about 16 minutes.
The router (nextpnr's default router1) had not converged after 21 minutes
with 165,000 arcs left, and we stopped it.

Run 3, after the second area pass
---------------------------------

The RTL of commit ``42fed77`` packs to 57,035 cells (68.2%, 54,313 LUT4 before
packing, 64.9%). With ``--router router2`` the run placed in 17 minutes and
routed in 14 (35 minutes in all, seed 1). No hold violation was reported.

.. code-block:: text

   Info:           TRELLIS_FF:   48363/  83640    57%
   Info:         TRELLIS_COMB:   57035/  83640    68%
   Info:               DP16KD:     152/    208    73%
   Info:           MULT18X18D:      76/    156    48%
   Info:              IOLOGIC:     125/    224    55%

.. list-table:: Routed maximum frequency, seed 1
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Achieved (MHz)
     - Critical path
   * - core_clk
     - 51.2
     - 45.1
     - burst map EBR output through the rotator's group start into the ranging state's write arbitration (22.2 ns)
   * - sdram_clk
     - 128
     - 104.0
     - capture FIFO output through the capture writer's entry check into its word register, three routes of about 2 ns
   * - word_clk
     - 102.4
     - 92.9
     - the LVDS eye-search update unit, 21 steps
   * - usb_clk
     - 60
     - 94.2
     - met
   * - clk_ref
     - 25.6
     - 260.2
     - met

``flow/check_crossings.py`` on the run's post-route dump found the nine
documented clock pairs and no other, each connection well inside its bound:

.. code-block:: text

     from       to          count    max ns  bound ns
     core_clk   sdram_clk      61     2.924     7.812  ok
     sdram_clk  core_clk       58     2.008     7.812  ok
     word_clk   sdram_clk      20     1.231     7.812  ok
     usb_clk    core_clk       23     1.490    16.667  ok

The placement picture of seed 1 showed the LVDS receiver's logic pulled to
the right half of the die, next to the capture FIFOs, while its pins and
IDDRX2F cells are on the left edge.

Fixes that followed:

- The rotator registers its record read, so the map memory no longer reaches
  the ranging state's arbitration in one clock (commit ``2327024``). On the
  netlist with this change, seed 3's placement estimate for core_clk rose
  from 49.3 to 59.5 MHz.
- ``flow/floorplan.py`` keeps the logic of the LVDS receiver, capture and
  replay and the host blocks beside their banks. A first version that also
  constrained I/O logic cells never left strict legalisation and was stopped
  after 20 minutes.

Run 4, registered record read
-----------------------------

Commit ``2327024`` (57,217 cells, 68%) on seed 4, static placer and router2:
15 minutes of placement, 15 of routing, 38 in all. No hold violation.

.. list-table:: Routed maximum frequency, before and after
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Run 3, seed 1
     - Run 4, seed 4
   * - core_clk
     - 51.2
     - 45.1
     - 53.7
   * - sdram_clk
     - 128
     - 104.0
     - 112.5
   * - word_clk
     - 102.4
     - 92.9
     - 87.2
   * - usb_clk
     - 60
     - 94.2
     - 90.9
   * - clk_ref
     - 25.6
     - 260.2
     - 267.0

core_clk now meets its clock, with 5% to spare instead of the third the
out-of-context runs asked for. Its worst path stays inside the burst map's
scan (page memory output back to the same memory's write address, 18.6 ns).
The crossing check again found the nine documented pairs, all in bound.

The two misses have these causes:

- word_clk: the worst path is the word domain's reset, from its synchronizer
  to the eye-search history registers of lane 4, with 9.5 ns of routing. The
  picture of that run (not kept, one colour per lane, the LVDS
  receiver purple, capture and replay cyan, the host blocks grey) again shows
  the LVDS logic spread over the middle of the die, between its pins on the
  left and the capture FIFOs on the right.
- sdram_clk: 25 logic levels in SDRAM controller B, from its next-bank
  register to the DQM register's enable, with routes of about 1.1 ns.

Attempts that failed:

- Regions from ``flow/floorplan.py`` with the static placer, both the version
  that constrained I/O logic and the one that constrains only logic cells,
  never left strict legalisation (stopped after 20 and 15 minutes).
- The same regions with the heap placer stopped with "Unable to find legal
  placement for cell ... CCU2C".
- Seed 3 with router2 on the same netlist had 4,275 overused wires after 54
  iterations and was stopped.

Next steps: move the capture FIFOs' write side next to the LVDS receiver, so
that only their registered read side crosses the die; give the word reset a
local synchronizer per group of lanes; pipeline the SDRAM controller's
command decision; and find why the regions do not legalize.

Not done: the other release seeds, a bitstream, and timing of the I/O
interfaces against their budgets (nextpnr does not time paths to pins).
