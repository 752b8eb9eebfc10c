DRC coverage
============

Release 3.0
-----------

On a copy of release 3.0's recorded GDS (``build/drc30/4a5b9f8046f1``),
the recorded run's 52 windows and 15 seeds chosen ahead by their draw
checked all 260 windows with 0 judged markers (``DRC COVERAGE PASS``;
runs/release_3.0.rst, DRC).

Release 2.0
-----------

The draw of sign-off's ``drc`` check follows the seed and the GDS, so the
seeds ran on a copy of the recorded run's GDS and DEF
(``build/drc20/5d6cad2ffd0a/``, named by the GDS's SHA-256 prefix), which
this run rebuilt (DEF byte for byte, GDS up to the header dates). With the
recorded run's 52 windows and seeds 1 to 21, each with its own ``--out``
and ``-j 4``, ``make drc-coverage`` counted 219 of the 260 windows checked,
with 0 judged markers in every run, and was stopped at seed 21. New windows
per readable run fell from 38 (seed 1) to 1 or 2 (seeds 17 to 20). Four
runs (seeds 7, 10, 11 and 18) passed their ``drc`` check, but the
project's coverage script could not place one window cut of each (a cut
with few small shapes, lying over a macro, whose centre fell near a window
edge), so it refused those runs rather than guess and counted none of
their windows. 41 windows stay unchecked, most over the macros at the
west and east edges. They hold 78 of the 6,281 decap cells and 50 of the
1,550 spare cells (``tests/checks/window_cells.py`` on the summary and the
DEF). The item stays open.


Release 1.1
-----------

Sign-off's ``drc`` check runs the deck on 52 of the die's 260 windows of
9.69 by 9.95 um (13 columns, 20 rows), as its note says. On the release
1.1 GDS (``build/eco/patch.gds``, sha256 6575bcdf30a5, the layout of the
recorded sign-off run, whose DEF the release run rebuilt byte for byte)
``tests/checks/drc_coverage.py`` counted the sign-off run's windows and ran
the ``drc`` check alone with seeds 1 to 9 and 26, each with its own
``--out build/drc/seed-N``, two at a time with ``-j 4`` and ``-j 5``. Each
run took 9 to 17 minutes on the loaded machine. The summary
``build/drc/coverage.txt`` came from the same script over the finished
runs, stopped while it started seed 27:

.. code-block:: text

   DRC COVERAGE seed-9: 52 windows, 0 judged markers, 29171 stock markers; 199 windows checked so far
   DRC COVERAGE seed-26: 52 windows, 0 judged markers, 30308 stock markers; 200 windows checked so far
   DRC COVERAGE FAIL stopped by SIGTERM before the die was covered
   DRC COVERAGE FAIL 60 of 260 windows unchecked

.. list-table:: Windows and markers of each run on the release 1.1 GDS
   :header-rows: 1

   * - run
     - new windows
     - checked so far
     - judged markers
     - stock markers
   * - sign-off run
     - 52
     - 52
     - 0
     - 27,850
   * - seeds 1 to 3
     - 34, 34, 26
     - 146
     - 0
     - 27,000 to 28,647
   * - seeds 4 to 6
     - 17, 12, 8
     - 183
     - 0
     - 27,280 to 29,030
   * - seeds 7 to 9
     - 8, 5, 3
     - 199
     - 0
     - 28,873 to 29,171
   * - seed 26
     - 1
     - 200
     - 0
     - 30,308

Every run passed its ``drc`` check, and the 200 windows checked hold no
judged marker. 60 windows stay unchecked, so the coverage check fails, as
it must, and the DRC of release 1.1 is not complete. 46 of the 60 lie in
columns 0, 1 and 12, over the four SRAMs at the west edge and the three
register files at the east edge (18, 17 and 11 windows); the other 14 are
spread over columns 3 to 11. The draw rarely picks a window over a macro,
and the last four runs added 17 windows between them, so covering the die
this way would take many more runs than the session had. ``make
drc-coverage`` resumes from the finished runs.

Release 1.0
-----------

Sign-off's ``drc`` check ran the deck on 52 of the die's 260 windows in the
release run, as its note says, so 208 windows of ``eco.gds`` had never been
checked. The die is cut into 13 columns and 20 rows of windows of 9.69 by
9.95 um. ``make drc-coverage SIGNOFF_OUT=build/signoff/evd``
counted the release run's windows and then ran the ``drc`` check alone with
seeds 1 to 6, one run at a time with ``-j 4``. Each check took 8 to 9.5
minutes. The target was stopped during seed 7, after 57 minutes.

The draw is fixed by the seed and the GDS. Seed 1 ran twice on
``eco.gds`` (sha256 c1796dfe6243) and checked the same 52 windows with the
same 26,744 stock markers both times. Two sign-off runs of one earlier GDS
with the default seed also drew the same windows, while the default draw
on another GDS shared only 44 of its 52 windows with the release run's.

.. code-block:: text

   DRC COVERAGE sign-off: 52 windows, 0 judged markers, 27470 stock markers; 52 windows checked so far
   DRC COVERAGE seed-1: 52 windows, 0 judged markers, 26744 stock markers; 87 windows checked so far
   ...
   DRC COVERAGE seed-6: 52 windows, 0 judged markers, 26965 stock markers; 184 windows checked so far

.. list-table:: Windows and markers of each run on ``eco.gds``
   :header-rows: 1

   * - run
     - windows
     - new
     - checked so far
     - judged markers
     - stock markers
   * - release sign-off
     - 52
     - 52
     - 52
     - 0
     - 27,470
   * - seed 1
     - 52
     - 35
     - 87
     - 0
     - 26,744
   * - seed 2
     - 52
     - 34
     - 121
     - 0
     - 27,341
   * - seed 3
     - 52
     - 26
     - 147
     - 0
     - 28,261
   * - seed 4
     - 52
     - 17
     - 164
     - 0
     - 28,697
   * - seed 5
     - 52
     - 12
     - 176
     - 0
     - 27,010
   * - seed 6
     - 52
     - 8
     - 184
     - 0
     - 26,965

Every run passed its ``drc`` check, and no judged marker was found in the
184 windows. The stock markers lie in the 14 rules that stock blocks break
too, which the check does not judge.

The release run's folder was then replaced by a sign-off run of another
layout, so the summary was written without it, by ``make drc-coverage
DRC_SIGNOFF_OUT= DRC_SEEDS="1 2 3 4 5 6 7"``. That call reused the six runs
and was stopped by SIGTERM half a minute into seed 7, to see the stop. It
ended that run's processes and wrote ``build/drc/coverage.txt``:

.. code-block:: text

   DRC COVERAGE FAIL stopped by SIGTERM before the die was covered
   DRC COVERAGE FAIL 88 of 260 windows unchecked

What stayed open
~~~~~~~~~~~~~~~~

76 windows are still unchecked, and the coverage check fails, as it must.
They are not spread at random. 18 of the 20 windows of column 0 and 17 of
column 1 are among them, which lie over the four SRAMs on the west edge,
and 11 of column 12, over the three register files on the east edge. Each
of the seven draws took at most one window of column 0, so the draw favours
windows full of cells. A uniform draw of a fifth would need about 27 more
runs to cover the die, some 4 hours, and this draw will need more. You can
resume with ``make drc-coverage``, which reuses the six finished runs.

``make drc-coverage-bad`` failed on both bad inputs, as it must:

.. code-block:: text

   DRC COVERAGE FAIL 208 of 260 windows unchecked
   DRC COVERAGE failed on unchecked windows, as it must
   DRC COVERAGE FAIL sign-off drc check fail, failing items rule/M2.S.1
   DRC COVERAGE FAIL sign-off found 1 judged markers
   DRC COVERAGE failed on the judged marker, as it must
