Release 1.4.1
=============

The final GDS of release 1.4 broke the kit's rule V5.M5.EN.1 (M5 encloses a V5 cut
by at least 11 nm on two opposite sides) at six places near the die's north edge.
Sign-off's DRC passed it, because its deck runs on a sample of the die's windows and
its enclosure rule misses some gaps at a cut's short edges. Release 1.4.1 mends the
grid and adds an own check that measures every via over the whole die. The RTL,
placement and signal routing are those of release 1.4.

Fault
-----

``signoff run ... --only drc --seed 27`` on the layout ``rtl14``, rebuilt from commit
``8a6db38`` (run ``drc_before``), draws windows that cover the first place:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 522 s
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (26.65, 210.90) in soldotna; stock blocks have none
           note: the deck ran on 62 of the die's 308 windows; --seed draws others

The new own check (``make check-vias``, below) on the same GDS found six such cuts,
each a grid via of 24 x 288 nm at 0 nm on its north edge:

.. code-block:: text

   FAIL V5.M5.EN.1: 6 of 61402 V5 lack 11 nm of M5 on two opposite sides
     at 75.708, 213.584 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm
     at 75.036, 210.896 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm
     at 57.564, 210.896 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm
     at 44.796, 213.584 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm
     at 44.124, 210.896 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm
     at 26.652, 210.896 um, 24 x 288 nm: west 0.00, east 0.00, south 11.00+, north 0.00 nm

Each is the last V5 cut of an M5 strap that runs in the halo of one of the waiter
store's two memories, beside it. The grid generator trims a strap to its last via.
These six straps have no rail (the halo has no rows) and no memory pin above their
last M6 strap, so each was trimmed to that strap's north edge, flush with the cut. An
M5 strap is 24 nm wide, as wide as its cut, so the two long sides have no enclosure and
the short edges must have 11 nm each. The other straps over the memories end on a
memory pin, and those outside the halos at the core's edge, past their last cut.

Fix
---

After the grid is made, the power grid stage draws each M5 strap end on along its own
track until it encloses every cut of the strap by 11 nm on its short edges, and does
the same for M6 straps and V6.M6.EN.1 (commit ``379eaff``; the stage's log lists each
strap it draws on: six M5 straps, 11 nm each, and no M6 strap). The final DEF differs
from that of ``rtl14`` in those six wires alone; placement, the scan chains and every
signal wire are unchanged, and the final netlist is equal byte for byte. In the SPEF
of each corner one net changes: an address bit of the waiter store's memories
(``addr_in[1]``), whose total capacitance falls by 0.2 aF (0.0253032 to 0.025303 pF).

Own check
---------

``make check-vias`` (``scripts/check_vias.py``, commit ``4ed21bd``) reads the final GDS
whole and measures every cut of V1 to V6 against the merged metal on all four sides.
A cut passes where the metal reaches the kit's minimum past both its short edges or
past both its long edges: V1.M1.EN.1 at 2 nm, V2.M2.EN.1 and V3.M3.EN.1 at 5 nm,
V3.M4.EN.2, V4.M4.EN.1, V5.M5.EN.1 and V6.M6.EN.1 at 11 nm. V1.M1.EN.1's 5 nm part,
which depends on how M1 overlaps the cut, is left to the deck. A rule whose via layer
holds no cut fails. Its bad case, ``tests/cases/via_faults.def`` (``make
check-vias-case``, a CI step), holds a strap ending flush with its cut on the north, one
flush on the south, one drawn 11 nm past, one 46 nm wide ending flush (enclosed on its
long sides) and two M2 wire ends, 2 and 5 nm past their cuts; the check must fail with
exactly its listed faults, two V5 and one V2. On the rebuilt ``rtl14`` it failed with
the six faults above; on the layout of 1.4.1 it passes:

.. code-block:: text

   pass V1.M1.EN.1: 2899733 V1 enclosed by M1 by at least 2 nm on two opposite sides
   pass V2.M2.EN.1: 398695 V2 enclosed by M2 by at least 5 nm on two opposite sides
   pass V3.M3.EN.1: 202823 V3 enclosed by M3 by at least 5 nm on two opposite sides
   pass V3.M4.EN.2: 202823 V3 enclosed by M4 by at least 11 nm on two opposite sides
   pass V4.M4.EN.1: 153278 V4 enclosed by M4 by at least 11 nm on two opposite sides
   pass V5.M5.EN.1: 61402 V5 enclosed by M5 by at least 11 nm on two opposite sides
   pass V6.M6.EN.1: 35421 V6 enclosed by M6 by at least 11 nm on two opposite sides

It takes about 4 minutes on one core. It checks enclosure only; every other rule of
the deck is judged by sign-off on its sample of windows. ``signoff run ... --only drc
--seed 27`` on the work tree's layout of commit ``379eaff`` (run ``drc_after``): PASS,
3 of 3 items, on the same 62 windows.

Sign-off
--------

The release run ``release_1_4_1`` cloned the release commit ``4ed21bd`` into an empty
folder beside the locked limits, with an empty ``build`` link, and ran ``make
signoff`` once with ``--record`` added to the sign-off command, so that it also wrote
``runs/signoff.csv``. It rebuilt the reduced stack, synthesis, the layout to GDS and
the views in 11 minutes (the final DEF equal byte for byte to that of the work tree's
layout ``rtl14_ends``), ran the whole sign-off in both modes at SS, TT and FF in 32
minutes on four cores, and the own checks in 8; ``make signoff`` exited with status 0
after 51 minutes.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 482 s
   PASS  ir           2 of 2 items passed, 1777 s
   PASS  drc          3 of 3 items passed, 1856 s
           note: the deck ran on 62 of the die's 308 windows; --seed draws others
           note: 42996 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1940 s
   OPEN  goals        5 of 6 items passed, 0 s
         fail bench_steady_park_intake_per_cycle: 0.502 (at least 1) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN soldotna (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the steady park goal, which stands in ``signoff/pending``
as in releases 1.3 and 1.4. ``runs/signoff.csv`` as written by the run is byte for
byte the one that release 1.4's run wrote: setup +87.0 ps (functional, SS), hold
+12.6 ps (FF), clock skew 27.4 ps and port register skew 9.7 ps, 73.30 mW, 55,976
synthesized cells, wire length 783,875 um. The static drop is 9.94 mV (1.58%), as in
1.4. The own checks all passed: the extraction rules, the floorplan (utilization 49.1%
placed), the GDS layers, the via enclosure (as listed above), the abstract, the pin
order table, SLVT 0% (RVT 46,535 and LVT 18,765 of 65,300 cells), the scan shift
through 16 chains, the mode change (10 loads), the four-state reset run, and the
clock skew (``clk`` registers 281.9 to 312.1 ps at SS, skew 30.2 ps, and 170.4 to
191.8 ps at FF, skew 21.5 ps). ``make final-equivalence`` on the run's build after
it: EQUIVALENT. ``make ci`` passed 12 of 12 steps in 422 s on commit ``4ed21bd`` from
a clean clone with an empty home folder.

Not run for this release: ``make final-paths``, ``make view-sdc-compare`` and ``make
cell-account``, whose inputs other than the SPEF equal release 1.4's; the release
order model and the protocol models, which run outside CI.

Views
-----

A rebuild of release 1.4 (commit ``8a6db38``, ``make views`` in a clean clone) and the
release run's build were compared file by file. Equal byte for byte: the final
netlist, the abstract (``soldotna.lef``), ``pin_order.csv``, ``feed_points.csv``,
``scan_chains.csv``, the views' netlist, the timing views of SS, TT and FF, and the
stand-alone constraints. Changed: the GDS, the final DEF and the SPEF of each corner
(the one net above).
