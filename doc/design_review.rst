Yssingeaux-LRF design review
============================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. A second review of the plan
followed with the same brief. Each finding below has the failing case that
shows it, its severity, the fix carried into the specification (or the reason
for none) and the bench run, model or flow run that covers it. Bench runs are
named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The control group, one beat late against group 0, frames beats 1 to 3
       of a flit with beat 0 of the next, and a wrong word is delivered as
       valid.
     - high
     - Training at each enable. Each receive group measures the offset
       between its data marker and its frame-valid marker and delays the
       earlier by up to the skew limit, before the deserializer
       (specification, Training).
     - bench ``skew`` (control group skewed alone, late and early)
   * - DR-2
     - Neighbouring schedule entries name one group (groups 0 to 6 in
       fallback: ``0..7, 7``). Two flits are dealt into one free slot and the
       merger pops one head twice. Also ``[0..7, 0]``, ``[g, g]`` and
       ``W = 1``.
     - high
     - The second of two entries that name one group needs room for two
       flits (distributor) or two flits present (merger) (specification,
       Schedule).
     - Murphi pipeline model; bench ``fallback`` with the four schedules
   * - DR-3
     - A fabric reset on one die in mid-traffic leaves the far distributor at
       entry 5 and this merger at entry 0, so flits come out misordered and
       the part-sent flit is delivered.
     - high
     - Link state on the bonds: every bond high while down, a receiver that
       sees a frame-valid lane high in two consecutive cycles drops partial
       flits, empties its FIFOs, returns to entry 0 and waits for training;
       training carries the map checksum; enables reset to disabled
       (specification, Link state).
     - Murphi message model; bench ``resets``
   * - DR-4
     - A third failed control bond took the whole direction down with all
       144 data bonds healthy.
     - high
     - Surviving control bonds serve the lowest-numbered groups; every other
       group runs in fallback with its frame-valid lane on its ninth
       surviving bond, or is down (specification, Group modes).
     - bench ``ctrl_loss`` (rates 1.875 and 1.75)
   * - DR-5
     - With one bump row, one rail's end bump sits 75 um in from the west
       edge, fed from one side, about 2.0% against the strip's 1.8% share.
     - high
     - Strip at least 70 um high with two checkerboard bump rows, so each
       rail has a bump every 50 um and near each end (physical design,
       Power grid).
     - strip IR run with the bump feed points only
   * - DR-6
     - Port registers may sit 50 ps either side of the mean while the tree
       meets 80 ps (tile) or 100 ps (strip), failing the 44 ps bar of
       sign-off.
     - medium
     - Port registers within 44 ps of their clock's mean at every corner is
       a tree target at both levels (physical design, Clock structure).
     - sign-off clocks check at both levels
   * - DR-7
     - A tile 20 ps late at FF fails hold on ``bond_rx`` with a minimum
       input delay of 0, and only re-hardening the tile mends it.
     - medium
     - Tile bond budgets tightened by 20 ps at both ends; the strip's trunk
       holds each tile's mean within 20 ps of the strip's (constraints,
       Port budgets).
     - flat timing at SS and FF; strip port budgets
   * - DR-8
     - The asynchronously asserted synchronizer output fed thousands of
       synchronous-reset inputs with no timing relation, so one edge could
       reset part of a register.
     - medium
     - A register stage after each synchronizer and a registered tree, so
       reset asserts and releases on clock edges; clock gates forced on in
       reset; the minimum reset lengths count these cycles (specification,
       Resets).
     - bench ``resets`` at the minimum length from a random start
   * - DR-9
     - The host port had no ready, so words sent in the first cycles after
       the ring reset were dropped and the third was parsed as a header.
     - medium
     - ``ring_in_ready``, low in reset and until 16 cycles after release and
       while an access is pending (interface reference, Host port protocol).
     - bench ``ring`` with an access in the first cycle after each reset
   * - DR-10
     - Scan chain 7 mixed ``ring_clk`` and ``clk`` flip-flops with no lockup
       latch, and the two clocks were unrelated in shift.
     - medium
     - A lockup latch at each clock change and at each scan output; in shift
       both clocks come from one tester source and are timed together
       (constraints, Modes).
     - shift-mode sign-off; scan shift simulation through every chain
   * - DR-11
     - The cell ceilings are twice the estimates and sign-off allows 1.5
       times the ceiling, so a tile of three times the estimate would pass.
     - medium
     - Not adopted. Synthesis settings alone move the count by half, so the
       ceiling stays at twice the estimate; ``DESKEW_DEPTH`` aims at the
       planned size and measured counts are reported against it.
     - cell counts against the plan in the table of runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-12
     - With 12 credits held by an idle stop, ``rst_n`` alone only held
       ``flit_tx_credit`` low. The stop could send 12 flits into a port in
       reset, and after release the credit count was either doubled or lost.
     - high
     - ``flit_tx_ready``, low in reset and whenever the direction does not
       run. The stop clears its credits while it is low; the tile grants 12
       after it rises (specification, Credits).
     - bench ``resets`` and ``credits``; Murphi message model
   * - DR-13
     - A receiver reset alone and enabled again while the far transmitter
       kept running started merging at entry 0 against a transmitter at
       entry 5.
     - high
     - Enabling a receiver enters wait down: it ignores its input until it
       has seen a link-down and a complete training (specification, Link
       state).
     - bench ``resets``; Murphi message model
   * - DR-14
     - The virus, each flit the complement of the group's previous one,
       toggles each bond in at most three beats of four, and a constant lane
       in one beat of four, so the north edge was signed off at too low a
       current.
     - high
     - The virus sends ``F, F`` and ``~F, ~F`` in alternate cycles with
       ``F = 0xFFFF0000FFFF0000``, so every healthy group always sends the
       same flit and each bond toggles every beat (verification, Virus).
     - bench ``virus``; the power check of both levels
   * - DR-15
     - A loopback far die cannot see an error shared by the distributor and
       the merger (for example a descending second pass) or by transmit and
       receive steering, and fallback had no bit order.
     - high
     - The bench's far die is an independent model written from the
       specification; fallback beat ``k`` carries flit bits ``8k+7`` to
       ``8k`` (specification, Beat format).
     - every bench run
   * - DR-16
     - The control bonds could never carry the bond test: disabled they are
       high, enabled they carry frame-valid.
     - medium
     - A bond-test state, entered only while the direction is disabled, in
       which every bond carries PRBS and receivers ignore link state; it is
       left through down, with every bond high, before training
       (specification, Link state).
     - bench ``bond_test``
   * - DR-17
     - With all control bonds failed, a far reset was signalled only on the
       dead control bonds, and two groups starting in one beat could drive
       two control bonds high and look like a reset.
     - medium
     - Link-down drives every bond high, so it reaches the frame-valid lanes
       on ninth bonds too; detection needs one frame-valid lane high in two
       consecutive cycles, which traffic and training never produce
       (specification, Link state).
     - bench ``ctrl_loss`` with all control bonds failed and a far reset

Review of the hold budgets between the tile and the strip
---------------------------------------------------------

Release 1.1 gives the tile the minimum port delays that the strip guarantees
at each tile pin. A third review read that change against the budgets, with
the requirements and the plan. The targets named below are the strip's,
listed in the integration notes, and the budgets are derived in the
constraints reference (Port budgets, Tile).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Flit budgets taken from one layout's arrivals have nothing that
       guarantees them. At FF a spine register 30 ps early under its tile
       delivers ``flit_tx_data`` at -6 ps, against a budget of +13 ps, and
       one 30 ps late needs ``flit_rx_data`` held to +35 ps. Bond inputs at
       -10.8 ps likewise rely on the strip's port buffer delay at FF.
     - high
     - The strip balances each tile's clock to the middle of its own spine's
       arrivals, its tree builder spends no skew on purpose, and it holds
       every spine register within 15 ps of the tile's mean at FF and 20 ps
       at SS. Routing spreads one spine's leaves by up to 30 ps at SS and
       moves a tile by up to 13 ps against its spine at FF after the last
       balance, so the window is wider than the 10 ps asked for, and the
       flit budgets are derived from it (+5 and -25 ps). The strip holds at
       least 15 ps at FF from each bond input port to its tile pin and 10 ps
       from each tile pin to its bond output port, from which the bond
       budgets follow (-5 and -10 ps).
     - the strip's clock report against the window, per tile (``make
       check-clocks LEVEL=lrf_strip``); flat timing at SS and FF in both
       modes, with the worst hold through each kind of tile pin
   * - DR-19
     - Ring inputs budgeted at the measured -13 ps rely on the neighbour's
       actual ``ring_out`` delay, while ring outputs are budgeted at 0. With
       two neighbouring tiles' means 40 ps apart, ``ring_in`` sees -32 ps
       before on-chip variation.
     - medium
     - Ring inputs, and scan inputs alike, are budgeted at -40 ps, which
       allows two neighbouring tiles' means 40 ps apart; ring and scan
       outputs keep 0.
     - the tile's sign-off port budgets; flat hold at FF through the tiles'
       ring pins
   * - DR-20
     - The aim is thin. Without any hold cell the tile fills about 55%, so
       56% allows about 1,600 hold cells, and only with the spine target of
       DR-18.
     - medium
     - The allowance is stated in the plan. The record of the change gives
       hold cells by class before and after.
     - run record of the change; own cell-mix check
   * - DR-21
     - Budgets by corner can't be written: each mode's constraints are read
       at both corners, and the sign-off configuration keys budgets by mode.
     - low
     - One value per mode, the worse of SS and FF.
     - the tile's sign-off port budgets

Revision 2 ECO
--------------

Release 1.2 makes revision 2 of the tile as an ECO on the routed tile of
release 1.1. A fourth review read the plan of that change with the
requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-22
     - The restart of a count can lose or repeat errors. Through a registered
       clear, a read that loads N at one edge and clears at the next drops the
       errors of the access cycle and the one after it. Restarting on the
       first edge needs the group's gated clock, which is closed once no bond
       of the group is checked (after the bond test, or with both spares
       carrying lanes), so the count would keep N and the next read would
       return N again.
     - high
     - The count restarts on the edge that loads the read data, from that
       cycle's error. The read strobe, decoded without a register, joins the
       group's gate enable. The nine enables are among the changed points of
       the ECO, and the gate cells stay.
     - bench ``bond_test`` of both ECO configurations: errors in the access cycle and the next, reads with the gate closed after the bond test and with both spares carrying lanes, errors every cycle with reads at random times summed against a model of the checkers, saturation and a read at 0xFFFF
   * - DR-23
     - The ECO's routing can move the tile's clock wires, which the frozen
       clock-tree check (cells, places and sinks) does not see, while the
       strip met its spine window with 1.1 ps to spare at FF and flat hold
       with 3.7 ps.
     - medium
     - Clock nets are routed first and the one wire that the router still
       moved is reported. Every clock sink's latency at SS and FF is compared
       with release 1.1's, and the strip's clock report runs on the new
       tile's views before its sign-off.
     - own clock-arrival check; the strip's clock report; own flat timing at
       SS and FF in both modes
   * - DR-24
     - A patch list written by hand leaves out the access's error flag:
       ``REVISION`` then returns 0x0002 in its read data while the old
       address decode still raises the error flag, so software sees
       revision 1 on revision 2, and equivalence fails on that register.
     - medium
     - The changed registers and gate enables are found by comparing the
       next-state functions of the two synthesized RTLs. The comparison lists
       ``u_regs.acc_error`` among its 155 points.
     - the next-state comparison of ``make eco-tile``; equivalence of the ECO
       netlist with the revised synthesis; bench ``ring``: reads and writes of 0x006 and 0x007
   * - DR-25
     - The plan misstated when a read's value is lost. With the fabric clock
       stopped, after two timed-out reads a third read with the first one's
       tag takes the first tile's late response, and its value is credited
       to the third read's address. A ring reset during a read's handshake
       restarts the count with no response at all.
     - medium
     - The interface reference states both outcomes, the ring-reset
       collision row covers reads, and software reads ``STATUS`` until a
       normal response after a timeout or a ring reset, counting that
       interval's values as lost.
     - bench ``ring``: a count read across two timeouts with the fabric clock stopped; bench ``ring_reset``: a ring reset at each step of a count read
   * - DR-26
     - An error response from 0x006 does not prove revision 1: every access
       to a tile whose fabric clock is stopped or in reset also gets one.
     - low
     - The revision is taken only after a normal response from ``STATUS`` of
       the same tile, and again after a fabric reset. The integration notes
       give the bring-up step.
     - bench ``ring_reset``: 0x006 read during a fabric reset and after a normal ``STATUS`` response

1.25 GHz speed grade
--------------------

Release 1.3 adds a grade at 1.25 GHz (800 ps) beside release 1.2, laid out
again for the shorter period with the same outline, pins and function. Its
plan was reviewed against the requirements and the whole plan, and the
review recomputed the port, partition, scan, skew, utilization and IR
budgets at 800 ps. The budgets are derived in the constraints reference
(Port budgets).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-27
     - At 800 ps the tile's scan input budget of T/2 + 310 = 710 ps leaves
       800 - 710 - 27 = 63 ps from ``scan_in`` to a chain's head flip-flop.
       With a minimum delay of -40 ps the head needs about 48 ps of hold pad
       at FF, which takes about 84 ps at SS, so each head misses by about
       21 ps. The kit's scan flip-flop carries setup and hold arcs on its
       scan input that do not depend on ``scan_en``, so the functional
       mode's case analysis keeps the path. The plan also charged the 44 ps
       that T/2 loses to the scan outputs, whose paths start at a latch that
       opens at T/2 and whose slack does not move.
     - high
     - The minimum delay of a ``clk`` chain's scan input rests on the
       falling-edge lockup latch that drives it: the falling edge less the
       40 ps by which a neighbour's clock may lead, T/2 - 40 = 360 ps. At
       the strip's ``scan_in`` ports of chains 0 to 6 and 8 the tester
       launches on the falling edge (minimum T/2 = 400 ps), as the
       integration notes state. Chain 7 keeps -40 ps against ``ring_clk``,
       and release 1.2 keeps -40 ps.
     - sign-off of the grade at each level in both modes at SS and FF,
       flat timing and the scan shift simulation of the grade, all in
       release 1.3's runs (*Release 1.3*); ``make scan-input-arcs`` on the
       grade's tile
   * - DR-28
     - The plan let the spine window follow the period, 5% of 800 ps or
       40 ps. The flit minimum delays rest on its hold side, 15 ps at FF.
       At 40 ps a flit input's earliest change falls from +5 to -18 ps and a
       flit output's hold requirement rises from 25 to 42 ps, about 260 to
       520 hold cells a tile with 27 um\ :sup:`2` of utilization to spare.
     - medium
     - The hold-side window stays 15 ps at FF and 20 ps at SS, and the flit
       minimum delays stay +5 and -25 ps. Only the port-register bar (40 ps)
       and the setup-side skew term (40 + 20 = 60 ps) follow the period,
       which gives flit maximum delays of 160 and 96 ps.
     - the strip's clock report on the grade's tile views and the tile's
       flit port budgets, in release 1.3's runs (*Release 1.3*)
   * - DR-29
     - The plan found room at the virus power (the tile's 0.47% against
       0.6%), but each tile's own drop is held to 0.6% (4.20 mV) at 1.25
       times the virus power. Release 1.2's worst tile read 3.75 mV there,
       which becomes about 4.17 mV at 800 ps, leaving 0.7% of the tile's
       power. Wider M8 and M9 straps lower only the strip's share.
     - medium
     - The tile's grid is planned on the grade's own layout against its own
       share. The drop map put the hot spots in every band where the M5
       pairs stood 5.4 um apart, west and east of the flit ports, and not
       under sparse M6, so M5 pairs stand halfway between the others there
       too. An M6 pair over the north rows, as the review proposed, lowered
       the bond registers' spots but not the tile's worst, and is left out.
       SLVT leakage at the power corner is small (about 0.2 mW with 28% of
       the cells SLVT).
     - the tile drop maps of the grade in release 1.3's runs
       (*Release 1.3*); the hot-spot record (*1.25 GHz grade: first
       layouts, tile grid and strip port hold*)
