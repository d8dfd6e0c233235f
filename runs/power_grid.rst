Power grid: rail ends beside the macros
=======================================

The first grid had M5 straps of 0.12 um every 5.376 um for each net, M6 straps of
0.288 um every 5.376 um and single M7 tracks every 5.376 um, fed at every second M7
strap over every second M6 strap (10.752 um in both directions). The static drop was
estimated at placement with the library's power at its default activity and
2 mW and 3 mW for the macros, 52.4 mW in all. The budget is 18.9 mV per rail.

.. code-block:: text

   Net              : VSS
   Worstcase IR drop: 1.68e-02 V
   Percentage drop  : 2.67 %

The worst cells sat at the ends of rows cut by a macro's halo (x 113.3 um, y 83.2 um,
next to ``u_lq2.hi``). The M5 strap that would have fed those rail ends lies in the
halo, off the rails, so each end hung up to one strap pitch from its nearest via
stack. The mesh itself dropped about half as much. Feeding at every crossing helped
less than closer M5 straps did:

.. list-table::
   :header-rows: 1

   * - M5 straps
     - M6 straps
     - Feed pitch (um)
     - VDD (mV)
     - VSS (mV)
     - M5 share
     - M6 share
   * - 0.12 um, 5.376 um
     - 0.288 um, 5.376 um
     - 10.752
     - 13.1
     - 16.8
     - 0.089
     - 0.167
   * - 0.12 um, 5.376 um
     - 0.288 um, 5.376 um
     - 5.376
     - 8.5
     - 13.8
     - 0.089
     - 0.167
   * - 0.12 um, 4.032 um
     - 0.288 um, 5.376 um
     - 10.752
     - 7.2
     - 12.5
     - 0.119
     - 0.167
   * - 0.12 um, 2.688 um
     - 0.288 um, 5.376 um
     - 10.752
     - 6.7
     - 8.1
     - 0.179
     - 0.167
   * - 0.024 um, 2.688 um
     - 0.288 um, 5.376 um
     - 10.752
     - 10.7
     - 13.0
     - 0.036
     - 0.167
   * - 0.024 um, 1.344 um
     - 0.288 um, 10.752 um
     - 10.752
     - 10.8
     - 9.7
     - 0.071
     - 0.083
   * - 0.024 um, 1.344 um
     - 0.288 um, 5.376 um
     - 10.752
     - 6.5
     - 7.8
     - 0.071
     - 0.167

The last row was kept: minimum-width M5 straps every 1.344 um for each net take fewer
M5 tracks than the first grid and leave no rail end more than 1.344 um from a via
stack. M6 straps of 0.16 um broke the M6 to M7 connection, and that variant was
dropped. The grid now takes 7.1 % of the M5 tracks, 16.7 % of M6 and 2.4 % of M7,
on top of the chip's third of M7.

With the final placement the estimate is 5.8 mV on VDD and 6.4 mV on VSS. It leaves
out the clock tree and the workload's activity, so sign-off's figure will be higher.
The grid's DRC was not checked at this stage. The minimum-width M5 straps carry stacked
vias down to M2 at every rail, which the stock grid does not, and need the first
routing's DRC run.
