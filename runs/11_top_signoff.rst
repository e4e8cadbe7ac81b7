Top, third whole sign-off run
=============================

The top rebuilt with the FIFO macros' own straps and 24 um bump pads (commit
003a5bd, ``make layout-top``) was judged by ``signoff run
signoff/lzd_top.toml -j 12 --record`` (85 minutes).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs, routing, grid, placement, power, macros, clocks, sdc, levels
   FAIL  ir           2 of 3 items passed
           pass drop/VDD: 1.2094 % (at most 1.5), 8.47 mV at clkbuf_leaf_4_out_fifo_clock (370.656, 246.78)
           pass drop/VSS: 1.0759 % (at most 1.5), 7.53 mV at g_lane[3].u_out_fifo.u_ram.g_half[1].g_shallow.u_ram
           fail pending/*: nothing fails under the pending row lzd_top:ir: remove the row
   SIGNOFF FAIL lzd_top (not signed off): 27 passed; failed: ir; open: electrical

Both rails now meet the top's 1.5% (from 20.1% in run 07 and 3.47% in run
10), and with the lane's 0.71% the sum stays under 2.5%. The ir check failed
only because the pending row written for the old miss had nothing left to
cover; the row is removed after this run, and the next whole run judges the
drop again without it.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Hold slack
   * - func SS
     - +56.9 ps
     - +35.1 ps
   * - func TT
     - +191.9 ps
     - +18.2 ps
   * - func FF
     - +265.8 ps
     - +5.0 ps
   * - shift SS
     - +3.81 ns
     - +35.1 ps

Hold at FF is thin: the worst path runs from an output FIFO's write address
register to the macro's ``waddr_in`` pin. The flow's own figures for this
build were +54.7 ps setup and +6.7 ps hold at FF.

The slew miss is unchanged in kind (17 pins at SS, worst
``load_slew76698/A`` 0.4431 ns against 0.32 ns) and stays open with the
cause and attempts of record 10.
