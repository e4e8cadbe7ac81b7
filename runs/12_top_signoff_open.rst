Top, whole sign-off run without the stale pending row
=====================================================

The same top as record 11 (commit 003a5bd), with the ``lzd_top:ir`` row gone
from ``signoff/pending`` (commit a031c72), was judged again by ``signoff run
signoff/lzd_top.toml -j 12 --record`` (85 minutes).

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.2094 % (at most 1.5), 8.47 mV at clkbuf_leaf_4_out_fifo_clock
           drop/VSS: 1.0759 % (at most 1.5), 7.53 mV at g_lane[3].u_out_fifo.u_ram.g_half[1].g_shallow.u_ram
   PASS  slack, drc, lvs, gatesim, routing and the rest
   SIGNOFF OPEN lzd_top (not signed off): 28 passed; open: electrical

Every figure equals record 11 (setup +56.9 ps at SS, hold +5.0 ps at FF).
The only check that fails is the slew on the lane-column crossings, which
stands in ``signoff/pending`` with its cause (record 10).
