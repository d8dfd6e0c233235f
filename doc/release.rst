Soldotna-MIS release 1.0
========================

Release 1.0 is the block as it is handed to chip integration: the RTL of commit
``c2f549f`` (32 conflict-table entries, the intake enable reset to 0), laid out as
``route_intake`` on ASAP7 with M1 to M7, and the hand-off views built from it. Every
file of the release is rebuilt from the repository by ``make``, and the release is
signed off by one ``make signoff`` from a clean clone, with the locked limits beside
it, and by one ``make ci``.

The release commit is ``4c6022f``. Run ``release_1_0`` (run record "Release 1.0 run,
from a clean clone") made ``make signoff`` from a clean clone of it and gave SIGNOFF
PASS with 29 checks, the locked limits compared, the outline goal met and all 21
recorded figures within their bounds of run ``signoff_sixth``. Every own check passed
in the same run: floorplan, GDS layers, abstract, pin order table, SLVT share, scan
shift, mode change, four-state reset and clock skew. ``make ci`` passed 9 of 9 steps on
the same commit. Later commits change documents and run records only.

Hand-off views
--------------

``make views`` writes them into ``build/views`` from the final layout. "Soldotna-MIS
integration notes" says how to place the block and what each view models.

.. list-table::
   :header-rows: 1
   :widths: 38 22 40

   * - File
     - Target
     - Contents
   * - ``soldotna.gds``
     - ``make gds``, ``make views``
     - layout with the cells merged, copied after ``check-gds``
   * - ``soldotna.lef``
     - ``make views``
     - abstract with the reserved M7 tracks open, checked by ``make check-abstract``
   * - ``soldotna.v``
     - ``make views``
     - final netlist without fill cells
   * - ``soldotna_SS.lib``, ``soldotna_TT.lib``, ``soldotna_FF.lib``
     - ``make views``
     - timing views of the functional mode, one corner a session
   * - ``soldotna_SS.spef``, ``soldotna_TT.spef``, ``soldotna_FF.spef``
     - ``make views``
     - parasitics of the final layout, from the flow's extraction
   * - ``sdc/soldotna_MODE_CORNER.sdc``
     - ``make views``
     - constraints of each mode and corner that a timer reads alone
   * - ``constraints/``
     - ``make views``
     - the source constraints, which need the sign-off command's SDC procedures
   * - ``pin_order.csv``, ``feed_points.csv``
     - ``make views``
     - pin order and supply feed points
   * - ``build/kit/``
     - ``make kit``
     - the reduced stack, derived from the installed kit by
       ``flow/stack/derive_stack.tcl``

What is open
------------

- The locked cell limit is twice the specification's planned size, and the block is
  36% over that size as placed (63,876 logic cells). The account by class is in
  "Soldotna-MIS plan", section "Cells as placed". No recovery has been tried.
- Hold slack at FF is thin (+5.3 ps in run ``signoff_sixth``).
- The hand-off SPEF comes from the flow's extraction, which gives 13% more net
  capacitance than sign-off's.
- The stand-alone constraints match the source constraints exactly but miss the
  flow's own final report by up to 2.0 ps at SS and 4.2 ps on shift FF setup, whose
  causes are known (run record "Hand-off constraints that stand alone").

What the release does not cover
-------------------------------

- The memories have typical-only timing views, so timing, power and drop through them
  are estimates, and the GDS holds them as empty cells.
- The ASAP7 kit has no antenna rules, so no antenna check was made.
- The kit has no device-level LVS deck, so LVS traces the GDS's metal to the cells'
  pins only.
- The timing views model the functional mode only.
