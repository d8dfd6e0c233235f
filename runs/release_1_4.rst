Release 1.4
===========

A simulation of release 1.3 found one more case in which a completed entry with
waiters waits without bound for its hand-off. The fix is an RTL change, so release 1.4
is a new layout run on the changed RTL, followed by the whole sign-off.

Fault and fix
-------------

In release 1.3 a hand-off turn stayed on a completed entry with waiters until that
entry was handed off, and while its waiter had no slot ready the other entries went
ahead in a rotation over those whose slot was ready in that cycle. With a credit limit
of 0 an entry's waiter can never get a slot, so the turn stayed on it for good and the
rotation alone chose every other hand-off. In the failing case the target V (entry 8)
shared link 0's one-slot VC 1 region with hot line H5 (entry 7). Each hand-off of
entry 7 reserved the slot, so in the next cycle, when the rotation reached entry 8,
V's waiter had no slot ready and the choice wrapped to entry 2. V was passed for as
long as the hot lines were fed.

``release_select`` now hands off oldest first. One bit for each pair of entries
records which of the two started waiting first. It is written while the two are not
both waiting, from the waiting state alone, so no reset is needed and the selection
never feeds it. An entry is handed off once no entry that started waiting before it
has a slot ready. An older entry that passes it completes again later and is then the
younger, so each passes it at most once, and an entry whose waiter can get no slot
passes no other. The hand-off turns (64 flops) are gone and the order takes 496 flops.

Tests and model
---------------

.. list-table::
   :header-rows: 1

   * - Run, case
     - Release 1.3
     - Release 1.4
   * - ``credits``, hand-off sharing a one-slot region with a hot line beside an entry
       held by a limit of 0 (row X5)
     - tag 1441 (entry 8) released 1013 and its waiter issued 1017 cycles after its
       last response, at most 20 allowed, with entry 0 blocked
     - released after 5 cycles, waiter issued after 9

The case starts from a core reset, so the entries come out as the interface note's
example gives them (X in entry 0, the new line on link 3 in entry 1, H0 to H5 in
entries 2 to 7, V in entry 8). Its bound of 20 cycles is 6 for the six hot lines that
may pass V once each, 7 for V's own release loop and 7 for one hold of the shared slot
by H5's waiter, the last two a timing argument rather than the order rule. With 48 entries, in a
build of the bench made for that run alone, it also fails on release 1.3 (1013 and 1017
cycles) and passes on 1.4 (5 and 9). On the RTL of release 1.3 the bench passes its
other 11 runs. The comments of the two earlier hand-off
cases now state the oldest-first rule, and their bounds and checks are unchanged.

The new release order model (``make model``) runs ``release_select`` cycle by cycle at
four entries with every waiter's slot readiness chosen freely, 66,607 states in about
20 s. It finds the pass bound, three passes at four entries and each entry passing
another at most once, met and reached. The release 1.3 rule fails it: an entry ready in
four cycles was passed four times. Each of its invariants fails on a simple change of
the new rule (the age bit update inverted, the age filter left out or taken over the
waiting entries, and others), run on copies kept outside the project.

``make bench`` passes all 12 runs on the RTL of release 1.4 with intake 2.000 (links
in turn) and 1.990 (at random), park burst 1.015, steady park 0.502, release loop 7 and
empty-queue issue 5, the figures of release 1.3.

Layouts
-------

.. list-table:: The flow's final report, SS setup and FF hold
   :header-rows: 1

   * - Layout
     - RTL, flow
     - Setup
     - Hold
     - Logic cells
   * - ``rtl13`` (1.3)
     - ``dc054d9``, ``4a98e00``
     - +78.6 ps
     - +13.1 ps
     - 63,722
   * - ``rtl14_first``
     - ``a6bfbcf``, ``4a98e00``
     - +56.3 ps
     - +13.1 ps
     - 65,412
   * - ``rtl14`` (1.4)
     - ``a6bfbcf``, ``1ade560``
     - +80.9 ps
     - +12.7 ps
     - 65,300

Synthesis gives 55,986 cells (54,157 in 1.3), 12,626 of them flops. On ``rtl14`` the
flow's final report finds its worst setup path between two bits of the event counter
of link 0's issued flits (``u_reg.g_counter[6].u_counter.count[0]`` to ``count[17]``,
+80.9 ps),
which sign-off times at +90.4 ps; sign-off's worst is the request input into the
address hash (``req0_data[0]`` to ``u_in0.main_hash[2]``, +87.0 ps, +86.5 ps in the
flow's timer). Neither runs through the new selection (run record "Worst paths of the
final layout", section "Release 1.4").

A whole sign-off of ``rtl14_first`` (``make signoff`` in the work tree, without
``--record``) passed every sign-off check but the steady park goal and the comparison
with the figures recorded for 1.3, and every own check but the mode change:

.. code-block:: text

   mode change: FAIL, the chain order leaves no register that a write in flight can name

The flop after a synchronizer's source on a chain sets the first stage's value at the
end of a load. On ``rtl14_first`` chain 6 began with ``u_reg.acknowledge_level`` and
then ``rst_reg_n``, so a load that holds the core in reset with the acknowledge
synchronizer quiet could not be made, and the check found no register for its write in
flight. The tree stage already moved a second stage out of that place, and now moves a
core reset register too (commit ``1ade560``). On ``rtl14`` the acknowledge level is
followed by a counter bit, and ``make mode-change`` passes with 10 loads on 16 chains of
789 flops.

``make final-equivalence`` on ``rtl14``: EQUIVALENT, the final netlist against the RTL
with ``scan_en`` held at 0, in the work tree and again in the release run's build after
the run.

Sign-off
--------

The release run ``release_1_4`` cloned the release commit ``1ade560`` into an empty
folder beside the locked limits, with an empty ``build`` link, and ran ``make
signoff`` once with ``--record`` added to the sign-off command, so that it also wrote
``runs/signoff.csv``. It rebuilt the reduced stack, synthesis, the layout to GDS and
the views in 11 minutes (the final DEF equal byte for byte to that of ``rtl14`` in the
work tree), ran the whole sign-off in both modes at SS, TT and FF in 40 minutes on four
cores, and the own checks in 6; ``make signoff`` exited with status 0 after 56
minutes. An earlier run of the same commands on the same commit gave the same verdict
and a ``runs/signoff.csv`` equal to this one byte for byte, but its build folder was
lost in a restart of the machine before its reports were kept, so every excerpt and
figure here is from ``release_1_4``.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
         note: latches that are listed: 1
         note: unread inputs that are listed: 102
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 495 s
   PASS  slack        36 of 36 items passed, 767 s
   PASS  bench        16 of 16 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  sdc          21 of 21 items passed, 2030 s
   PASS  gatesim      24 of 24 items passed, 2032 s
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  mutants      2 of 2 items passed, 2183 s
   OPEN  goals        5 of 6 items passed, 0 s
         fail bench_steady_park_intake_per_cycle: 0.502 (at least 1) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN soldotna (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the steady park goal, which stands in ``signoff/pending``
as in release 1.3. The own checks all passed: the extraction rules, the floorplan
(utilization 49.1% placed, 16 chains of 789 flops and one lockup latch), the GDS
layers, the abstract, the pin order table, SLVT 0% (RVT 46,535 and LVT 18,765 of
65,300 cells), the scan shift through 16 chains, the mode change (10 loads), the
four-state reset run, and the clock skew (``clk`` registers 281.9 to 312.1 ps at SS,
skew 30.2 ps, and 170.4 to 191.8 ps at FF, skew 21.5 ps). ``make ci`` passed 11 of 11
steps in 570 s on the same commit, from a clean clone with an empty home folder.

.. list-table:: Sign-off figures, release 1.3 (``release_1_3``) and 1.4 (``release_1_4``)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Setup slack, functional SS
     - +77.1 ps
     - +87.0 ps
   * - Setup slack, shift SS
     - +4.81 ns
     - +4.81 ns
   * - Hold slack, FF (both modes)
     - +13.1 ps
     - +12.6 ps
   * - Hold slack, functional SS
     - +37.2 ps
     - +35.4 ps
   * - Clock skew, port register skew
     - 31.4, 12.4 ps
     - 27.4, 9.7 ps
   * - Synthesized cells (sign-off's count)
     - 54,147
     - 55,976
   * - Cell area without the memories
     - 10,215 um2
     - 10,490 um2
   * - Utilization, routed
     - 49.5%
     - 50.5%
   * - Wire length
     - 737,923 um
     - 783,875 um
   * - Power, bench workload at SS
     - 72.87 mW
     - 73.30 mW
   * - Worst static drop
     - 9.95 mV (1.58%)
     - 9.94 mV (1.58%)
   * - Coverage, lines and branches
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%
   * - Steady park intake
     - 0.502
     - 0.502

Read on the same build after the run: ``make final-paths`` (run record "Worst paths of
the final layout", section "Release 1.4"), ``make view-sdc-compare`` (run record
"Hand-off constraints that stand alone", section "Release 1.4"), ``make
cell-account`` (the plan's cell account) and ``make final-equivalence``.
Not run in the release run: the release order model and the protocol models, which
run outside CI.
