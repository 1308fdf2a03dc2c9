Time of the continuous-integration run
======================================

The run of every landing aims at 20 minutes, and the last one landed in 29. The test command
used to run the project's own tests first, then three parts side by side at five threads each:
each level's lock, design, bench, coverage and mutant checks in one sign-off run, and the tile's
flow through placement with its checks, equivalence proof and the early sign-off of both levels.

Cause
-----

A sign-off run builds its three simulation models (bench, coverage and mutants) one after the
other, and each build is held up by one generated file that compiles alone for 130 to 200 s.
More threads barely shorten a build, so about 20 minutes of each level's run went into model
conversion and builds before the mutant runs began. The layout part ended after about 9 minutes
and left its five cores idle for the rest of the run, and the tests ran alone before everything
else.

The bench runs cannot be shortened from outside the testbench. Their only argument is the run's
name, so every run length is set in the locked testbench. No run was shortened.

Measurements on four cores
--------------------------

Each part below ran alone, pinned to four cores, with a fresh output folder. The phases come
from the sign-off's logs and a sample of its processes every 5 s.

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - wall time
     - where the time goes
   * - tile, all five checks in one run (as landed)
     - 4
     - 1,813 s
     - conversion 190 s, bench build 384 s, coverage build 245 s, mutant build 331 s (done at
       1,160 s), then the runs 650 s
   * - strip, mutants alone
     - 4
     - 1,381 s
     - reading, proofs and conversion 400 s, build 330 s, mutant runs 646 s with all four
       cores busy
   * - tile, mutants alone
     - 4
     - 1,083 s
     - model ready at 476 s, mutant runs 607 s
   * - strip, lock, design and bench alone, beside the coverage run
     - 2
     - 551 s
     - conversion 125 s, build 388 s, the 12 runs 28 s (51 s of run time in all)
   * - strip, coverage alone, beside the bench run
     - 2
     - 619 s
     - conversion 125 s, build 418 s, runs and report 76 s
   * - layout part, beside the tests
     - 3
     - 569 s
     - synthesis and placement 103 s, checks and proof 30 s, the tile's early sign-off 312 s,
       the views, the strip's synthesis and its early sign-off 124 s
   * - own tests (150), beside the layout part
     - 1 to 2
     - 133 s
     -

The bench build took 388 s at two threads and 384 s at four. It used 650 s of processor time at
two threads and 910 s at four, because its generated code is split into as many groups as there
are threads. The mutant runs kept every thread busy, so that phase shortens in proportion to the
threads.

Change
------

``make ci`` now starts eight parts at once: the tests, the layout part at three threads, and for
each level three sign-off runs, each with its own output folder. These are lock, design and bench
at two threads, coverage at two threads, and mutants at seven threads for the strip and five for
the tile. The checks are the same ones, and their builds now overlap. The parts ask for 23
threads in all, but the bench, coverage and layout parts end after about 10 minutes and leave
the cores to the mutant runs. The thread counts are make variables (``CI_MUTANT_THREADS_lrf_strip``,
``CI_MUTANT_THREADS_lrf_tile``, ``CI_BENCH_THREADS`` and ``CI_LAYOUT_THREADS``).

Prediction for 15 cores
-----------------------

The prediction replays the phases measured above on 15 cores. Only the mutant runs are scaled
with their threads, and every other phase keeps the wall time and threads it showed here. Where
the parts ask for more than 15 cores, all of them slow down by the same factor. The same model
gives 31 minutes for the run as landed, against 29 measured, so it errs on the long side.

.. list-table::
   :header-rows: 1

   * - arrangement
     - predicted
     - last part to end
   * - as landed: tests, then three parts at 5, 5 and 5 threads
     - 31.0 min
     - strip, 28.8 min after the tests
   * - one run a level at 6 threads, layout at 3, tests beside
     - 27.2 min
     - strip
   * - split runs, mutants at 4 and 4
     - 22.6 min
     - strip mutants
   * - split runs, mutants at 7 (strip) and 5 (tile)
     - 18.1 min
     - strip mutants; the tile's end at 16.2 min, the others by 10.6 min

Whole run alone
---------------

``.ci/run`` then ran whole on a clean clone of commit 60dd0f0, which checks revision 2's ECO
configurations, with an empty home folder and nothing else running on the machine's 15 cores. It
passed in 14 min 29 s of wall time (``/usr/bin/time``: 999% of a core on average, 7.3 GB at
most in one process). The package installs and the patching of revision 2's sources took the
first few seconds. Each part's end, counted from the start of the whole run:

.. list-table::
   :header-rows: 1

   * - part
     - threads
     - ended after
     - longest phase
   * - own tests (186)
     - 1
     - 3 min 11 s
     - the tests, 184 s
   * - tile, lock, design and bench
     - 2
     - 6 min 8 s
     - bench 360 s, of which the runs took 49 s
   * - strip, lock, design and bench
     - 2
     - 6 min 12 s
     - bench 364 s, of which the runs took 51 s
   * - tile, coverage
     - 2
     - 6 min 48 s
     - 400 s
   * - layout part, tile through placement and both early runs
     - 3
     - 6 min 47 s
     -
   * - strip, coverage
     - 2
     - 7 min 10 s
     - 422 s
   * - tile, mutants
     - 5
     - 10 min 53 s
     - 645 s
   * - strip, mutants
     - 7
     - 14 min 26 s
     - 858 s

The whole run is under the 20-minute aim, and the strip's mutant check is its last part. A second
whole run alone, on commit c756828 with 188 tests, passed in 15 min 56 s. The
landings that took 24 to 29 minutes ran beside other work on the same machine, which this run
did not have. The strip's bench runs took 51 s against the 40 s that the sign-off command
advises. Their length is set in the locked testbench and in revision 2's patch to it, and the
longest is the bond test run, 20 of the 51 s, whose saturation case must count 65,535 errors in
a row.

With the grade's lock checks
----------------------------

``make ci`` gained one part for each 1.25 GHz grade configuration, the sign-off command's lock
check, which takes under a second on one thread. The whole ``.ci/run`` on a clean clone of
commit 5720096, with an empty ``HOME``, passed in 18 minutes 31 seconds (1,111 s) with 189
tests. It ran beside the strip's grade release run on eight threads and the grade's window
power check on four, so it is not a measurement alone; the last run alone took 15 minutes 56
seconds.

What was not checked
--------------------

The prediction of 18 minutes was made before any whole run of ``make ci`` on 15 cores, and the
whole run alone above took 14.5 minutes on revision 2's configurations. The measured parts each
ran on four cores, without the memory and disk traffic of eight parts at once. The
conversion and proof phases of the mutant check were not measured at more than four threads
and were taken as unchanged. The tile's bench and coverage runs alone were not measured and
were taken as equal to the strip's, because both levels build the same testbench.
