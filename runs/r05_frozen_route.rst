==================================================
r05: frozen RTL through routing, GDS and the views
==================================================

Commit 2f66c03 (RTL frozen at 4a78f36), ``make THREADS=8 all route gds views`` from a clean build
folder. Synthesis about 20 s, floorplan 30 s, placement 2 minutes, clock tree 1.2 minutes, routing
5 minutes with the repair on the extracted wires, GDS 35 s.

Outline from the frozen netlist
===============================

.. code-block:: text

   synthesized cells          99,620, 14,800 of them registers
   cell area (scan flops)     1720369 um2
   padding area               115233 um2
   macro area                 2101434 um2
   core                       2988.96 x 1995.84 um (5.965 mm2)
   die                        3019.68 x 2026.08 um (6.118 mm2)
   aspect (core)              1.498
   utilization with padding   0.660

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold WNS (ns)
     - instances (besides fill)
   * - placement (ideal clocks)
     - +0.518
     - -0.656 (SRAM inputs, before the tree)
     - 111,332 (222 port buffers among them)
   * - after the tree
     - +0.324
     - +0.101
     - 114,821 (2,550 tree cells, 2,408 setup and 1,452 hold repair cells)
   * - global route, first repair round
     - +0.008
     - +0.084
     -
   * - global route, second round (kept)
     - +0.366
     - +0.093
     -
   * - detailed route, extracted, before the repair
     - +0.247
     - +0.038
     -
   * - detailed route, extracted, after the repair
     - +0.243
     - +0.101
     - 116,833 (206,484 fill cells besides)

Router violations 0, signal wire length 6,617,664 um. The global router ends with 407 gcell edges
over the adjusted capacity by 496 tracks in all, each with free tracks left; none is over its
real capacity.

Clock tree
==========

From ``make clock-report``, each corner with its own SPEF (max RC at slow, min RC at fast), over
all 14,595 core clock pins, 14 of them SRAM clock pins:

.. code-block:: text

   slow  insertion 2.129 ns latest, 1.568 ns earliest
         skew 0.356 ns over late arrivals, 0.561 ns from the earliest early to the latest late
   fast  insertion 0.894 ns latest, 0.643 ns earliest
         skew 0.160 ns over late arrivals, 0.251 ns from the earliest early to the latest late

What this run decided
=====================

- **Clock trunk layers.** The router's clock layer range covers only nets that reach no register
  or macro clock pin, and it counts a clock gate's clock pin as a register's, so the nets that
  feed the clock gates took Metal3 (124 segments, 779 um, in r04). The trunk nets now get Metal4
  and Metal5 by name. The hand-off report finds no trunk shape below Metal4 but the ways into pins
  (796 shapes, 401 um, the longest 2.88 um); a way into a pin is a chain of shapes from the pin,
  each at most a row long, and the report was seen failing on a planted 10 um Metal2 piece.
- **Repair on the global routes.** A second setup repair round on the global routes once took
  setup from -0.336 to -2.238 ns, because its new nets are judged by placement until routed and
  some are then laid round a macro row. Extra rounds now run as trials and are kept only when they
  gain. The global routes read pessimistic: -0.336 ns there was +0.014 ns once extracted, so
  detailed routing starts from -0.5 ns, and setup and hold are repaired on the extracted wires.
- **Skew bound.** At a tree skew bound of 0.5 ns the routed tree read 0.610 ns from the earliest
  early to the latest late arrival at the slow corner with max RC (0.391 ns over late arrivals),
  over the 0.6 ns limit. At 0.3 it reads 0.561 ns, with 0.24 ns less insertion delay.
- **Slew margin.** The first layout of this commit range had two pins 0.2 ns over the 2.5 ns
  slew limit at sign-off's max RC (run s02), which the nominal extraction missed. Slew and
  capacitance are now repaired with a 15% margin on the routes; at max RC no pin is over, the
  least slew slack being 0.31 ns on an SRAM data input.

Own checks on this layout
=========================

``make route-check``, ``handoff-report``, ``clock-report``, ``equiv`` (the synthesized and
the routed netlist EQUIVALENT to the RTL), ``scan-shift`` (16 chains, 14,800 flops in order),
``xprop`` (no unknown control output after both resets) and ``handoff-cases`` (every planted fault
caught) all pass.
