Second whole sign-off run
=========================

The sign-off command ran on the layout ``route_buffers`` (commit ``c509bd6`` for
the flow, frozen RTL ``b5dfc9f``), which carries the port buffers and the shift-mode
constraints that the first run asked for.

The run was started at 02:49 and had not ended when this record was written, after 75
minutes: the timing audit behind the sdc, constrained, exceptions and clocks checks
was still reading the ports, and routing, goals and record had not reported. No
verdict line exists for it. The early run of ``make ci`` on the placed layout passed
sdc (21 items), constrained (19) and exceptions (3) in both modes.

Every fault of the first run is gone: structure, electrical and rtl pass, and slack
passes in both modes at SS, TT and FF.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed     (VDD 9.93 mV, 1.58 %; VSS 8.87 mV, 1.41 %)
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/ct_free_select.sv:59: '~use_second' stuck at 0 ...
           note: survivor 101 (control): rtl/conflict_table.sv:217: 'vc_free[link][vc] >= 8'd2' stuck at 0 ...
   FAIL  gatesim      23 of 24 items passed
           fail final/test=capacity: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
                ERROR cycle 16621: OCCUPANCY after a slot race on link 0 VC 0 at offset -3
                at 00b0 reads 0001000a, expected 00000009

The gate-level miss is on the routed netlist only. The bench's clocks have edges in
a fixed 8:1 ratio, so the register port's synchronizers sample the core side at the
same instants in every run, and the clock tree of the routed netlist moves the
sampled cycle by one. The read then sees the waiter that won the race (one waiter,
ten entries) where the bench expects the state before it. The interface note allows
either, so the check is narrower than the note. The RTL, the synthesized netlist and
the equivalence proofs agree. The row stays in ``signoff/pending`` until the bench
accepts both outcomes.

The two surviving mutants still need sharper tests: a free entry picked a cycle
ahead that is given out twice when the second pick stays valid, and a region with
one free slot that takes two intake flits while a hand-off may reserve it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``route_ct32``)
     - Second run (``route_buffers``)
   * - Setup slack, functional SS (ps)
     - met (shift mode failed hold)
     - +63
   * - Hold slack, worst (ps)
     - -133.7 (shift, SS)
     - +0.5 (FF)
   * - Ports without a buffer
     - 81
     - 0
   * - Static drop VDD / VSS (mV)
     - not read
     - 9.93 / 8.87
