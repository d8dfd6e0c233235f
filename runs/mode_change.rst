Mode change run on the routed netlist
=====================================

The return from shift mode had no run of its own, and the specification said only that
both resets must follow it. The order of the two resets and what each reset alone leaves
were settled in "Soldotna-MIS interface", section Scan, and a gate-level run of it was
written as ``make mode-change``. The RTL has no chains, so the run compiles the routed
netlist with the testbench and its reference model, and builds its scan patterns from
the chain list that the stitching step writes.

The run takes traffic through the reference model, shifts seven loads through all 16
chains and compares each unload with the state that it expects, returns with both
resets in the specified order, enables intake and offers a request at the first edge
at which intake must be open, then returns with ``rst_n`` alone and with
``cfg_rst_n`` alone. The patterns of the last two leave a register write in flight on
the ``cfg_clk`` side, a request sampled at the port, and known values in the
configuration registers, whose outcomes the specification states.

On layout ``route_intake``:

.. code-block:: text

   SCAN shift_7 PASS 12112 bits
   MODE both resets: rst_n high at edge 7103, enable acknowledged at edge 7595, probe accepted at edge 7600
   SCAN access_in_flight PASS 549 bits
   MODE cfg_rst_n alone, then rst_n: rst_n high at edge 20372, enable acknowledged at edge 20411, probe accepted at edge 20509
   cycles 24339, accepted 301, released 301, protocol errors 0
   build 312 s, run 45 s, total 372 s
   mode change: PASS, 10 loads checked on 16 chains, the bench passed every step

On the netlist of ``route_credits``, from before the intake enable was reset to 0, the
run failed at power-up (``req ready 11 while intake is closed``), and the unloads after
``rst_n`` alone showed ``u_reg.intake_enable`` at 1. ``make mode-change-case`` ties one
flop's scan enable low in a copy of the netlist and passes only when the run fails on
exactly that chain, which it did.

The first version of the run lost the first shift edge after each change of
``scan_en``: the simulator's data-flow optimization folded ``scan_en`` into terms that
it recomputed only at the clock edges of the flops beside them. The run now compiles
without that optimization. The simulation is zero-delay and two-state with both clocks
rising together, so lockup latch timing is not exercised, and resets in the wrong
order, ``cfg_rst_n`` released after ``rst_n`` and memory contents across a shift are
not covered.
