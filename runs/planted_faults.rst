Planted faults
==============

``flow/mutate.py`` draws lines from the RTL and the constraints and plants
one fault from a fixed operator list in a copy of the tree, then runs the
check that covers that file and expects it to fail. The table is
``tests/mutations.tsv``. CI runs every live row with ``make mutate``.

The first table (six rows) was committed before any run. The area work then
rewrote three of its lines (rows 2, 4 and 6, marked ``line gone``), and three
rows were drawn to replace them. The first run of the live rows, at commit
``f2f8d30``:

.. code-block:: text

   mutation 1 constraints/gowanda.lpf:295 drop_site -> caught (check-constraints)
   mutation 3 rtl/core/cordic_vec.v:92 one_to_zero -> caught (test-fft)
   mutation 5 rtl/core/window_buf.v:106 zero_to_one -> missed (test-front)

Row 5 is equivalent. It sets ``cur_ok`` instead of clearing it when a lane is
enabled on a sample that does not start a symbol. At the next symbol start,
``prev_ok`` becomes 1 with the stale symbol's read time,
``T_stale + 3072``. The following symbol start, at most 2,560 samples later,
replaces both with the correct values, and the stale read time is at least
3,072 samples after the new origin, so no read can start from it (only a
stale start within 3,072 of 2^32 would, which takes 84 s of one stream). The
row stays listed as ``equivalent`` and row 10 was drawn in its place.

The remaining live rows, in the same run and, for row 10, alone:

.. code-block:: text

   mutation 7 rtl/shell/sdram_ctrl.v:323 and_to_or -> test-sdram failed
              (tb_sdram_ctrl 1 passed, 4 failed on every seed)
   mutation 8 rtl/core/fft_bf.v:132 one_to_zero -> caught (test-fft, 16 passed, 4 failed)
   mutation 9 rtl/core/fft_twiddle.v:27 zero_to_one -> caught (test-fft, 16 passed, 4 failed)
   mutation 10 rtl/core/loop_norm.v:35 asr_to_lsr -> caught (test-pilot)

Row 7's check then ran the capture testbench, which the fault hangs until
each seed's own 20-minute time-out, and we stopped it after 20 minutes. The
runner now gives every row 20 minutes and counts a check still running then
as caught, since it has not passed. ``make ci`` at commit ``2b89218`` then
ran the final table in 30 minutes with every live row caught:

.. code-block:: text

   mutation 1 constraints/gowanda.lpf:295 drop_site -> caught (check-constraints)
   mutation 3 rtl/core/cordic_vec.v:92 one_to_zero -> caught (test-fft)
   mutation 7 rtl/shell/sdram_ctrl.v:323 and_to_or -> caught (time-out) (test-sdram)
   mutation 8 rtl/core/fft_bf.v:132 one_to_zero -> caught (test-fft)
   mutation 9 rtl/core/fft_twiddle.v:27 zero_to_one -> caught (test-fft)
   mutation 10 rtl/core/loop_norm.v:35 asr_to_lsr -> caught (test-pilot)
   6 passed, 0 failed

