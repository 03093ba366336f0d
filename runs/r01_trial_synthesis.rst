======================================
r01: trial synthesis and the engines
======================================

The first synthesis of the full RTL ran at the slow corner with the technology LEF, at
``ENGINES`` = 4 and again at 2, to size the engine count.

.. code-block:: text

   ENGINES=4: 89827 cells, 13432 of them registers, area 3460208.8; the clock of 7.86 ns is met
              with 0.12 ns to spare, by an estimate of the layout
   ENGINES=2: 70162 cells, 10701 of them registers, area 3169640.6; met with 0.14 ns to spare

An engine is therefore about 9,800 cells and 0.145 mm2, roughly half of the plan's estimate. The
latest path at both counts runs inside an engine, from its phase counter through the shared 16x16
multiplier into the product register.

Two warnings were read and left: a weight lookup in ``seg_in`` can index past the weights for
superlayers 9 to 15 (those segments are dropped, so the weight is never used), and the core reset
synchronizer's test-mode bypass is built of gates in front of the first flop.

The engine count was decided after the placement of r02 and r03, since the count asked for is of
placed instances.
