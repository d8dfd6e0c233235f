Hand-off constraints that stand alone
=====================================

The block's constraints count every port budget from ``at_mean_arrival``, a proc of
the sign-off command's SDC procedures, which they source. Where that command is not
installed they cannot be read. ``make views`` now also writes constraints that a
timer reads with nothing else, one file for each mode and corner:
``build/views/sdc/soldotna_MODE_CORNER.sdc`` (func and shift, at SS, TT and FF).

How they are made
-----------------

``flow/view_sdc.tcl`` reads the final DEF with one corner's Liberty and SPEF, and
then the mode's source constraints through the sign-off procedures, as sign-off reads them. It
keeps the reference pin that each call of ``at_mean_arrival`` returns. It then runs
the same constraint files once more in a separate Tcl interpreter, in which each
constraint command writes itself out, each object query stays as written, and
``at_mean_arrival`` answers with the kept pin. The files therefore hold the same
clocks, uncertainties, derates (the memories' double derate included), drivers,
loads, case analysis and exceptions, with the source's comments, and each port
budget carries an explicit ``-reference_pin``.

Reference pins chosen on the old layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``cfg_clk``
   * - SS
     - ``u_ws.g_row[146].row_value[1]$_DFF_P_/CLK``
     - ``u_reg.u_handshake.held_wdata[13]$_DFFE_PP_/CLK``
   * - TT
     - ``u_ct.stage_two_socket[2]$_DFF_P_/CLK``
     - ``u_reg.u_handshake.cfg_rdata[17]$_DFFE_PP_/CLK``
   * - FF
     - ``u_ct.g_entry[9].u_entry.tag[3]$_DFFE_PP_/CLK``
     - ``u_reg.u_handshake.held_word[4]$_DFFE_PP_/CLK``

Both modes chose the same pins.

Why one file a corner
---------------------

The sign-off procedure picks the register whose clock arrival, midway between early and late,
lies nearest the mean at every corner that the session has loaded. Sign-off loads
one corner a session, so its pin changes with the corner. The generator first wrote one file a
mode, from a session with all three corners loaded. Its pins lay within 0.42 ps of
each corner's mean, but a pin's early and late arrivals spread differently from
another's. At FF, for example:

.. code-block:: text

   u_ct.g_entry[12].u_entry.valid$_DFF_P_/CLK   (clk ^) r 153.03:179.73   all corners
   u_ct.g_entry[9].u_entry.tag[3]$_DFFE_PP_/CLK (clk ^) r 151.14:181.33   FF alone

Port paths then moved by 1.6 to 1.9 ps at TT and FF, beyond the 1 ps allowed,
so a single file a mode could not give sign-off's figures.

The pins are resolved in openroad, not in the place-and-route tool. The sign-off procedures have
a branch of their own for that tool, which averages another set of registers. On this
layout its ``cfg_clk`` mean at SS was 271.03 ps against 272.23 ps in openroad, and
it chose other pins at every corner.

Clock gate arcs
---------------

The kit's clock gates condition their falling arc on ``(ENA) + (!ENA * SE)``. With
``scan_en`` held high, OpenSTA then passes no rising edge through a gate, so in the
shift mode the registers behind the 1,297 gates lose their clock. Without a fix, sta
gave 10.94 ps of hold at FF in the shift mode where the flow gives 5.64 ps, because
the worst path (``u_ct.g_entry[19].u_entry.address[42]`` into the scan input of
``u_ct.g_entry[0].u_entry.address[42]``) was not timed. The generator and the
comparison read copies of the sequential libraries without that condition
(``build/kit/timer_liberty``). A timer that reads the hand-off views needs the same
copies. This is a matter of the Liberty files, not of the constraints.

Comparison
----------

``make view-sdc-compare`` times each mode and corner three ways and fails when a
figure differs by more than 1 ps:

- views: sta with the final netlist, the corner's SPEF, the Liberty files and the
  generated file alone;
- source: openroad on the final DEF with the same SPEF and Liberty, reading the
  source constraints through the sign-off procedures, one corner a session;
- flow: the final stage's report (SS and FF only).

Figures from the old layout (commit ``c4b6af3``, ``route_credits``), not the layout
that will be handed off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: flow / source / views (ps)
     - Hold: flow / source / views (ps)
   * - func SS
     - 33.6 / 33.134 / 33.134
     - 25.2 / 25.132 / 25.132
   * - func TT
     - not reported / 246.007 / 246.007
     - not reported / 15.810 / 15.810
   * - func FF
     - 365.3 / 363.607 / 363.607
     - 5.6 / 5.705 / 5.705
   * - shift SS
     - 4,791.2 / 4,791.194 / 4,791.194
     - 25.2 / 25.132 / 25.132
   * - shift TT
     - not reported / 4,859.349 / 4,859.349
     - not reported / 15.810 / 15.810
   * - shift FF
     - 4,889.4 / 4,893.678 / 4,893.678
     - 5.6 / 5.705 / 5.705

The comparison also takes the worst slack from the inputs and to the outputs for
each clock, setup and hold, which depend on the reference pins. The generated files
gave the source's figure in all 60 of them, to the thousandth of a ps.

What failed
-----------

Two figures of the flow's report differ from the others, so the target failed on
this layout:

.. code-block:: text

   FAIL func FF setup: views 363.607 ps, flow 365.300 ps
   FAIL shift FF setup: views 4893.678 ps, flow 4889.400 ps

- ``func FF`` setup is the input path from ``req1_data[14]`` to
  ``u_in1.main_hash[0]``. The final stage reads all four scenes in one session, and
  its fast scenes' constraints are read with the slow scenes already loaded, so
  their reference pin (``u_ct.match[1][25]$_DFFE_PP_/CLK``) serves SS and FF
  together. Sign-off, at FF alone, takes the FF pin above, whose late arrival is
  1.9 ps later (181.33 against 179.47 ps).
- ``shift FF`` setup is the path from ``u_reg.u_handshake.held_wdata[17]`` into the
  lockup latch ``scan_lockup_7``, launched on the rising and captured on the falling
  edge of ``cfg_clk``. The place-and-route tool credits 12.19 ps of clock
  reconvergence pessimism there and OpenSTA 16.42 ps. The path has 4.9 ns of slack.

Both lie in the flow's report, not in the constraints. The first would go if the
final stage timed each corner in a session of its own or read the generated files.
The second is a difference between the two timers.

On the handed-off layout
------------------------

On ``route_intake`` (commit ``4c6022f``, the release commit), ``make -j 4
view-sdc-compare`` took 18 minutes. The generated files again gave the source's figure
in every one of the 60 comparisons, and the target failed on five figures of the
flow's report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: flow / source / views (ps)
     - Hold: flow / source / views (ps)
   * - func SS
     - 50.20 / 48.20 / 48.20
     - 18.30 / 16.44 / 16.44
   * - func TT
     - not reported / 258.75 / 258.75
     - not reported / 13.24 / 13.24
   * - func FF
     - 367.90 / 369.19 / 369.19
     - 4.00 / 4.03 / 4.03
   * - shift SS
     - 4,808.40 / 4,808.37 / 4,808.37
     - 18.30 / 16.44 / 16.44
   * - shift TT
     - not reported / 4,871.72 / 4,871.72
     - not reported / 13.24 / 13.24
   * - shift FF
     - 4,898.10 / 4,902.27 / 4,902.27
     - 4.00 / 4.03 / 4.03

.. code-block:: text

   FAIL func SS setup: views 48.199 ps, flow 50.200 ps
   FAIL func SS hold: views 16.438 ps, flow 18.300 ps
   FAIL func FF setup: views 369.195 ps, flow 367.900 ps
   FAIL shift SS hold: views 16.438 ps, flow 18.300 ps
   FAIL shift FF setup: views 4902.275 ps, flow 4898.100 ps

The worst SS setup and hold paths on this layout are port paths, whose budgets count
from the reference pin, so the flow's choice of pin, made by the place-and-route
tool's branch of the sign-off procedures with all scenes loaded, moves them by about
2 ps. The shift FF figure is the same clock pessimism difference as before. These
differences lie in the flow's report. Against the source constraints read as
sign-off reads them, the generated files hold exactly. The target stays failing, as a
listed miss, until the flow's final report times each corner alone in openroad.

Against sign-off itself
-----------------------

Sign-off extracts its own parasitics, which differ from the flow's SPEF that the
views hand off, so it chose other reference pins (``u_reg.fatal$_DFFE_PP_/CLK``
for ``clk`` at SS, for example) and gave other figures. The run
``signoff run signoff/soldotna.toml --only slack`` (17 minutes) came first, then the
constraints were generated again with its SPEF in place of the flow's and timed in sta
with that SPEF. The generator chose exactly its pins, and the figures equal its
own:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup: sign-off / views (ps)
     - Hold: sign-off / views (ps)
   * - func SS
     - 45.546 / 45.546
     - 23.685 / 23.685
   * - func TT
     - 253.597 / 253.597
     - 15.548 / 15.548
   * - func FF
     - 370.154 / 370.154
     - 5.770 / 5.770
   * - shift SS
     - 4,796.119 / 4,796.119
     - 23.685 / 23.685
   * - shift TT
     - 4,863.913 / 4,863.913
     - 15.548 / 15.548
   * - shift FF
     - 4,894.436 / 4,894.436
     - 5.770 / 5.770

The reference pins belong to the parasitics that they were resolved on. The
hand-off files go with the hand-off SPEF, whose setup slack at SS is 12.4 ps below
sign-off's. Not checked: the Liberty views (``soldotna_CORNER.lib``), which are still
written from the source constraints through the sign-off procedures.

To rerun on the layout to be handed off, after ``make views``:

.. code-block:: text

   make -j 4 view-sdc-compare

The six generator sessions and the comparison's twelve run single-threaded, four at
a time, and took 19 minutes on the old layout.

Release 1.0.1
-------------

With the flow extracting as sign-off does, ``make view-sdc-compare`` on ``route_intake``
with the flow of release 1.0.1 (commit ``9d9b798``) finds the generated constraints,
the source constraints and the flow's final report in agreement on every figure but
two:

.. code-block:: text

   mode   corner figure                    flow    source     views
   func   SS     setup                    52.60     52.77     52.77
   func   FF     setup                   365.30    364.28    364.28
   shift  FF     setup                  4898.80   4902.98   4902.98
   FAIL func FF setup: views 364.276 ps, flow 365.300 ps
   FAIL shift FF setup: views 4902.982 ps, flow 4898.800 ps
   2 figures differ by more than 1.0 ps or are missing

The port figures at SS, which missed by up to 2.0 ps on the flow's own extraction,
now agree. Shift FF setup still misses by 4.2 ps from clock pessimism removal, and
functional FF setup by 1.0 ps, just over the comparison's 1.0 ps bound, in the flow's
one session with four scenes. The hand-off SPEF is now sign-off's, so the generated
constraints' reference pins belong to the parasitics that sign-off times.

Release 1.1
-----------

``make view-sdc-compare`` on ``route_recovery``, in a clean clone of commit
``eb283a3`` whose layout and views it had built, took 14 minutes and failed on four
figures. The generated constraints and the source constraints agree on every figure,
and both equal sign-off's figures of run ``signoff_eighth`` (setup +69.66 ps and hold
+24.90 ps at SS, hold +9.84 ps at FF). The flow's final report differs:

.. code-block:: text

   mode   corner figure                    flow    source     views
   func   SS     setup                    74.70     69.66     69.66
   func   SS     hold                     30.00     24.90     24.90
   func   FF     setup                   368.20    369.25    369.25
   shift  SS     hold                     30.00     24.90     24.90
   FAIL func SS setup: views 69.662 ps, flow 74.700 ps
   FAIL func SS hold: views 24.900 ps, flow 30.000 ps
   FAIL func FF setup: views 369.254 ps, flow 368.200 ps
   FAIL shift SS hold: views 24.900 ps, flow 30.000 ps
   4 figures differ by more than 1.0 ps or are missing

The three misses at SS are port paths (the input ``req1_data[8]`` for setup and
``rsp1_data[0]`` for hold). Their budgets count from the reference register that the
mean-arrival procedure chooses, and its form in the place-and-route tool chooses a
register 5.2 ps earlier than its form in the sign-off timer on this layout (run record
"Area recovery for release 1.1", section "Two differences traced"). The generated
constraints carry sign-off's choice. Functional FF setup misses by 1.05 ps, as on
release 1.0.1. Shift FF setup, which missed by 4.2 ps on release 1.0.1, now agrees.

Release 1.2
-----------

``make view-sdc-compare`` on ``route_balanced``, in the build of commit ``fc23087``
whose layout and views it had built, failed on two figures. The generated
constraints and the source constraints agree on every figure, and both equal
sign-off's figures of run ``signoff_ninth`` (setup +99.86 ps and hold +35.54 ps in the
functional mode at SS, hold +11.68 ps at FF). The flow's final report differs:

.. code-block:: text

   mode   corner figure                    flow    source     views
   func   SS     setup                    90.70     99.86     99.86
   func   SS     hold                     33.40     35.54     35.54
   func   FF     setup                   384.10    383.74    383.74
   func   FF     hold                     11.70     11.68     11.68
   shift  SS     hold                     30.50     30.39     30.39
   FAIL func SS setup: views 99.863 ps, flow 90.700 ps
   FAIL func SS hold: views 35.537 ps, flow 33.400 ps
   2 figures differ by more than 1.0 ps or are missing

The generated constraints take the same reference registers for the port budgets as
sign-off, ``u_ws.read_word[49]`` at SS and ``u_ws.g_row[145].row_value[1]`` at FF, and
the flow's worst functional path at SS is now a register-to-register path
(``u_reg.accepted_q[1]`` to ``u_reg.g_counter[0].u_counter.count[8]``, +90.7 ps), on
which the reference does not enter. ``make final-paths`` with sign-off's own
parasitics gives the flow's +90.7 ps for it, so the difference lies between the
place-and-route tool's timer and sign-off's, which read the same parasitics. It was
not traced further. Functional FF setup and every shift figure now agree within
1.0 ps.

Release 1.3
-----------

``make view-sdc-compare`` on ``rtl13``, in the build whose final DEF equals that of the
release run ``release_1_3`` byte for byte, failed on three figures. The generated
constraints and the source constraints agree on every figure, and both equal
sign-off's (setup +77.10 ps and hold +37.16 ps in the functional mode at SS, hold
+13.05 ps at FF). The flow's final report differs:

.. code-block:: text

   mode   corner figure                    flow    source     views
   func   SS     setup                    78.60     77.10     77.10
   func   FF     setup                   370.90    372.15    372.15
   shift  FF     setup                  4897.60   4903.16   4903.16
   FAIL func SS setup: views 77.104 ps, flow 78.600 ps
   FAIL func FF setup: views 372.154 ps, flow 370.900 ps
   FAIL shift FF setup: views 4903.156 ps, flow 4897.600 ps
   3 figures differ by more than 1.0 ps or are missing

The worst functional path at SS is the request input into the address hash
(``req1_data[29]`` to ``u_in1.main_hash[2]``) in both timers, 1.5 ps apart. The
register-to-register path on which the two timers were 9.2 ps apart in release 1.2 is
no longer the worst. The FF setup figures lie far from any bound. The differences
were not traced.

Release 1.4
-----------

``make view-sdc-compare`` on ``rtl14``, in the release run's build (``release_1_4``)
after the run, failed on two figures. The generated constraints and the source
constraints agree on every figure, and both equal sign-off's (setup +87.03 ps and hold
+35.43 ps in the functional mode at SS, hold +12.63 ps at FF). The flow's final report
differs:

.. code-block:: text

   mode   corner figure                    flow    source     views
   func   SS     setup                    80.90     87.03     87.03
   func   FF     setup                   370.50    370.74    370.74
   shift  FF     setup                  4906.20   4908.35   4908.35
   FAIL func SS setup: views 87.033 ps, flow 80.900 ps
   FAIL shift FF setup: views 4908.354 ps, flow 4906.200 ps
   2 figures differ by more than 1.0 ps or are missing

At SS the flow's timer finds the event counter of link 0's issued flits worst
(``u_reg.g_counter[6].u_counter.count[0]`` to ``count[17]``, +80.9 ps), which the
sign-off timer and the views time at +90.4 ps; both timers put the request input into
the address hash at +86.5 and +87.0 ps (run record "Worst paths of the final layout",
section "Release 1.4"). The 9.5 ps between the timers on the counter path, and the
2.2 ps on the shift path at FF, far from any bound, were not traced.
