CI with the top's mutants, and the top's four-state check with both formats
============================================================================

CI now runs the top's mutants as well as the lane's, and the four-state
checks of both levels with their seeded faults. The top's four-state check
sends Snappy streams as well as LZ4, on lanes of both formats set over the
ring. No RTL changed.

Snappy first beats in the four-state check
------------------------------------------

The check had sent LZ4 first beats only, because random Snappy first beats
had stalled its traffic. With the format bit made random again on a scratch
copy of the bench, three seeds took 27, 2 and 23 beats in 3,000 cycles,
against about 600 with LZ4 alone. A probe in the scratch bench showed the
dispatcher at the stall:

.. code-block:: text

   STALL at 583.5 ns: in_valid=0 in_ready=1 in_format=1 stream_open=1 busy=0000 space=1111
                      config_format=0000 port_format=1 main_format=1

A Snappy first beat was waiting in the dispatcher while every lane was set
to LZ4, which is the FORMAT register's reset value. The bench never wrote
FORMAT on purpose, and its random ring frames wrote it, with a random
value, in about one frame of 90. The interface says that such a beat waits until software sets a free
lane to its format, and the bench's fetch model waited for the binding
before sending more, so the traffic stopped for good. This is a fault of
the bench, not of the design.

The bench now writes FORMAT for all four lanes at the start, with at least
one lane of each format, and again after the ring reset in mid-traffic. It
tracks every FORMAT write among the random frames too. A lane counts for
its format once the write's data word is 18 ring cycles old (the interface
gives 16), and after a ring reset once 28 ring cycles have passed from the
pin rising (10 to leave reset and 16 for the defaults to arrive). The fetch
model gives each new stream a format that has a free, settled lane, and
sends the first beat only while ``in_ready`` is high. Snappy streams are
random literals and copies of all three offset sizes, with some far
offsets, as the LZ4 streams have.

In a scratch run with no random bytes, no far offsets and no ring frames
addressed to the engine, seeds 1 and 2 of 6,000 cycles ended 72 LZ4 and 105
Snappy streams, and 72 and 94, all without error. So the streams are
well formed and every stream ran on a lane of its format.

The bench also fails when no beat is taken for 1,000 cycles. In six seeds
the longest gap was 351 to 374 cycles, after the ring reset. The scratch
bench with all lanes set to LZ4 and random first-beat formats now fails on
every seed:

.. code-block:: text

   XCHECK stalled at 1303.5 ns: no beat accepted for 1000 cycles (in_valid=0 in_ready=1 in_lane_busy=0000)
   XCHECK lzd_top 15 beats in (2 LZ4 and 2 Snappy streams), 22 beats out, 2 streams ended, 2 in error, 163 ring words
   XCHECK FAIL

Before this change it passed on such traffic. The check's results at commit
9f14dcf:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make check-xcheck-top``, seeds 1 to 3 of 3,000 cycles
     - PASS, seed 1: 528 beats in (61 LZ4 and 39 Snappy streams), 717 out,
       97 streams ended, 47 in error
   * - seeds 1 to 40 of 3,000 cycles
     - PASS
   * - seeds 1 and 2 of 20,000 cycles
     - PASS, seed 1: 467 LZ4 and 360 Snappy streams
   * - ``make check-xcheck-faults``, the packer's ``out_valid`` without reset
     - caught: ``unknown at 16.0 ns: ... out_valid=x``
   * - ``make check-xcheck-faults``, the lane's out queue's ``out_valid``
       without reset
     - caught

The seeded fault still shows at 16 ns, before any stream, so it does not
test the Snappy traffic itself. No seeded fault that only Snappy traffic
would show has been tried.

CI
--

The top's function checks now include mutants. Most of their time goes to
one thread that prepares the mutant proofs (12 of the 23 minutes of a
``--only mutants`` run at -j 3), so the ``ci`` target runs them beside the
other steps, with 7 cores against the others' 8. Both function checks
write their reports to folders of their own
(``build/signoff/lzd_lane.function``, ``build/signoff/lzd_top.function``),
so a CI run leaves the whole sign-off reports in ``build/signoff/``
untouched. The four-state checks of both levels and their seeded faults are
new steps.

Both runs below are clean clones run through ``.ci/run`` with an empty
home, on this machine while other work was running (load average 6 to 14
on 15 cores). The thread counts were held down to leave cores to that work
(``SIGNOFF_CORES=3 LANE_THREADS=3``, and 2 for the top's function checks
after; synthesis and the equivalence proof keep their own 8), so the times
should be upper bounds for CI.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, commit e6e9954, -j 3
     - After, commit 0798a36, -j 3 (top beside, -j 2)
   * - function-lane
     - 372 s
     - 402 s
   * - function-top
     - 210 s, without mutants
     - 1,805 s, with mutants, beside the others
   * - check-xcheck-lane, -top, -faults
     - not run
     - 2, 4 and 3 s
   * - synth-lane
     - 93 s
     - 99 s
   * - lane-place
     - 35 s
     - 31 s
   * - equiv-lane
     - 21 s
     - 20 s
   * - early-lane
     - 308 s
     - 282 s
   * - synth-top
     - 29 s
     - 25 s
   * - early-top
     - 174 s
     - 156 s
   * - check-kit
     - 3 s
     - 3 s
   * - model-test
     - 2 s
     - 3 s
   * - lane-floorplan-check
     - 6 s
     - 6 s
   * - lane-floorplan-faults
     - 43 s
     - 40 s
   * - Whole run
     - 21 min 37 s, 12 of 12 passed
     - 30 min 7 s, 15 of 15 passed

In the run after, the other steps ended at 1,076 s and the top's function
checks at 1,805 s, so these set the time. Their bench and coverage ended
after about 500 s and their mutants after 1,802 s. The top's mutants gave the same
verdict as in record 13, at -j 3 alone and at -j 2 in this run: 27 of 30
caught over all modules and 20 of 20 in control logic, with the same three
survivors. CI at its own thread counts (8 and 7 on a machine of its own)
has not been timed. It should take less than the 30 minutes here, under
the 45-minute goal for CI.

The new step fails on a bad input. In a scratch clone of commit 0798a36
whose top bench list held only ``+test=gaps``, ``make ci CI_STEPS=
CI_BESIDE_VARS=SIGNOFF_CORES=3`` (the top's function checks alone) ended
after 50 minutes, most of them in the proofs of the survivors:

.. code-block:: text

   FAIL  coverage     1 of 3 items passed, 195 s
           fail lines: 85.986 % (at least 90), 1399 of 1627 covered; ...
   FAIL  mutants      0 of 2 items passed, 3002 s
           fail all: 40 % (at least 85), 12 of 30 caught (1 others proved equivalent, 1 set aside); ...
           fail control: 25 % (at least 70), 5 of 20 caught (1 others proved equivalent); ...
   --- function-top FAILED (3004 s)
   failed: function-top
   0 passed, 1 failed

Not run
-------

``make ci`` at the Makefile's own thread counts, and ``make signoff``. The
lane's four-state check still sends LZ4 streams only, with a random
``cfg_format``.
