Ring reset run on the tile's netlists from a random start
=========================================================

The sign-off's gate-level check ran the bench with the tile's synthesized and final netlists
from three random start states and from all ones. The run ``ring_reset`` failed from the first
seed and from all ones at both netlists, and passed from seeds 2 and 3 and on the RTL::

   BENCH FAIL 169000 ring host: response c1f1 0000 with no access pending
   ...
   BENCH FAIL 319000 ring host: response c1f1 0000 with no access pending

From all ones the header was ``c3ff``. Six such responses came 30 ns apart before the run's
first access, and the run then gave its usual result.

Cause
-----

The ring host set its request port only when an access began, so from a random start the port
held its start value. From the first seed the host drove ``ring_in_valid`` high with the word
0x9df1, and from all ones with 0xffff, from time 0 on. The root held ``ring_in_ready`` low for
its start-up hold and raised it at 139 ns. It then took the two words as a host frame, answered
its response-kind header locally with an error response and took the next frame, every six ring
cycles, until the first access replaced the words. The root behaved as the specification states
(Register ring). The other runs start an access right after the resets end, before the root's
hold is over, so they never showed it. The same failure appeared on the RTL built from the same
random start states, so the netlists had no part in it.

Fix
---

The host now idles its request port from time 0. Its checks are unchanged.

.. list-table::
   :header-rows: 1

   * - model of the tile
     - start state
     - before
     - after
   * - RTL
     - zero
     - pass
     - pass
   * - RTL
     - seed 1, all ones
     - 6 errors each
     - pass
   * - final netlist
     - seed 1, all ones
     - 6 errors each
     - pass
   * - RTL with tile mutant 24
     - zero
     - caught
     - caught

With the fix, mutant 24 (the ring node's acknowledge kept out of the fabric reset) still fails
the run with error responses up to ring cycle 8 and normal ones from cycle 8. The synthesized
netlist and seeds 2 and 3 were not run again, and no other run was repeated on either netlist.
