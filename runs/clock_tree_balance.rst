Clock tree balance
==================

The core clock reaches 12,828 registers, 1,353 clock gates and the clock pins of the
ten memories. The tree is built from LVT buffers and its wires are priced as M5. The memories'
clock pins are taken off the net while the tree is built and hung on it afterwards. Two
settings decided the tree's balance: the skew bound of the tree builder, and the
way the memories are hung on it.

Skew bound
----------

With a bound of 25 ps the tree builder kept 46 ps back for routing, which used up
the bound, and left the tree with skew on purpose:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 46 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose ...
   [WARNING CTS-0912] The tree of clk has a skew of 85.8 ps, and routing may add 27.0 ps.

Timing repair may also move such a tree. A bound of 0 asks for no skew on purpose,
and repair then keeps the tree as built. On the same placement (``placement_gates``)
and with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Bound (ps)
     - Register clocks (ps)
     - Skew (ps)
     - Port registers from mean (ps)
     - Hold buffers
     - Setup SS after repair (ps)
     - Design area (um2)
   * - 25
     - 308 to 403
     - 95
     - 43
     - 1,859
     - +18.9
     - 14,908
   * - 0
     - 263 to 342
     - 80
     - 28
     - 1,736
     - +29.5
     - 14,762

Memory clock pins
-----------------

Each memory's clock pins load the tree with 25 fF (50 fF for a register file with
its read and write clocks), more than a whole leaf of 64 registers at 0.45 fF each.
On a shared leaf net one memory was clocked 52 ps after the registers' mean. Each memory was then given
a buffer of its own, fed from the input net of the nearest leaf buffer and
copied from it. On ``placement_final`` that left ``u_lq2.lo`` behind a BUFx4 and
97 ps late, and the waiter store's pair behind BUFx12f and 63 ps early.

The buffer is now a BUFx12f for every memory, kept from repair, and its feed is the
input net of the leaf buffer within 30 um whose output is clocked nearest the
registers' mean. On ``placement_final``, extracted at SS:

.. list-table::
   :header-rows: 1

   * - Memory buffer
     - Memory clocks (ps)
     - Register mean (ps)
     - Setup SS final (ps)
     - Hold FF final (ps)
   * - Copied from nearest leaf
     - 235 to 396
     - 298
     - +8.6
     - +8.4
   * - BUFx12f, feed by arrival
     - 234 to 330
     - 295
     - +13.7
     - +8.8

The leaves near the memories are themselves clocked 40 to 60 ps from the mean in
places, so the memories still spread over 97 ps. Their timing views are typical
only, and every figure on a path through them is an estimate.

What stays open
---------------

After routing the registers' clocks spread over 107 ps at SS (259 to 366 ps). The
earliest and the latest registers are all in the conflict table's entries, behind
the entries' clock gates. The port registers stay within
31 ps of the mean at SS and 26 ps at FF. Balancing the gated
branches of the conflict table by hand has not been tried yet.
