==========================
Moonbow-CSL interface
==========================

This is what a neighbour of the linker sees: its ports, its two streams, its registers, and what
happens when requests meet on one address or resource. Formats and arithmetic are in the block
specification (Moonbow-CSL curler segment linker), which this document does not repeat.

Ports
=====

.. table:: Ports of ``csl``

   ====================== ===== ======= ============ ======== ===========================================
   port                   dir   width   clock        edge     notes
   ====================== ===== ======= ============ ======== ===========================================
   core_clk               in    1                    south    127.2 MHz, at the center gap
   core_rst_n             in    1       async        south    active low
   fabric_clk             in    1                    south    50 MHz
   fabric_rst_n           in    1       fabric_clk   south    AHB bus reset, released synchronously
   seg_valid              in    1       core_clk     west     valid-only, at most one every two clocks
   seg_data               in    40      core_clk     west     segment word
   trk_valid              out   1       core_clk     east
   trk_data               out   64      core_clk     east     track or marker word
   trk_ready              in    1       core_clk     east
   ahb_hsel               in    1       fabric_clk   south
   ahb_haddr              in    12      fabric_clk   south
   ahb_htrans             in    2       fabric_clk   south
   ahb_hwrite             in    1       fabric_clk   south
   ahb_hsize              in    3       fabric_clk   south    word (2) only
   ahb_hburst             in    3       fabric_clk   south    ignored
   ahb_hprot              in    4       fabric_clk   south    ignored
   ahb_hwdata             in    32      fabric_clk   south
   ahb_hready             in    1       fabric_clk   south
   ahb_hreadyout          out   1       fabric_clk   south
   ahb_hrdata             out   32      fabric_clk   south
   ahb_hresp              out   1       fabric_clk   south    0 OKAY, 1 ERROR
   scan_en                in    1                    north    0 in functional mode
   test_mode              in    1                    north    0 in functional mode
   scan_in                in    16      chain clock  north    chains 0 to 14 core_clk, 15 fabric_clk
   scan_out               out   16      chain clock  north
   ====================== ===== ======= ============ ======== ===========================================

Segment stream
==============

A segment is taken at every rising edge of ``core_clk`` with ``seg_valid`` high, while the core is
out of reset. The sender keeps at least one idle clock between two segments. There is no
back-pressure. A window ends with a segment that has ``last`` set.

Track stream
============

A word moves at a rising edge of ``core_clk`` when ``trk_valid`` and ``trk_ready`` are both high.
While ``trk_valid`` is high and ``trk_ready`` low, ``trk_data`` holds and ``trk_valid`` stays high.
``trk_valid`` is low in core reset. Each window produces its tracks in candidate order and then one
marker word (segment count 0), and windows follow in window order. A window's tracks can start
before the next window's segments have ended, since the drain runs while the other table fills.

.. table:: Marker word

   ========= =====================================================================
   bits      field
   ========= =====================================================================
   [63:56]   window number
   [55:46]   tracks sent in the window
   [45:44]   drop reason: 0 none, 1 busy (no free table), 2 resync; never 3
   [43]      table full (release 1.3 on): 1 when the window's table reached 512
             candidates, so later segments of the window that needed a new
             candidate were dropped; always 0 for a window dropped whole
   [42:0]    zero
   ========= =====================================================================

A receiver should mark the tracks of a window with bit 43 set as possibly incomplete. Releases up to
1.2 send bit 43 as 0, and software tells the revisions apart by the ID register.

The first window after a core reset is always reported as dropped with reason resync, because the
block cannot know whether it saw the window's start.

Registers
=========

All registers are 32 bits, accessed as words on ``fabric_clk``. Unused bits read as 0 and ignore
writes.

.. table:: Register map

   ======= ================ ======= ============ ==============================================
   offset  name             access  reset        fields
   ======= ================ ======= ============ ==============================================
   0x000   ID               RO      0x43534C32   [31:8] "CSL" in ASCII, [7:0] revision: 0x32 from release
                                                 1.3 (table-full flag in the marker word), 0x31 before
   0x004   WEIGHT_LO        RW      0x11111111   weight of superlayer k in bits [4k+3:4k], k = 0 to 7
   0x008   WEIGHT_HI        RW      0x00000001   [3:0] weight of superlayer 8
   0x00C   MIN_COUNT        RW      0x00000002   [8:0] minimum segment count of a track
   0x010   DET_MIN          RW      0x00000010   [15:0] determinant threshold
   0x014   STATUS           RO                   [0] configuration transfer pending. A read in the beat
                                                 right after a configuration write returns 1. It
                                                 reads 0 only once the core holds every
                                                 configuration written before the read, so a window
                                                 whose first segment follows that read uses it. A
                                                 core reset clears the core's copy, and windows are
                                                 then dropped (resync) until the reload has ended.
                                                 At the nominal clocks it clears within 16 fabric
                                                 clocks of the end of the last configuration
                                                 write's data phase, unless the core is in reset.

                                                 [1] core in reset
   0x020   SEGMENTS         RO      0            segments taken
   0x024   BAD_SUPERLAYER   RO      0            segments dropped for superlayer 9 to 15 in a
                                                 window that is not discarded
   0x028   DISCARDED        RO      0            every segment of a discarded window, the last one
                                                 included. Such a segment counts in SEGMENTS too,
                                                 and in no other counter.
   0x02C   TABLE_FULL       RO      0            segments dropped for a full table, also in a
                                                 window that is then dropped busy
   0x030   WINDOWS          RO      0            marker words sent
   0x034   WINDOWS_DROPPED  RO      0            every window dropped, for lack of a table (busy)
                                                 or resync (the discarded first window after a core
                                                 reset, and windows whose first segment came before
                                                 a configuration was loaded)
   0x038   TRACKS           RO      0            track words sent, markers excluded
   0x03C   SINGULAR         RO      0            candidates found singular (determinant below the
                                                 threshold) and sent with radius 0. A fit that only
                                                 rounds to radius 0 is not counted.
   ======= ================ ======= ============ ==============================================

Counters (0x020 to 0x03C) are 32 bits, wrap, are cleared only by the core reset, and live in the
core domain. A read of one of them requests a snapshot of all counters across the clock domains,
so ``ahb_hreadyout`` is low for 5 to 7 fabric clocks of the data phase at the nominal clocks, with
the core out of reset. Only a read issued right after another counter read waits 7.

Configuration writes (0x004 to 0x010) and all configuration, ID and STATUS reads complete with no
wait state. A write updates the shadow register and starts a transfer of the whole configuration to
the core.

Responses
---------

An ERROR response (two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high)
ends:

* an access to an address that is not in the map or not word-aligned,
* a write to a read-only register,
* an access whose ``ahb_hsize`` is not word,
* a counter read while the core is in reset, as seen on the fabric clock,
* a counter read whose snapshot is abandoned because the core enters reset.

IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so
bursts work beat by beat.

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two segments back to back in one bin
     - the second sees the first's write, both link to the same candidate and the occupancy counts both
   * - two segments back to back in different bins of one map word
     - the second keeps the first's bin in the word, so nothing is lost
   * - two segments back to back on one candidate
     - the second adds to the first's sums through the table's forwarding
   * - first segment of a window right behind the last segment of the previous one
     - they never share a bin, word or candidate, and the old segment completes in its own window
   * - segment whose quad reaches past y = 0 or y = 63
     - the bins past the edge are never live
   * - segment whose quad reaches past x = 0 or x = 127
     - the quad wraps around the azimuth
   * - configuration write while a transfer is under way
     - the write lands in the shadow and one more transfer follows, and the core never takes a mix
   * - configuration write during the core's reload after a core reset
     - the reload carries the shadow as it was when the transfer started, and the write causes one more transfer
   * - configuration change near a window boundary
     - each window uses one whole configuration, the one in force when its first segment was taken; which of the two a window gets is free when the core takes the new configuration in the two core clocks after that segment
   * - counter read while the counter counts
     - the value lies between the count when the read was issued and the count when it completed
   * - counter read while the core is in reset
     - ERROR, also in the first few fabric clocks after ``core_rst_n`` rises, until the fabric's synchronised view of the core reset clears
   * - configuration write while the core is in reset
     - OKAY; the value waits in the shadow and reaches the core when it leaves reset
   * - AHB access in the first cycle after fabric reset
     - sampled and served as usual
   * - segment in the first two clocks after ``core_rst_n`` rises
     - ignored, because the reset is released through a two-flop synchroniser; later segments are taken and belong to the discarded first window
   * - fabric reset while the core runs
     - the core keeps its last configuration
   * - engines finishing in the same clock
     - results leave in candidate order
   * - ``trk_ready`` low over a window close
     - the marker waits behind the window's tracks, the engines and the drain stall, and a later window may be dropped whole (reason busy)

Reset
=====

Each reset must be held low for at least four cycles of each clock (80 ns at the nominal clocks).
``fabric_rst_n`` must be released synchronously to ``fabric_clk``, as the AHB bus reset is.
``core_rst_n`` may be released at any time.
