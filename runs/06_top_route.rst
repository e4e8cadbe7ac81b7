Top, routed
===========

The top of commit 710b7d9 (the stages) on the lane views of run 05 reached
detailed routing in fourteen runs. The last one, with a 45 ps hold margin on
the core_clk outputs, is the database behind the top's GDS (finishing stage
of commit bbe1621).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold SS / FF
     - Overflow
     - Cells
   * - Placement
     - +96.3 ps
     - +18.0 ps
     - 0
     - 37,993
   * - Clock tree
     - +42.9 ps
     - +7.9 ps
     -
     -
   * - Global route
     - +36.2 ps
     - +10.0 ps
     - 0
     - 61,577
   * - Detailed route
     - +55.1 ps
     - +35.4 / +8.7 ps
     - 0, no router violation
     - 61,577

These figures are the flow's own extraction, not sign-off's. Flat timing of
both levels with their parasitics gave +37.8 ps setup at SS and +8.5 ps hold
at FF. Mean clock arrivals after routing were 578 ps at the top's registers,
579 ps at the lanes' registers, 609 ps at the west FIFOs and 593 ps at the
east FIFOs, at SS.

What the runs decided:

- Fencing the north strip as a region made the legalizer push repair buffers
  out by up to 184 um (placement WNS -125 ps); locking the north registers
  through repair kept the lanes' scan staging flops in place instead.
- One tree for registers and lanes let the far lanes set every register's
  latency (381 to 645 ps, 263 ps of skew). Separate trees for the lanes, the
  west FIFOs and the east FIFOs, each balanced to the register mean, fixed
  it.
- Balancing at SS alone left the lanes 27 ps late at FF; the trees are now
  balanced on the mean of SS and FF.
- A 45 ps slew limit on the clock path cured clock-gate clock pins at 85 ps.
- Double-width wires on the 44 nets that cross the lane column made their
  slew worse and were dropped.

About 16,900 hold buffers stand in the routed top, mostly on scan-shift inputs
(about 4,000 endpoints) and on FIFO macro pins, which need 50 ps of hold.

The routed top showed the four lanes in one column, the west and east
strips with the FIFO macros beside each lane, the pin bands at mid-height,
and the west-to-east nets in the channel between the second and third lanes.
``doc/images/lzd_top_layout.png`` now shows the top of record 13, in which
those nets go through the north strip.
