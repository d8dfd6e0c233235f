Flow extraction on sign-off's rules
===================================

Up to release 1.0 the flow extracted its routed, ECO and final layouts with the
place-and-route tool's own extractor, and the hand-off SPEF and timing views came from
that extraction. Sign-off extracts with OpenROAD. Since release 1.0.1 sign-off reads the
reduced stack's rules at every corner (see the run record "Extraction rules of the
reduced stack"), and the flow now extracts with OpenROAD too, with the same rules and
the same commands (``flow/extract.tcl``, started from the routing, ECO and final stages
by ``flow/extract_stage.tcl``). The layout did not change: ``route_intake`` was routed
again by the new flow and its final DEF is byte for byte the one of release 1.0.

Extraction by layer
-------------------

``make extraction-compare`` extracts the final layout once more with the place-and-route
tool's own extractor and the stack's rules, and sets each net's total capacitance against
the flow's SPEF, grouped by the routing layer that holds nine tenths of the net's length.
On ``route_intake`` it gives:

.. code-block:: text

   total net capacitance: layout 131.9 pF, flow 123.3 pF, flow against layout -6.5%
   layer    nets  length um   layout fF/um     flow fF/um difference
   M2       8178       7023         0.1974         0.1670     -15.4%
   M3       8154      28780         0.1627         0.1486      -8.7%
   M4        523       3653         0.1286         0.1212      -5.7%
   M5        347      10664         0.1925         0.1808      -6.1%
   M6         56       1508         0.1723         0.1700      -1.3%
   M7        119       7425         0.1605         0.1695      +5.6%

The place-and-route tool's extractor gives more capacitance on M2 to M6 and less on M7.
Its 7% surplus in all was not traced to a pattern beyond those of the rule probe (the
``between``, ``pair`` and ``cross`` patterns in the record "Extraction rules of the
reduced stack").

The flow no longer uses that extractor. Its SPEF comes from the command sign-off runs,
so the bound between the two is nil: the same target then compares the flow's SPEF of
each corner with the parasitics that a sign-off run wrote, and requires them to be equal
but for the date line. Against the parasitics of the whole run ``signoff_seventh``, on
the reduced stack's rules:

.. code-block:: text

   flow's SS SPEF equals sign-off's
   flow's TT SPEF equals sign-off's
   flow's FF SPEF equals sign-off's

Against the parasitics of ``signoff_sixth``, which read the kit's rules, the target
fails as it must:

.. code-block:: text

   flow's SS SPEF differs from sign-off's
   make: *** [scripts/reports.mk:66: extraction-compare] Error 1

Flow against sign-off
---------------------

The flow's final stage times both modes at SS and FF in one session, from its SPEF.
Sign-off times one mode at one corner in each session. The left pair is release 1.0
(the flow's own extraction against sign-off on the kit's rules, from "Worst paths of
the final layout"), the right pair is the flow's final report on ``route_intake`` against
sign-off on the stack's rules (``signoff run --only slack,electrical`` on the same
layout, whose slacks equal those of the whole run ``signoff_seventh``).

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0 flow / sign-off (ps)
     - Difference (ps)
     - Release 1.0.1 flow / sign-off (ps)
     - Difference (ps)
   * - func SS setup
     - +50.2 / +57.6
     - -7.4
     - +52.6 / +52.8
     - -0.2
   * - func SS hold
     - +18.3 / +17.1
     - +1.2
     - +16.9 / +16.8
     - +0.1
   * - func FF setup
     - +367.9 / +367.4
     - +0.5
     - +365.3 / +364.3
     - +1.0
   * - func FF hold
     - +4.0 / +5.3
     - -1.3
     - +5.5 / +5.5
     - 0.0
   * - shift SS setup
     - +4,808.4 / +4,810.7
     - -2.3
     - +4,810.6 / +4,810.6
     - 0.0
   * - shift SS hold
     - +18.3 / +17.1
     - +1.2
     - +16.9 / +16.8
     - +0.1
   * - shift FF setup
     - +4,898.1 / +4,903.2
     - -5.1
     - +4,898.8 / +4,903.0
     - -4.2
   * - shift FF hold
     - +4.0 / +5.3
     - -1.3
     - +5.5 / +5.5
     - 0.0

The flow's report rounds to 0.1 ps. Every hold figure now lies within 0.1 ps of
sign-off's, and every setup figure within 1 ps but for shift setup at FF, which reads
4.2 ps low from clock pessimism in the one session with four scenes, as before.

ECO target
----------

The ECO stage repaired hold to 3 ps in the flow's own reading, because its extraction
lay up to 1.3 ps from sign-off's at FF. With the bound now 0.1 ps for hold and 1 ps for
functional setup, the stage counts slack under 1 ps as a violation, for setup and hold.
On ``route_intake`` it finds worst setup +52.6 ps and hold +5.5 ps, so the routed layout
passes through unchanged, as it did in release 1.0.

Hand-off files
--------------

``build/views/soldotna_{SS,TT,FF}.spef`` are the flow's final SPEF, so they carry
OpenROAD's extraction with the reduced stack's rules, the one sign-off times. The three
Liberty views are written from them, one corner a session, and the stand-alone
constraints in ``build/views/sdc`` are resolved on them.

Not checked
-----------

TT is not timed by the flow. The place-and-route tool's own extraction is kept only for
``make extraction-compare``, and its 7% surplus over OpenROAD's was not explained
pattern by pattern.
