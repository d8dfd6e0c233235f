Fifth whole sign-off run, from a clean checkout
===============================================

The run cloned commit ``7bab455``, which carries the recorded figures in
``runs/signoff.csv``, into an empty folder with an empty ``build`` link, and ran
``make signoff``. It rebuilt everything from the committed files, ran the whole
sign-off in both modes at SS, TT and FF, and then the project's own checks. It took 91
minutes on four cores and exited with status 0.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS soldotna: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check found every main figure within its bound of the fourth run's. The
own checks passed: floorplan, GDS layers, SLVT share (0%), scan shift through 16
chains, the four-state reset run and the clock-skew report.

``lock`` is not applicable here because a clean checkout has no locked copies of the
limits beside it. The fourth run, in the working tree, compared them and passed.
