=================================================================
t06: the trial metal-only change on release 2.0's layout, again
=================================================================

Run t05 failed the sign-off's electrical check on its own change: the cloned NOR2's first input
net already had eight loads, and the spare's input made nine against the fanout limit of 8. The
list ``flow/metal_eco_trial.changes`` was written again with the other candidate that run t05
had found: ``_113241_`` (``sg13g2_nor2_2`` in ``u_seg_fit``'s sine table decode, six loads in two
groups about 95 um apart) cloned onto ``spare_c026_nor2_0``, 28 um away, whose input nets had six
and five loads. The hold change is t05's: ``spare_c001_buf2_0`` between ``_011129_`` and the D
input of ``u_ahb_regs.shadow[29]``. The base is release 2.0's layout (run r34) as ``make``
rebuilds it in ``build/flow``.

``make THREADS=8 metal-eco`` took 1.6 minutes: 11 commands, 8 nets routed again, 0 cells added,
removed, resized or moved, 0 router violations, 0 antenna violations. ``make metal-eco-layers``
found only Metal1 to Metal5 and Via1 to Via4 changed, and the three cases were caught (Activ
added, a resize refused, the antenna stub on ``eco_hold_d`` at a ratio over 200).

.. table:: Touched paths, released layout against the changed one (ns)

   ====================================== ========= =========
   path                                   released  changed
   ====================================== ========= =========
   hold into ``shadow[29]`` D, fast       +0.096    +0.214
   setup into ``shadow[29]`` D, slow      +10.002   +9.564
   setup through the gate's inputs, slow  +2.608    +2.589
   setup through the clone, slow          none      +3.252
   hold through the clone, fast           none      +0.892
   ====================================== ========= =========

``signoff run signoff/csl_metal_eco.toml --record`` (run t06, 8 jobs, 27 minutes) said SIGNOFF
PASS, 30 checks (rebuilt, levels, faults and record not applicable):

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS csl_metal_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 cells added, removed, resized or moved, 9 nets rerouted (the router moved
one neighbour besides the stage's 8), and no change on the base layers, placement, ports, pins,
pin order, outline, clock tree or the layers Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2.
Setup +0.1797 ns and hold +0.0790 ns are the release's own worst paths, power 135.83 mW. The run
wrote the configuration's figures to ``runs/signoff.csv`` as the rows of ``csl_metal_eco``,
replacing those of the failed run t05.

Not done: the antenna case still places its stub's via at the average of the pin's shapes, which
misses the U-shaped scan input of the scan flop (run t05), so the hold change of a trial must end
at a single-rectangle pin such as D.
