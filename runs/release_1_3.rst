Release 1.3
===========

Directed tests written from the interface note found three faults in the function of
release 1.2. All three are RTL changes, so release 1.3 is a new layout run of the
unchanged flow (commit ``4a98e00``) on the changed RTL, followed by the whole sign-off.

Faults and fixes
----------------

- A completed entry without waiters could wait without bound for a release slot.
  ``release_select`` chose the two releases by fixed priority to the lowest entry, and
  a hand-off took slot 0, so with two completions a cycle from low entries a higher
  entry never won. Releases now go in round-robin order from the entry after the last
  one released.
- A completed entry with waiters could wait without bound for the hand-off read. The
  hand-off also went by fixed priority, and a plain rotation was not enough: the
  waiter's slot of entry 6 was not ready exactly in the cycle after entry 5, on the
  same link, had reserved one, so a rotation passed it every time. A hand-off turn now
  stays on a completed entry with waiters until it is handed off, and entries whose
  slots are ready go ahead of it meanwhile.
- Register read data were reloaded during a core reset. ``request_seen`` was held at 0
  in the reset, so the access was made again in every reset cycle in which the
  request was still high, and the read data were loaded from registers in reset.

The first fix of the register port (commit ``b69fd64``) loaded the read data once a
request, never in the reset, and kept them by a flag until the synchronized request
fell. An independent reading of that change, with unit simulations of
``release_select`` and ``reg_port``, showed four faults (design review rows X1 to
X4). Two were in the register port: with ``clk`` stopped after a core reset had
cleared the acknowledge, the next read returned the previous read's data, and after a
scan load a read in flight could return the shifted data. One was in the hand-off: a
turn held on an entry that can never get a slot left the others in fixed priority from
it, and a unit simulation starved an entry for over 900 cycles. The second change
(commit ``dc054d9``) keeps the acknowledge level and the request-seen flag through a
core reset, so that the acknowledge falls only once the request has and every access
is made exactly once, and gives the entries that go ahead a round-robin turn of their
own. The turn update no longer depends on the selection, which a
synthesis of ``release_select`` alone had found 176 ps longer.

Tests
-----

Each test was run on the RTL before its fix and failed there, and passes on the RTL of
release 1.3.

.. list-table::
   :header-rows: 1

   * - Run, case
     - Before the fix
     - Release 1.3
   * - ``order``, release beside a stream of new lines
     - tag 1057 (entry 20) not released 34 cycles after its last response (3 alone)
     - released after 6 cycles
   * - ``order``, hand-off beside six hot lines
     - waiter of entry 11 not issued before hot line 3's third hand-off
     - issued at +8 cycles, third hot hand-off at +14
   * - ``core_reset``, reads racing ``rst_n`` (8 cases)
     - ``WAITER_CAP`` read 0x00000020 for 0xB4 (6 of 6 cases reached failed)
     - all 8 return the value read
   * - ``core_reset``, read started with ``clk`` stopped in a reset (row X1)
     - ``LINK_MASK0`` returned 0x00000005 for 0x55555555 (RTL of ``b69fd64``)
     - returns 0x55555555
   * - ``credits``, hand-off beside a turn held by a limit of 0 (row X4)
     - waiter of entry 0 not issued before the third hot hand-off, 139 cycles in all
       (RTL of ``b69fd64``)
     - issued at +10 to +11 cycles, third hot hand-off at +18

Unit simulations of ``release_select`` on the RTL of release 1.3 gave a worst release
29 cycles and a worst hand-off 31 cycles after its uncontended time over 200,000
random cycles with every slot ready, within the interface note's ``CT_ENTRIES`` - 1.
They are not kept in the project.

The workload's steady park figure was the intake of a batch to hot lines (0.798) and
is now parks a cycle over a window of 1,024 accepted requests, all of which park,
with no line at its cap, no line below one waiter and the store never full, each
condition checked every cycle. It reads 0.502, against the requirement's 1.0: parks
and hand-offs share the waiter store's single-port pair.
It stands in ``signoff/pending`` as a miss (interface note, section "Admission").

``make bench`` on the RTL of release 1.3 passes all 12 runs with intake 2.000 (links
in turn) and 1.990 (at random), park burst 1.015, steady park 0.502, release loop 7
and empty-queue issue 5, the same as release 1.2 except the steady figure. ``make
xcheck`` passes.

Layouts
-------

.. list-table:: The flow's final report, SS setup and FF hold
   :header-rows: 1

   * - Layout
     - RTL
     - Setup
     - Hold
     - Logic cells
   * - ``route_balanced`` (1.2)
     - ``c2f549f``
     - +90.7 ps
     - +12 ps
     - 61,648
   * - ``rtl13_first``
     - ``b69fd64``
     - +56.8 ps
     - +12.7 ps
     - not counted
   * - ``rtl13`` (1.3)
     - ``dc054d9``
     - +78.6 ps
     - +13.1 ps
     - 63,722

On ``rtl13_first`` the clock tree stage ended 62.1 ps short on the test enable of a
clock gate (``scan_en`` at its functional 500 ps budget to ``clockgate$_83/SE``), and
on ``rtl13`` 24.2 ps short on the waiter store's bypass word (``u_ws.bypass_word[78]``).
The route stage repaired both. The worst path of each at the end runs from an input
port into the address hash, not through the new selection.

The flop count rose by 96 (three turns of 32 entries) and synthesis by 894 cells to
54,157. As placed, 63,722 logic cells, 2,074 more than release 1.2: setup repair
logic 4,474 (3,598), hold buffers 1,658 (998, of them 373 on scan paths against 108)
and clock tree buffers 928 (718) account for most of it (``make cell-account``). The
clock tree is tighter than in release 1.2 (``make clock-skew``, hand-off SPEF):

.. code-block:: text

   clock    group        pins      min     mean      max     skew   spread
   clk      registers       12108    310.5    326.1    344.4     33.9     18.4   (SS)
   clk      line_gated       1728    310.5    326.2    336.2     25.7     15.7
   clk      ungated          2203    315.5    323.3    342.6     27.1     19.3
   clk      port_registers   1027    313.2    323.6    337.5     24.2     13.9
   clk      macros             18    306.6    323.3    334.9     28.3     16.7
   clk      registers       12108    190.4    200.6    210.6     20.2     10.2   (FF)

The memories' earliest clock pin still comes 3.9 ps before the earliest register at SS
(6.0 ps in release 1.2), and after it at FF.

``make final-equivalence`` on ``rtl13``: EQUIVALENT, the final netlist against the RTL
with ``scan_en`` held at 0.

Sign-off
--------

The first whole run (``make signoff`` with ``--record`` in a clean clone of commit
``8113efa``, run ``release_1_3_first``) rebuilt the same final DEF byte for byte and
failed one item, which stopped it after the mutants:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 2032 s
         fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL,
         after: ERROR cycle 12156: cfg_ack rose while rst_n is low

The RTL and the synthesized netlist passed the same run. A waveform of the final
netlist's simulation showed that there a change of ``cfg_req`` reaches the register
port's first flop one ``cfg_clk`` cycle later than in RTL: the combinational input
logic was evaluated only at the next rising edge, after the flop had sampled. Every
register access therefore reached the core side 8 ``clk`` cycles later (88 cycles an
access against 72). The new reads racing ``rst_n`` placed the reset 10 to 16 edges
after the access as the RTL times it, which in this simulation put it 2 to 8 edges
after the access, inside the window where the bench's monitor fails an acknowledge
that rises four ``cfg_clk`` edges into the reset. The tests now measure the access edge
with a plain read at their start (``cfg_req`` to ``cfg_ack``, less the three edges of
the acknowledge's return, 2 edges in RTL and in the synthesized netlist and 3 in the
final netlist) and place the reset from it. ``core_reset`` then passed on both
netlists from all four starts, and the tests still fail on the RTL before each fix.
The monitor was not changed. It is stricter than the interface note by about one
``cfg_clk`` cycle: in RTL a reset 4 to 6 ``clk`` edges after an access also trips it,
and no run places a reset there.

The release run ``release_1_3`` then cloned the release commit ``0a2d4b7`` into an
empty folder beside the locked limits, with an empty ``build`` link, and ran ``make
signoff`` once with ``--record`` added to the sign-off command, so that it also wrote
``runs/signoff.csv``. It rebuilt the reduced stack, synthesis, the layout to GDS and
the views in 12 minutes (the final DEF again equal to that of ``rtl13``), ran the whole
sign-off in both modes at SS, TT and FF in 70 minutes on four cores, and the own checks
in 8; ``make signoff`` exited with status 0 after 90 minutes.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 39 s
         note: unread inputs that are listed: 102
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  slack        36 of 36 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1420 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  mutants      2 of 2 items passed, 2810 s
   PASS  sdc          21 of 21 items passed, 4220 s
   OPEN  goals        5 of 6 items passed, 0 s
         fail bench_steady_park_intake_per_cycle: 0.502 (at least 1) [open: ...]
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN soldotna (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the steady park goal, which stands in ``signoff/pending``.
The structure check lists 102 unread inputs, the 100 status bits 31:7 of the four
snoop responses and ``cfg_addr[1:0]``, against whole buses before. The own checks all
passed: the extraction rules, the floorplan (16 chains of 762 flops, one lockup
latch), the GDS layers, the abstract, the pin order table, SLVT 0% (RVT 50,041 and LVT
13,681 of 63,722 cells), the scan shift through 16 chains, the mode change (10 loads),
the four-state reset run, and the clock skew above. ``make ci`` passed 11 of 11 steps in
516 s on the same commit, from a clean clone with an empty home folder.

.. list-table:: Sign-off figures, release 1.2 (``signoff_ninth``) and 1.3 (``release_1_3``)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Setup slack, functional SS
     - +99.9 ps
     - +77.1 ps
   * - Hold slack, FF (both modes)
     - +11.7 ps
     - +13.1 ps
   * - Hold slack, functional SS
     - +35.5 ps
     - +37.2 ps
   * - Clock skew, port register skew
     - 39.4, 27.1 ps
     - 31.4, 12.4 ps
   * - Synthesized cells (sign-off's count)
     - 53,253
     - 54,147
   * - Cell area without the memories
     - 9,995 um2
     - 10,215 um2
   * - Wire length
     - 746,377 um
     - 737,923 um
   * - Power, bench workload at SS
     - 72.83 mW
     - 72.87 mW
   * - Worst static drop
     - 9.95 mV (1.58%)
     - 9.95 mV (1.58%)
   * - Steady park intake
     - 0.798 (intake of a batch)
     - 0.502 (parks a cycle)

Not run here: ``make final-equivalence``, which is not part of ``make signoff`` (it
gave EQUIVALENT on ``rtl13``, whose final DEF is the same file), ``make
view-sdc-compare``, which fails against the flow's own final report on three figures
(run record "Hand-off constraints that stand alone", section "Release 1.3"), and the
protocol models, which run outside CI and still choose the lower entry index where the
RTL keeps turns.
