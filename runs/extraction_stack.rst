Extraction rules of the reduced stack
=====================================

The block routes on M1 to M7. The stack derivation writes
``build/kit/rcx_patterns.rules`` from the kit's rules with ``LayerCount 7``, without the
tables that name a layer above 7, and with empty UNDER and DIAGUNDER sections for M7.
Sign-off's extraction reads the kit's own rules (``LayerCount 10``) together with the
reduced LEF. No shape of the block lies above M7, so both files should give the same
capacitance. On the routed layout in ``build/pnr/final.def`` (66,326 nets) they did not:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Kit's rules (pF)
     - Derived rules (pF)
   * - OpenROAD ``extract_parasitics``, as sign-off runs it
     - 116.4
     - 123.3
   * - The layout tool's extraction in the flow
     - 132.4
     - 131.9

``make rule-probe-layout`` gives the OpenROAD figures (sum of the ``*D_NET`` totals of
the SPEF). The layout tool's figures come from the flow's extraction step with each rule
file and were not rerun for this record.

Probe layout
------------

``scripts/rule_probe.tcl`` writes a layout of one victim net per pattern, each in a cell of
its own 150 um apart, extracts it with OpenROAD exactly as sign-off does (reduced LEF,
``define_process_corner -ext_model_index 0``, ``extract_parasitics -ext_model_file``,
``write_spef``), and prints each victim's total and coupling capacitance next to the
table the pattern should read. Every victim runs 100 um at the layer's minimum width
(18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7).

.. list-table::
   :header-rows: 1

   * - Pattern
     - Neighbours
     - Table
   * - ``alone``
     - none
     - ``Metal n OVER 0``, last row
   * - ``pair``
     - one signal net on each side at minimum pitch (spacing 18, 24 or 32 nm)
     - ``Metal n OVER 0`` at that spacing
   * - ``over``
     - a 4 um ground plate on the layer below
     - ``Metal n OVER n-1``
   * - ``under``
     - a 4 um ground plate on the layer above
     - ``Metal n UNDER n+1``
   * - ``between``
     - both plates
     - ``Metal n OVER n-1 UNDER n+1``
   * - ``cross``
     - minimum-width ground lines of the layer above every four of its pitches
     - partly ``Metal n UNDER n+1``

A victim has two sides, so the table gives ``2 (coupling + fringe)`` per micron. ``make
rule-probe`` runs the probe with both rule files. The layout tool's column comes from
the same script run once by hand under the layout tool, with both rule files. It gave the
same figures with both files except on ``m2_between`` (kit's rules first). Capacitance per
micron (fF/um):

=============  =====  ==========  ==========  ============  ==============
Net            Layer  Table       OpenROAD,   OpenROAD,     Layout tool
                                  kit         derived
=============  =====  ==========  ==========  ============  ==============
m2_alone       M2     0.0626      0.0626      0.0626        0.0626
m2_pair        M2     0.2101      0.2101      0.2101        0.2101
m2_over        M2     0.0985      0.0985      0.0985        0.0986
m2_under       M2     0.1420      0.1420      0.1420        0.1421
m2_between     M2     0.1367      0.1367      0.1367        0.1691, 0.1626
m2_cross       M2     (0.1420)    0.1018      0.1018        0.0890
m3_alone       M3     0.0640      0.0640      0.0640        0.0640
m3_pair        M3     0.2161      0.2161      0.2161        0.2161
m3_over        M3     0.1193      0.1193      0.1193        0.1194
m3_under       M3     0.1131      0.1131      0.1131        0.1131
m3_between     M3     0.1351      **0.0769**  0.1351        0.1393
m3_cross       M3     (0.1131)    0.0760      0.0760        0.0816
m4_alone       M4     0.0669      0.0669      0.0669        0.0669
m4_pair        M4     0.2454      0.2454      0.2454        0.2455
m4_over        M4     0.1354      0.1354      0.1354        0.1354
m4_under       M4     0.1225      0.1225      0.1225        0.1225
m4_between     M4     0.1576      **0.1296**  0.1576        0.1576
m4_cross       M4     (0.1225)    0.0805      0.0805        0.0856
m5_alone       M5     0.0668      0.0668      0.0668        0.0668
m5_pair        M5     0.2495      0.2495      0.2495        0.2495
m5_over        M5     0.1157      0.1157      0.1157        0.1157
m5_under       M5     0.1351      0.1351      0.1351        0.1351
m5_between     M5     0.1520      **0.0856**  0.1520        0.1521
m5_cross       M5     (0.1351)    0.1007      0.1007        0.0912
m6_alone       M6     0.0951      0.0951      0.0951        0.0951
m6_pair        M6     0.2673      0.2673      0.2673        0.2475
m6_over        M6     0.1335      0.1335      0.1335        0.1335
m6_under       M6     0.1212      0.1212      0.1212        0.1212
m6_between     M6     0.1432      **0.1233**  0.1432        0.1603
m6_cross       M6     (0.1212)    0.1015      0.1015        0.1035
m7_alone       M7     0.0833      0.0833      0.0833        0.0833
m7_pair        M7     0.2667      0.2667      0.2667        0.2467
m7_over        M7     0.1279      0.1279      0.1279        0.1279
=============  =====  ==========  ==========  ============  ==============

The tables of the two files are equal for every layer up to 7, so the table column
holds for both. With the derived rules OpenROAD gives exactly the table on every
pattern that reads one table. With the kit's rules it differs on the ``between`` probes
of M3 to M6 alone, and the figures it gives there are those of other tables of the kit's
file:

.. list-table::
   :header-rows: 1

   * - Victim
     - Table it must read
     - Table read with the kit's rules
     - Fringe per side (pF/um)
   * - M3 between M2 and M4
     - ``Metal 3 OVER 2 UNDER 4``
     - ``Metal 3 OVER 1 UNDER 8``
     - 3.847e-05
   * - M4 between M3 and M5
     - ``Metal 4 OVER 3 UNDER 5``
     - ``Metal 4 OVER 2 UNDER 5``
     - 6.481e-05
   * - M5 between M4 and M6
     - ``Metal 5 OVER 4 UNDER 6``
     - ``Metal 5 OVER 2 UNDER 7``
     - 4.280e-05
   * - M6 between M5 and M7
     - ``Metal 6 OVER 5 UNDER 7``
     - ``Metal 6 OVER 2 UNDER 7``
     - 6.166e-05

M2 between M1 and M3 is not affected (``m2_between``), and neither is any pattern with
metal on one side only.

Cause
-----

OpenRCX (OpenROAD source, ``extRCModel::readRules``) takes ``LayerCount n`` as a layer
count of n + 1 and reads the OVERUNDER tables of layer m by position, for every lower
layer u from 1 to m - 1 and every upper layer o from m + 1 to n. Each table is stored at
the index ``(count - m - 1)(u - 1) + (o - m - 1)`` (``getMetIndexOverUnder``), computed
with the rule file's count. The extraction (``extMain::initRunEnv``) sets the count it
measures with to the smaller of the technology's routing layers plus one and the rule
file's count, and ``extMeasure::getOverUnderRC`` computes the same index with that
count. With the kit's rules and the reduced LEF, the tables are stored with 11 and
looked up with 8. The two agree when u is 1 and differ for every other lower layer, so
each wire between two metal layers above M1 reads a table for another pair of layers,
with a lower layer farther down or an upper layer farther up. The derived rules give 8
on both sides.

The derivation is therefore right, and the kit's file is what misleads OpenROAD on this
stack. The layout tool's extraction does not share the fault: its figures on the probe
are the same with both files except on ``m2_between``, and its block totals differ by
0.4%.

Routed layout
-------------

``make rule-probe-layout`` also reports the longest net that has three quarters of its
routed length on each layer (lengths from the DEF's routing, totals from the SPEF):

=====  ==========  ========  ======  ============  ============  ============  ============
Layer  Net         On layer  Wire    Total, kit    Total,        Coupling,     Coupling,
                   (um)      (um)    (fF)          derived (fF)  kit (fF)      derived (fF)
=====  ==========  ========  ======  ============  ============  ============  ============
M2     net5293     74.81     95.12   15.450        16.016        6.471         6.485
M3     _042916_    105.16    120.70  15.920        18.337        10.410        10.972
M4     net7261     49.21     51.07   5.331         5.374         1.825         1.824
M5     _050591_    155.68    181.41  25.990        27.054        15.483        14.982
M6     net10411    92.69     114.88  20.652        20.900        13.692        13.066
M7     _050595_    162.88    180.59  29.428        29.454        15.664        15.620
=====  ==========  ========  ======  ============  ============  ============  ============

The M3 net loses 13% with the kit's rules and the M7 net nothing, as the probe predicts.
Net names hold for this layout only.

Figure that holds
-----------------

123.3 pF is the figure for a block with nothing above M7. It reads every table of M1 to
M7 at the place the file puts it, the tables are the kit's own values, and on every
single-table probe it equals the table. 116.4 pF takes the wires between two metal
layers from patterns of other layer pairs (M2 below, or M7 or M8 above), which such a
wire does not see, and is 5.6% low. 131.9 pF comes from another extractor reading the
same tables. It differs from the tables on the M2, M3 and M6 ``between`` probes, on the
M6 and M7 ``pair`` probes (a spacing between two table rows) and on the crossing probes,
and the 7% between it and 123.3 pF was not traced further.

Sign-off reads the kit's rules unless a corner names its own. Commit ``a929305`` lists
each corner in ``signoff/soldotna.toml`` with ``rcx = "build/kit/rcx_patterns.rules"``,
and the whole run ``signoff_seventh`` then extracted 123.3 pF at every corner, the
figure of ``make rule-probe-layout``.

Check
-----

``make check-stack-rules`` (``scripts/check_stack_rules.tcl``) holds the derived rules to
the reduced LEF: ``LayerCount`` equal to its routing layers, every table that the
extractor reads present and in its reading order, none naming a layer above the top, row
counts as declared, and every table equal to the kit's table of the same name. On
``build/kit`` it gives:

.. code-block:: text

   PASS build/kit/rcx_patterns.rules: LayerCount 7, 133 tables in reading order for 7 routing layers

Given the kit's rules in place of the derived ones (``make check-stack-rules
RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules``) it fails with 202 faults:

.. code-block:: text

   FAIL layer_count: LayerCount 10, the LEF has 7 routing layers
   FAIL table_extra: Metal 1 UNDER 8 in section Metal 1 UNDER
   ...
   202 faults in /opt/orfs/flow/platforms/asap7/rcx_patterns.rules

The kit's file cannot be kept as a test input, so ``tests/cases/stack_rules_faults``
holds a three-layer LEF, a reference and a faulty rule file with the same kinds of
fault. ``make check-stack-rules-case`` requires the check to fail on it with exactly
the 14 faults of ``stack_rules_faults.expected``.
