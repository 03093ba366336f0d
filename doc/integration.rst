=================================
Moonbow-CSL integration notes
=================================

These notes are for the chip team that places ``csl`` on the trigger ASIC. Ports, streams and
registers are in the interface document (Moonbow-CSL interface, all sections); the floorplan and
clocking are in the block specification (Moonbow-CSL curler segment linker, "Floorplan" and
"Clocks, resets and crossings"). Figures name the run that gave them (``runs/``).

Views
=====

``make views`` writes every view of the routed block into ``build/flow/views/`` with a
``SHA256SUMS`` file. ``make signoff`` rebuilds them before the sign-off run, which holds the LEF,
the timing models and the SDC files to the copies committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - file
     - what it is
   * - ``csl.gds``
     - the merged layout: the block's routing and the kit's cell and SRAM layouts
   * - ``csl.lef``
     - abstract: pins with their antenna figures, and obstructions on Metal1 to TopMetal1 over
       the whole block, cut open on Metal5 along each reserved track and on TopMetal1 over the
       supply pins (see below)
   * - ``csl_slow.lib``, ``csl_typ.lib``, ``csl_fast.lib``
     - timing models of the functional mode at the slow (1.08 V, 125 C), typical (1.2 V, 25 C)
       and fast (1.32 V, -40 C; SRAM -55 C) corners, each written in a session with only that
       corner's libraries and parasitics loaded, from the constraints without their input driving
       cell, so that no arc counts the block's own input driver
   * - ``csl_slow.spef``, ``csl_typ.spef``, ``csl_fast.spef``
     - parasitics of the routed block: the nominal extraction, and its capacitance times 1.12
       (max) and 0.88 (min), as the sign-off corners take them; resistance is nominal in all three
   * - ``csl_func.sdc``, ``csl_shift.sdc``
     - the block's constraints for each mode as the timer reads them on the routed block, with the
       port budgets resolved to numbers and the clocks propagated
   * - ``csl.v``
     - the routed netlist, with scan, port buffers, the clock tree and the repair cells

The timing-model writer leaves out exceptions that are given with ``-through`` or ``-to``, so a
model can be tighter than the block on the paths those exceptions cover. In ``csl`` those are the
crossing bounds and the core reset bound, all of them inside the block or on ``core_rst_n`` and
``fabric_rst_n``.

Outline and pins
================

The die is 3,020.16 x 2,026.08 um with the core 15.36 um inside it on the west and east sides and 15.12 um on the south and north (see the block
specification, "Floorplan"). Signal pins sit on Metal2 and Metal3 along the edges given in the
interface document's port table: the segment inputs west, the track stream east, the AHB-Lite
port, both clocks and both resets south, and the scan ports north. Every switching port has a
buffer next to its pin, so each input presents one cell's pin and each output one cell's drive.

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply straps. It has no shape on
TopMetal2 or TopVia2, which belong to the chip.

Reserved Metal5 tracks
======================

One Metal5 track in four is kept free for the chip's own east-west wiring over the block: 1,207
horizontal tracks at y = 0.00 + k x 1.68 um, from 0.00 to 2,026.08 um. No block shape comes within
0.31 um of a reserved track's center (half the layer's least width plus its spacing), which the
hand-off report checks on the routed block. The abstract's Metal5 obstruction is cut open by the
same 0.31 um on each side of each reserved track, and the file's first lines list them.

Power
=====

The block's supply pins are vertical TopMetal1 straps, VDD and VSS alternating about 98 um apart
(34 VDD and 31 VSS pin shapes, some of them split where a strap crosses an SRAM). The chip joins
them from its own TopMetal2 grid.

The IR-drop run assumes this chip grid, which the chip's power plan must match or better:

- horizontal TopMetal2 straps, one VDD and one VSS strap in every 200 um of the block's height;
- VDD straps at y = 50 + k x 200 um and VSS straps at y = 150 + k x 200 um, in the block's
  coordinates;
- each strap joins every TopMetal1 pin of its own net that it crosses, through a TopVia2 array
  that is taken as ideal, and the straps themselves as ideal supplies.

That gives 307 VDD and 310 VSS feed points, which ``scripts/power_sources.py`` writes into the
sign-off configuration from the routed DEF. The static drop under this assumption is in the
targets table of the README with its run.

Clocks
======

``core_clk`` (127.2 MHz) enters at the south edge under the center gap; its tree runs on Metal4
and Metal5 above the leaf level. ``fabric_clk`` (50 MHz) enters at the south edge near the AHB
pins. The timing models carry each clock's insertion delay in their arcs. The core clock's
insertion delay and skew over every register and SRAM clock pin are in the README's targets table,
from ``make clock-report``, each corner with its own parasitics.

Test
====

Sixteen scan chains: chains 0 to 14 shift on ``core_clk`` and chain 15 on ``fabric_clk``, each
from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` high and ``test_mode`` high. In functional
operation both are held low. ``test_mode`` also hands ``core_rst_n`` straight to the core registers
and forces the clock gates on.
