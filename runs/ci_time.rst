Time of the continuous-integration run
======================================

The run of every landing aims at 20 minutes. The last landed run took 1,628 s (27 minutes).
Its test command runs the project's own tests, then three parts side by side: each level's
design, bench, coverage and mutant checks, and the tile's flow through placement with its
equivalence proof and the early sign-off of both levels.

Where the time goes
-------------------

Both levels' bench, coverage and mutant checks were run side by side with
``--only lock,design,bench,coverage,mutants`` at two jobs each (CI gives five), on a machine
loaded by other runs, after the ``ring_reset`` run was added:

.. list-table::
   :header-rows: 1

   * - part
     - tile
     - strip
   * - whole run
     - 3,574 s
     - 3,631 s
   * - bench check
     - 2,253 s
     - 1,947 s
   * - mutant check
     - 3,571 s
     - 3,626 s
   * - mutants drawn, caught
     - 56, 47
     - 50, 44
   * - bench runs, summed
     - 84 s
     - 84 s

More than half of each level's time goes into building its models: the simulator's
conversion took 75 to 90 s for each model (185 s for the strip's mutant model), compiling the
bench about 9 minutes, and the mutant bench was ready 33 minutes after the start. Half the
mutants are caught by the short latency run (1.7 s). Survivors and equivalent mutants go
through all twelve runs, about 84 s each. The longest bench runs are ``fallback`` (about 17 s),
``ring`` (14 to 15 s), ``resets`` (12 to 14 s) and ``bond_test`` (12 s).

What was not done
-----------------

No check was dropped and no bench run shortened, and the run was not brought to 20 minutes.
The time of the model builds is the sign-off command's, and the project's part lies in the
length of the bench runs. The own tests grew by the schedule builder's check (12 to 16 s) and
the two-state scan shift cases (about 97 s).
