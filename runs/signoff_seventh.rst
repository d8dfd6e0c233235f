Seventh whole sign-off run, every corner on the reduced stack's rules
=====================================================================

Up to release 1.0, sign-off extracted the layout with the kit's own rules, which count
ten layers, on the seven-layer stack, and read the wrong table for a wire between two
metal layers (run record "Extraction rules of the reduced stack"). Commit ``a929305``
lists the corners SS, TT and FF in ``signoff/soldotna.toml`` with the derived rules
``build/kit/rcx_patterns.rules`` as each corner's ``rcx``. The layout is ``route_intake``
unchanged: the flow of commit ``2bbba8b`` routed it again to the same DEF, and
extracts it as sign-off does (run record "Flow extraction on sign-off's rules").

``signoff run signoff/soldotna.toml -j 4 --record`` ran in a clean clone of commit
``2bbba8b``, beside the locked limits, on that clone's build. It took 124 minutes on
four cores, 114 of them in the constraint audit.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1533 s
   PASS  slack        36 of 36 items passed, 1536 s
   PASS  corners      14 of 14 items passed, 1536 s
           note: FF takes the project's own build/kit/rcx_patterns.rules as given
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        4 of 4 items passed, 2005 s
   PASS  ir           2 of 2 items passed, 3464 s
   PASS  sdc          21 of 21 items passed, 6817 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS soldotna: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its SPEF of each corner equals the flow's final SPEF but for the date line
(``make extraction-compare`` in the same clone). ``runs/signoff.csv`` was rewritten by
this run and committed as ``6c7aa56``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_sixth``, kit's rules
     - ``signoff_seventh``, derived rules
   * - Net capacitance, each corner
     - 116.4 pF
     - 123.3 pF
   * - Setup slack, functional SS
     - +57.6 ps
     - +52.8 ps
   * - Setup slack, functional FF
     - +367.4 ps
     - +364.3 ps
   * - Hold slack, FF (both modes)
     - +5.3 ps
     - +5.5 ps
   * - Hold slack, SS (both modes)
     - +17.1 ps
     - +16.8 ps
   * - Clock skew, ``clk``
     - 72.5 ps
     - 72.6 ps
   * - Static drop, worse rail
     - 9.93 mV (1.58%)
     - 9.93 mV (1.58%)
   * - Power, bench workload at SS
     - 72.83 mW
     - 72.92 mW
   * - Switching power
     - 4.90 mW
     - 4.99 mW

The 6% more net capacitance costs 4.8 ps of setup at SS. Hold at FF moved by +0.2 ps.
Its worst path is a scan link, from ``u_rsp.response_generation[0]`` to the scan input
of ``u_lq3.u_staging.entry_flit[431]``, and why its slack rose with more capacitance
was not traced. Every other figure of the record, the cell
counts, die, wire length, bench figures and constraint counts among them, is the same.

The sign-off command's note on one set of RC rules stands: the kit has no minimum or
maximum rules, so the slow and fast corners differ in their libraries alone.
