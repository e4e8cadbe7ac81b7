Hand-off of release 1.1
=======================

Release 1.1 hands off the ECO lane and the ECO top. The ECO lane has its
own routed database, GDS and layout views under ``build/lzd_lane_eco1/``.
The ECO top keeps the released top's routed database
(``build/lzd_top/layout/final.{odb,def,v}``) and has its own GDS, with the
ECO lane merged in, and its own views under ``build/lzd_top_eco1/``. The
cell and module names stay ``lzd_lane`` and ``lzd_top``, so the hand-off
folder has the same two level folders and file names in both releases.

What changed
------------

``make handoff`` now writes one release, chosen by ``HANDOFF_RELEASE``
(1.1 by default). One template in the Makefile (``handoff_rules``) defines
the hand-off SPEF, hand-off Liberty and resolved SDC of both levels for
every release in ``HANDOFF_RELEASES``, so the rules of the ECO levels are
those of the released levels with other folders. Each release is described
by a few variables.

.. list-table:: Variables of each release
   :header-rows: 1
   :widths: 30 35 35

   * - Variable
     - Release 1.0
     - Release 1.1
   * - ``HANDOFF_REPORTS_R``
     - ``lzd_lane lzd_top``
     - ``lzd_lane_eco1 lzd_top_eco1``
   * - ``HANDOFF_LANE_DIR_R`` (hand-off products)
     - ``build/lzd_lane``
     - ``build/lzd_lane_eco1``
   * - ``HANDOFF_LANE_LAYOUT_R``
     - ``build/lzd_lane/layout``
     - ``build/lzd_lane_eco1/layout``
   * - ``HANDOFF_LANE_VIEWS_R``
     - ``build/lzd_lane/views``
     - ``build/lzd_lane_eco1/views``
   * - ``HANDOFF_TOP_DIR_R`` (hand-off products)
     - ``build/lzd_top``
     - ``build/lzd_top_eco1``
   * - ``HANDOFF_TOP_LAYOUT_R`` (ODB, DEF, netlist)
     - ``build/lzd_top/layout``
     - ``build/lzd_top/layout``
   * - ``HANDOFF_TOP_GDS_R``
     - ``build/lzd_top/layout/final.gds``
     - ``build/lzd_top_eco1/layout/final.gds``
   * - ``HANDOFF_TOP_VIEWS_R`` (LEF)
     - ``build/lzd_top/views``
     - ``build/lzd_top_eco1/views``

The top's hand-off SPEF and SDC are written on the lane's layout views of
the same release, and the top's hand-off Liberty on the lane's hand-off
Liberty, as in release 1.0. ``HANDOFF_LANE_VIEW_FILES_1.1`` lists the ECO
lane's hand-off Liberty and LEF, which the ECO top's sign-off should
depend on, as ``signoff-top`` depends on release 1.0's.

The hand-off Liberty sessions now run on ``HANDOFF_THREADS`` threads and
log beside the views they write (``handoff_views/LEVEL_CORNER.log``),
because the ECO top's layout folder is the released top's, whose logs must
stay as they are.

The manifest (``scripts/handoff_manifest.py``) names the release and the
sign-off report of each level in its header, beside the commit. It gets
each view's build file from make, so it marks a view as judged when that
exact file is an input of the release's reports. Release 1.0's hand-off
Liberty of the lane is now marked as judged by the top's sign-off, where
the old path rule looked for the layout's views and called it no sign-off
input. ``eco/`` counts as a design folder for the commit check.

The read-back (``scripts/read_back_handoff.py``) compares the slack with
the release's reports and has five new checks, which make 113 where record
22 had 108. The manifest must name the release that the read-back was
given, and the DEF and GDS of each level must be files that the level's
report lists as judged. ``tests/own/handoff_faults.py`` has two new faults
for them: the manifest of the other release, and the lane's DEF with one
line added after sign-off (listed again in the manifest, so only the
judged check can catch it). The top's report also lists the lane's GDS, so
the GDS check of the top would pass the lane's GDS under the top's name.
The check of the GDS's top cell fails on that.

``make integration-figures`` reads the release's hand-off folder and
reports and names the release in each table's source. The scan tables still
read ``build/checks/lzd_lane`` and ``build/checks/lzd_top``.

Building each release's hand-off
--------------------------------

.. code-block:: sh

   make handoff                        # release 1.1 into build/handoff
   make handoff-read-back
   make handoff-read-back-faults

   make handoff HANDOFF_RELEASE=1.0    # release 1.0 into build/handoff
   make handoff-read-back HANDOFF_RELEASE=1.0

``HANDOFF_DIR`` moves the folder, and ``HANDOFF_SIGNOFF`` the folder of the
sign-off reports. An unknown release stops make with the list of known
ones. Release 1.1 needs the ECO levels' layouts, views and both sign-off
reports. Until they exist, make stops at the first missing file (for
example ``build/lzd_lane_eco1/layout/final.odb``).

The manifest's commit is ``HANDOFF_COMMIT``, by default the current one.
The manifest refuses a commit whose design files differ from the work
tree's, so release 1.0's views are listed under the current commit. Its
``rtl/``, ``tb/`` and ``constraints/`` are held equal to release 1.0's by
the lock.

Developing without the ECO levels
---------------------------------

Every release variable can be set on the command line. The run below
points release 1.1 at the released layouts, views and a scratch copy of the
released reports, and writes its hand-off products into scratch folders.
In the copy of the top's report, the paths of the lane's hand-off Liberty
were changed to the scratch folder, as the ECO top's report will name
``build/lzd_lane_eco1/handoff_views``.

.. code-block:: sh

   make handoff HANDOFF_RELEASE=1.1 HANDOFF_DIR=build/scratch/handoff_1.1 \
     HANDOFF_SIGNOFF=build/scratch/signoff \
     HANDOFF_LANE_DIR_1.1=build/scratch/lzd_lane_eco1 \
     HANDOFF_LANE_LAYOUT_1.1=build/lzd_lane/layout HANDOFF_LANE_VIEWS_1.1=build/lzd_lane/views \
     HANDOFF_TOP_DIR_1.1=build/scratch/lzd_top_eco1 \
     HANDOFF_TOP_GDS_1.1=build/lzd_top/layout/final.gds HANDOFF_TOP_VIEWS_1.1=build/lzd_top/views

What was run
------------

Every run below read the released build of release 1.0 (record 22) and
wrote only into scratch folders, on two threads. None of the ECO levels
existed yet.

.. list-table:: Runs on the released build
   :header-rows: 1
   :widths: 36 48 16

   * - Run
     - Result
     - Time
   * - ``make handoff HANDOFF_RELEASE=1.0``
     - Nothing was rebuilt. The 22 views have the SHA-256 sums of the
       released ``build/handoff``.
     - 33 s
   * - ``make handoff-read-back HANDOFF_RELEASE=1.0``
     - 113 passed, 0 failed: the 108 checks of record 22 and the five new
       ones
     - 6 min
   * - ``make handoff-read-back-faults HANDOFF_RELEASE=1.0``
     - 6 of 6 faults caught, each on a line that names the view
     - 21 min
   * - ``make handoff`` of release 1.1 on the released files
     - The ten hand-off products of both levels written afresh. They equal
       release 1.0's byte for byte, but for the date line of each SPEF.
     - 5 min
   * - ``make handoff-read-back`` of the same folder
     - 113 passed, 0 failed, against the scratch reports
       ``lzd_lane_eco1`` and ``lzd_top_eco1``
     - 7 min

The byte-for-byte match shows that the one set of rules, with its logs in
the view folders and two threads, writes release 1.0's hand-off Liberty,
SPEF and SDC exactly as the old per-level rules did. The new faults failed
as follows.

.. code-block:: text

   caught  manifest of the other release (MANIFEST.tsv): read-back of release 1.0: 66 passed, 1 failed
             FAIL  MANIFEST.tsv names release 1.0 (Release 1.1, sign-off reports lzd_lane and lzd_top)
   caught  DEF that sign-off did not judge (lzd_lane/lzd_lane.def): read-back of release 1.0: 66 passed, 1 failed
             FAIL  lzd_lane.def is the DEF that lzd_lane judged (1 such inputs in its report)
   hand-off faults: 6 passed, 0 failed

The four faults of record 18 failed on the same lines as there, with the
new checks passing beside them (for example 66 passed and 1 failed where
record 18 had 63 and 1 for the ``shift`` SDC at the functional period). On
release 1.1 the read-back compared with the scratch reports, for
example:

.. code-block:: text

   pass  func: worst setup slack +28.0 ps at SS with lzd_lane_func.sdc, lzd_lane_eco1 +28.2 ps (-0.2 ps apart, at most 5)
   pass  lzd_top.gds is the GDS that lzd_top_eco1 judged (2 such inputs in its report)
   read-back of release 1.1: 113 passed, 0 failed

A work tree that is checked out fresh over an existing build has every
file newer than the built products. The hand-off rules depend on their
scripts and constraints by date, so they would all be redone. The files of
the work tree were dated back before these runs. Note also that ``make -n``
lists the hand-off products as out of date, because the layout's DEF,
netlist and database are by-products of its GDS rule, which has no recipe.
A real run rebuilds nothing.

What was not run
----------------

Record 23 ran the hand-off of the real ECO levels in a fresh clone with an
empty build folder, in both of its tries, and the read-back passed 113 of
113 checks each time. In the second try, at 3027223, ``make
handoff-read-back-faults`` on release 1.1's views caught all six seeded
faults. ``make release`` now runs the ECO levels' sign-off under the
release bars before the hand-off, and the flat timing check of ``make
own-checks-eco1`` reads the ECO levels' hand-off SPEF. Still not run:

- ``make integration-figures`` for release 1.1. Its scan table needs the
  ECO levels' scan check, and reads ``build/checks/LEVEL`` as before.
