====================================
f01: mutants that survived the bench
====================================

The first mutant run caught 24 of 30 mutants in the draw over all modules (the bar is 26) and
passed the control draw. Each survivor was read, and the bench was improved, not the RTL.

.. list-table::
   :header-rows: 1

   * - survivor
     - why it survived
     - now
   * - map_link flag compare inverted (one word of bank 1)
     - no run touched that word while its flag mattered
     - caught by a sweep over every word of every bank in the tag0 run
   * - cdc_stat snapshot state bit stuck at 0
     - counter reads were never close enough to meet the acknowledge still high
     - caught by eight pipelined counter reads in the ahb run
   * - determinant threshold bit 7 stuck at 0
     - the default threshold of 16 has bit 7 clear
     - caught by thresholds set to a candidate's own determinant and one more, in the limits run
   * - engine threshold bit 0 stuck at 1
     - no candidate had its determinant exactly at the threshold
     - caught by the same threshold cases
   * - center azimuth constant 2048 with bit 8 inverted
     - every center moves by the same four bins, and the link depends only on relative positions on a
       map that wraps in azimuth
     - survives; not observable at the ports
   * - engine count register bit 4 inverted
     - the mutated register toggles on each of the seven gated clocks before it is read, an odd
       number, so the value read is the original one
     - survives; not observable at the ports

The second run (commit 4fdeec1) caught 28 of 30 and 18 of 20 and passed. Two control survivors
remain, and neither is observable at the ports: a fit register that loads the same value one clock
later, before its only reader samples it, and an extra restoring-division step whose remainder is
reset before any use. Every new check was seen to fail on a copy of the RTL patched by hand the same
way as its mutant.
