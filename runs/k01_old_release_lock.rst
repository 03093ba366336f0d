===========================================
k01: lock check of an old release's commit
===========================================

Release 2.0's lock holds release 1.3's bench and model, while every release commit up to 1.3
holds release 1.2's bench (1.3 kept its bench change as a patch). We checked what
``signoff lock`` says at release 1.3's commit b8772b9 in three clean checkouts.

.. table::

   ============================================== =======================================
   beside the checkout                            ``signoff lock`` at b8772b9
   ============================================== =======================================
   the current lock (limits, bench, model)        LOCK FAIL: ``model/csl_model_pkg.sv``,
                                                  ``tb/csl_tb.sv`` changed
   a lock folder with only the commit's own       LOCK PASS, 1 of 1 files equal
   ``signoff/csl.limits.toml``
   no lock folder                                 LOCK N/A, nothing compared
   ============================================== =======================================

So an old release is rebuilt by ``make signoff`` beside a lock folder that holds only its own
limits file, or with none, as the release runs s11 and s13 were made. The README says so.
