Clock gates in scan shift
=========================

The stitched chains passed the floorplan check, but 1,057 of the 1,353 clock gates
had their test enable on a tie cell. Those are the gates that synthesis adds itself.
The gates that the RTL instantiates (``clock_gate``) take ``scan_en``:

.. code-block:: text

   ICGx1_ASAP7_75t_R clockgate$_100 ( .GCLK(_013950_), .CLK(clk), .ENA(_055245_), .SE(_061937_) );
   ICGx1_ASAP7_75t_R \u_ct.g_entry[0].u_entry.u_line_gate.u_cell ( ... .SE(scan_en) );

In shift mode such a gate passes the clock only while its functional enable happens
to be high, so the flops behind it would not shift and their chains would break. The
scan swap now moves the test enable of every gate whose enable is tied to
``scan_en``, and the floorplan check traces each gate's test enable back to that port.
With ``scan_en`` held low the netlist is unchanged in function, and the placed
netlist was proved equal to the RTL after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Gates on ``scan_en``
     - WNS (ps)
     - Design area (um2)
     - Drop VDD / VSS (mV)
   * - ``placement_outputs``
     - 296
     - +60
     - 14,215
     - 5.8 / 6.4
   * - ``placement_gates``
     - 1,353
     - +53
     - 14,276
     - 7.0 / 7.6

The drop rose because the power estimate gives ``scan_en`` the default activity, and
its buffer tree now reaches 1,057 more pins. In functional mode the port is constant,
so sign-off's workload will not see that power. The shift mode's timing was not run
at this stage.
