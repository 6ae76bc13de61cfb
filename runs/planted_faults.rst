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
