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
