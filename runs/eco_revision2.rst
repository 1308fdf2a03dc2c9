Revision 2 ECO
==============

Revision 2 of the tile was made on the routed tile of release 1.1 (commit 6ee7e84) by ``make
eco-tile``, in three trials that differ only in how much of the revised logic the edit copies.
The next-state comparison found the same 155 changed points in each: the 144 count bits, read
data bit 1, the access's error flag and the nine group clock gate enables. Each trial was judged
by the sign-off command's frozen, equivalence and timing checks and by the project's own
utilization and clock-arrival checks.

The first trial copied every cone whole, matching only cells whose function and inputs equal a
routed cell's. The new logic was 1,084 cells against 556 removed, 53.1 um\ :sup:`2` more, and
the own utilization check failed::

   FAIL  tile utilization 56.0%: 7281.8 um2 of cells and taps in 12994.6 um2 of rows (target 52% within 4 points)

Its 2,360 rerouted nets also added coupling to the clock wires. Every clock sink moved by +1.69
ps on average at SS and +0.85 ps at FF, up to +7.1 ps at one flag register of the bond test
unit, and the strip's spine window at FF closed to 14.8 ps against its 15 ps. The router moved
the wires of 10 clock nets, even with the clock nets routed first.

The second trial also matched a net by its values over 2,048 random patterns of the registers
and inputs. It added 134 cells, but the equivalence check refuted it::

   FAIL  equiv        4 of 5 items passed, 443 s
        fail registers: 134 of 9928 registers' next states differ from the synthesised netlist: u_btu.group[0].count[0], ...

A count's new next state differs from its old one only in a cycle that reads that group's
count, which few random patterns of the address bits reach, so the old next-state nets passed
for the new ones. The third trial, which was kept, also asks a matched net to rest on exactly
the same registers and inputs, and takes 16,384 patterns of which half give a one at a chance
between 1/64 and 63/64. Three further pattern sets found no mismatch among its 451 reused nets,
and the equivalence check proves the result.

.. list-table::
   :header-rows: 1

   * - figure
     - whole cones
     - values, 2,048 patterns
     - values and support, 16,384 patterns (kept)
   * - cells added, removed
     - 1,084, 556
     - 134, 81
     - 464, 281
   * - cell area change
     - +53.1 um\ :sup:`2`
     - +4.5 um\ :sup:`2`
     - +15.7 um\ :sup:`2`
   * - tile utilization (own check, limit 56%)
     - 56.0% (56.04), fails
     - not run
     - 55.8%
   * - equivalence with the revised synthesis
     - pass
     - 134 registers refuted
     - pass
   * - nets routed again (edit's count), clock nets moved
     - 2,360, 10
     - 519, 1
     - 1,054, 1 (0.162 um)
   * - mean clock shift at SS, FF
     - +1.69 ps, +0.85 ps
     - +0.09 ps, +0.04 ps
     - +0.19 ps, +0.09 ps
   * - strip spine window at FF, SS (limits 15, 20 ps)
     - 14.8 ps, 19.5 ps
     - 14.0 ps, 17.6 ps
     - 14.0 ps, 17.8 ps
   * - tile setup, hold (sign-off, SS and FF)
     - not kept, the layout was rebuilt under that run
     - +38.0 ps, +6.9 ps
     - see the release 1.2 record

Release 1.1 had 13.9 ps and 17.6 ps in the spine window. The kept trial's own checks on its
layouts: flat timing +3.4 ps setup at SS and +3.7 ps hold at FF (release 1.1: +3.5 and +3.7),
tile skew 23.0 ps at SS, and every chain shifts through.

Not run on the first two trials: the bench, coverage, mutants, power and drop, which do not
depend on how the edit was matched. The sign-off figures of the trials come from runs of
``--only`` groups on this machine, not from a whole run.
