Lane, tokens per cycle
======================

The multi-token parser was synthesized at each legal value of
``TOKENS_PER_CYCLE`` with the project's script (slow corner, layout estimate
at 1000 ps), on scratch copies of the lane RTL of commit 88bd598.

.. list-table::
   :header-rows: 1

   * - Parser
     - Cells
     - Registers
     - Estimate at 1.0 ns
   * - One token a cycle
     - 25,973
     - 4,538
     - met, +1 ps
   * - 2
     - 30,573
     - 4,640
     - met, +1 ps
   * - 3
     - 34,790
     - 4,698
     - missed by 8 ps
   * - 4
     - 38,499
     - 4,756
     - missed by 130 ps

At 4 the chain of three dependent token-start lookups lengthens the parse
loop. At 3 the miss is on the lane's output ports, whose required time falls
as the design grows. 2 comes nearest the planned 26,000 cells and closes, so
the lane uses 2. Scratch streams of short tokens rose from about 5 to 7.5
bytes a cycle; no bench run measures that rate.
