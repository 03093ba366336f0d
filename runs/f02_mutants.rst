=====================================================
f02: the map's flag-clear mutant caught (release 3.1)
=====================================================

Release 3.1's sign-off (run s23) caught 26 of 30 mutants in the draw over all modules and 19 of 20
in the control draw, the same survivors as release 3.0's. With the bench no longer locked, the one
that a test can reach got one.

Mutant 18 sets instead of clears bit 25 of flag group 10 in map bank 1, which is word 345 of that
bank (bins x = 81 to 87, odd, at y = 50). The flag only matters when a bin is read in a later window
with the same window tag, which comes round every eight windows, and no write to its word came in
between. The tag0 run now ends with a test that gives every word of every bank one bin and reads it
again exactly eight windows later. Each read window starts with a bad-superlayer segment, since a
window's first token never sees a live bin, and every window keeps within 512 segments. On the
correct RTL every bin read again opens a new candidate, and the windows and their markers are
checked against the model.

On a copy of the RTL with only that bit changed the run fails:

.. code-block:: text

   CHECK FAILED: window 27 (512 segments, 1 configurations) differs from the model
       word 344: got track cx=-552 cy=-639 radius=844 mask=020 count=1
       word 344: exp track cx=-308 cy=-732 radius=794 mask=010 count=1

The mutant check on commit f54a9bc (``signoff run signoff/csl.toml --only bench,mutants``) caught
27 of 30 and 19 of 20, mutant 18 by the tag0 run. The twelve runs took 17.3 s of simulation on a
loaded machine (limit 40 s). The survivors are those of the record of run f01 that are not
observable at the ports: the center azimuth's constant (6), the engine's count register bit (17),
and the extra restoring-division step whose remainder is reloaded before any use (94), and the
gates' test enable stuck at the scan enable's 0 (16), which only keeps gates open in shift.

This came after the release run (s24), so release 3.1's own figure is s23's 26 of 30.
