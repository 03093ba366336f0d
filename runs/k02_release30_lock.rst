====================================================
k02: lock check of release 3.0's commit
====================================================

The lock now holds the 140 MHz grade's limits (``signoff/csl_140.limits.toml``) beside the
127.2 MHz grade's, and neither release 3.0's commit 72e11f3 nor release 2.0's 6c489be has a copy
of the new file. We checked what ``signoff lock`` says at both commits in clean checkouts.

.. table::

   ================================================ =========================================
   beside the checkout                              ``signoff lock`` at 72e11f3
   ================================================ =========================================
   the current lock (both limits files, bench,      LOCK FAIL: 1 of 4 locked files missing,
   model)                                           ``signoff/csl_140.limits.toml``
   a lock folder with only the commit's own         LOCK PASS, 0 of 3 files missing or changed
   ``signoff/csl.limits.toml``, bench and model
   ================================================ =========================================

Release 2.0's commit 6c489be gave the same two answers (LOCK FAIL on the missing file, LOCK PASS
beside its own limits file, bench and model). So releases 3.0 and 2.0 are rebuilt by
``make signoff`` on a clean checkout of their commits beside a lock folder that holds only their
own limits file, bench and model, as k01 showed for the 1.x releases. The README says so.
