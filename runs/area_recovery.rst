Area recovery for release 1.1
=============================

Release 1.0.1 placed 63,876 logic cells against the requirements' plan of about
47,000, and its cell account named four classes larger than their cause needed: hold
buffers on scan links, repair buffers kept from global placement, one tie cell a tied
pin, and inverters on QN. Run ``route_recovery`` is the layout of the release 1.1 flow
from the unchanged synthesized netlist, on the unchanged die. It places 62,105 logic
cells, 1,771 fewer.

Changes
-------

- The clock tree stage stitches the chains again once the tree is built. Flops are
  grouped by their leaf buffer and, below it, by clock gate. The leaves of the core
  clock are cut into 32 strips of equal flop count by x, and each chain runs north
  through one strip and south through the next, so 16 chains of 756 flops result. The
  85 flops of ``cfg_clk`` lead chain 3 behind one lockup latch. A synchronizer's second
  stage never follows its first stage's source on a chain, because the tester sets what
  the first stage takes through the flop after the source.
- Tied pins share a tie cell, at most 16 pins within 5 um, and the shared nets are kept
  from later repair.
- ``scan_en`` gets a planned tree at placement: leaves of at most 96 scan enable pins by
  location on BUFx16f, and branches of at most 12 leaves. The clock gates' test enables
  stay on the port buffer's net, since in the deeper tree they missed setup by 61 ps.
- The port's own driver takes each chain's end. The old scan output buffers are
  removed where nothing else reads them (see below for why they are not moved).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_intake`` (1.0.1)
     - ``route_recovery``
   * - Logic cells as placed
     - 63,876
     - 62,105
   * - Scan links across leaves, of all scan links
     - 5,508 of 12,119
     - 521 of 12,113
   * - Hold buffers on scan links
     - 2,093
     - 397
   * - Hold buffers, all
     - 2,853
     - 1,380
   * - Lockup latches
     - 7
     - 1
   * - Tie cells
     - 514
     - 34
   * - Design repair buffers
     - 5,247
     - 3,382
   * - Setup repair buffers and logic
     - 1,816
     - 3,574
   * - Design area after routing (um2)
     - 14,067
     - 13,892
   * - Worst setup, func SS, flow's final report (ps)
     - +53
     - +74.7
   * - Worst hold, func and shift FF, flow's final report (ps)
     - +5.5
     - +9.9 and +9.9

The worst hold path at FF is the same in both modes, a scan link between two
conflict-table entries on different leaves, ``u_ct.g_entry[17].u_entry.head_vc[1]`` to
the scan input of ``u_ct.g_entry[26].u_entry.head[5]`` (+9.9 ps). In 1.0.1 it was also
a scan link across leaves, at +5.5 ps in sign-off. ``make
scan-links`` gives the link counts and ``make cell-account`` the rest.

.. code-block:: text

   scan links of build/pnr/final.odb
   chains: 16 of 756 to 756 flops, 1 lockup latches
   link                                     links hold buffers
   flop to flop on one clock gate net       10487            0
   flop to flop on one leaf, other gate      1071            0
   flop to flop across leaves                 521          354
   into or out of a lockup latch               2            0
   from scan_in or to scan_out                32           43
   all scan links                           12113          397

What did not help
-----------------

- Setup repair grew from 1,816 to 3,574 cells. With one end 3.9 ps short at detailed
  placement, setup repair sized the whole design (2,511 buffers in, 1,737 out, 33,555
  cells resized), where in 1.0.1 the same step resized 14 cells. Limiting setup repair
  to the cells of failing paths at detailed placement, the tree and global routing
  (run ``recovery_few_cells``) left the tree stage 153 ps short on clock gate enables
  with 357 failing ends, so it was stopped there. At detailed placement alone, the tree
  stage made the whole-design pass instead and the final count was the same.
- Removing the repair buffers of global placement before detailed placement, by
  keeping none of them or by an explicit list, left 300 to 570 more cells after the
  later repair, and hold at FF fell to +3.1 ps in one of the runs.
- A 2000 ps budget on ``scan_en`` in the flow's functional constraints, to drop its 283
  setup buffers, could not be met by its path to the memories' enables in the 1250 ps
  period: placement ended at -1275 ps. It was withdrawn before any layout was kept.
- Storing registers' complements is in its own record, "Register polarity and the
  inverters on QN".

Runs of the same flow with small placement changes spread over about 400 cells. The
whole-design sizing pass in setup repair, about 1,000 buffers, comes or goes with them.

A broken netlist on the way
---------------------------

The first layout of this flow failed sign-off's ``rtl`` check in a whole run: the next
states of the eight ``outstanding`` bits of link 1's first credit counter differed from
the RTL. Equivalence of the placed netlist had passed in CI, and the netlist after the
clock tree stage already differed. Repair at placement had moved functional loads of
chain 14's last flop, ``u_lq1.g_credit[0].u_credit.returned``, onto that chain's scan
output buffer, a buffer of the same signal. The second stitch then moved the buffer's
input to the new chain end, ``u_lq3.bypass_flit[77]``, and the credit counter read
that flop. The second stitch now leaves every old output buffer on its flop, connects
the port's own driver to the new chain end, and removes an old buffer only when
nothing reads it. ``make final-equivalence`` proves the final netlist equal to the
RTL. Before the cause was found, the clock tree stage was split so that repair starts
from a saved tree (``8_tree``), on the guess that repair in the same session was at
fault. The layout with the split alone still differed, so the guess was wrong, but
the split stays as a restart point. The whole sign-off run on the broken layout was
stopped after its ``rtl`` check, and the layout figures above are those of the
corrected flow.

Checks on ``route_recovery``
----------------------------

Passed: equivalence of the final netlist with the RTL, the floorplan check
(utilization 47.8%, chains read from the final DEF), the GDS layer check, the SLVT
share, the scan-shift run on the final netlist through all 16 chains, and the
mode-change run. The clock skew report gives a range of 100.6 ps over the ``clk``
registers at SS (76.3 ps in 1.0.1) and 57.8 ps over the port registers (64.0 ps). The
latest register clock arrives 23 ps later than in 1.0.1 (traced below).

A partial sign-off run on this layout (run ``so_recovery``, ``signoff run --only
rtl,equiv,slack,electrical,structure,crossings``, layout of commit ``d30ade0``) passed
all six checks: the final netlist matches the RTL by proof, setup slack is +69.7 ps
(functional, SS) and hold slack +9.8 ps at FF in both modes, with no slew,
capacitance or fanout violation. The flow's final report gives 5.0 ps more setup
slack than sign-off here, where the two agreed within 1 ps on release 1.0.1's layout
(traced below). The whole sign-off run on this layout is in the run record "Eighth
whole sign-off run, on the release 1.1 layout".

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  crossings    6 of 6 items passed, 205 s
   PASS  rtl          7 of 7 items passed, 1307 s
   PASS  electrical   13 of 13 items passed, 1349 s
   PASS  slack        36 of 36 items passed, 1352 s
   figures: period_ns=1.25 setup_slack_ns=0.069662 hold_slack_ns=0.009842

Two differences traced
----------------------

Both were read on ``route_recovery`` with OpenROAD scripts run once outside the flow,
against the final SPEF at SS; the scripts are not part of the repository.

The later clock of the ``clk`` registers. Every register's clock path was walked back
from its clock pin to the port, on this layout and on ``route_intake`` with the SPEF of
release 1.0.1's views. The 1,728 registers behind the 32 line gates of the conflict
table (54 a gate) sit two buffer levels below their gate, and arrive on average 25 ps
after the other 10,284 registers in both layouts (325.5 against 300.2 ps here, 323.7
against 299.0 ps in 1.0.1). The tail grew on a few of those gates. The latest
register, ``u_ct.g_entry[23].u_entry.socket[1]`` at 377.8 ps, is behind entry 23's
gate, whose clock input comes through a buffer that drives that gate alone, one level
more than its neighbours; entry 18's gate follows at 376.4 ps. 249 register clock pins
arrive after 345 ps, against 58 in 1.0.1. The tree builder left the gated branches
late in both layouts; which gates come latest follows the placement it worked on,
which differs here. The timing views' logs name the same latest register (``timing_SS.log``: 366.5
ps latest rising latency of ``clk`` with the early and late derates, 340.5 ps in
1.0.1). Skew between registers that exchange data is what setup and hold see, and both
pass in sign-off.

The flow's 5 ps of extra setup. The worst functional setup path at SS is the same in
both timers, the input port ``req1_data[8]`` to ``u_in1.main_hash[0]``, with the same
cell and wire delays to 0.1 ps. The port budget of that input counts from the clock
arrival of a reference register that the sign-off command's SDC procedure
``at_mean_arrival`` chooses, the register nearest the mean arrival. The procedure has
one form for the sign-off timer and another for the place-and-route tool, and on this
layout they choose different registers: sign-off takes
``u_lq2.u_staging.entry_flit[41]`` with a late arrival of 305.2 ps, the flow takes
``u_ct.g_entry[4].u_entry.address[4]`` at 300.0 ps. The 5.2 ps between the two
reference arrivals is the whole difference. On release 1.0.1's layout the worst path
was a port path as well (``req1_data[9]`` to ``u_in1.main_hash[1]`` at +52.8 ps, in a
sign-off slack run on that layout with the derived rules), and the flow's figure lay
0.2 ps from sign-off's, so the two choices came out nearly equal there; they were not
read on that layout. Sign-off's figure is the one that signs off; the flow's setup
margin on port inputs is 5 ps optimistic on this layout.

