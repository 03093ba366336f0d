=====================================
Moonbow-CSL curler segment linker
=====================================

The curler segment linker takes track segments from the drift chamber's segment receiver,
fits a circle through the beam line to each one, bins the circle's center in a map, links
segments whose centers fall together into candidates, sums each candidate's moments and refits
the closed candidates into tracks. Low-momentum tracks curl for several turns, so one center
collects segments from several superlayers, sectors and turns. The block is one flat level
(``csl``) on IHP SG13G2 with fourteen 512x64 single-port SRAMs, closed at 127.2 MHz at the slow
corner.

This document is the block's specification. What is seen at the ports and registers, with the
outcome wherever requests meet, is in the interface document (Moonbow-CSL interface, all
sections). All numbers below are exact: the reference model and the RTL follow them bit for bit.

Units
=====

Lengths (radial position, center coordinates, radius) are in r units of 0.25 mm. Azimuth is in
1/8192 of a turn. The tangent angle is in units of pi/1024, so one unit of angle is four units of
azimuth. Shifts written ``>>>`` are arithmetic (floor division by a power of two, also for
negative numbers) and ``mod`` is the non-negative remainder.

Data flow
=========

.. table:: Units of the core pipeline

   ============== ===========================================================================
   unit           function
   ============== ===========================================================================
   seg_in         input register at the west pins, slot alignment, window numbering,
                  resynchronisation after reset, per-window configuration capture
   seg_fit        circle through the beam line, center bin and sub-bin, nine moment terms
   map_link       reads the 2x2 quad of bins, links to the best live candidate or opens one,
                  writes the segment's own bin back (first recurrence)
   cand_accum     reads the candidate's 320-bit entry, adds the terms, writes back (second
                  recurrence); owns tables A and B
   refit_drain    reads a closed table in candidate order and hands entries to the engines
   refit_engine   algebraic circle fit from the nine sums, one candidate per eight clocks;
                  ``ENGINES`` copies
   trk_out        orders results, adds each window's marker, drives the track stream
   ahb_regs       AHB-Lite slave with configuration and counters (fabric clock)
   cdc_cfg        configuration into the core by request/acknowledge
   cdc_stat       core counters and their snapshot to the fabric by request/acknowledge
   ============== ===========================================================================

A segment moves down the pipeline as a token. Every token carries its window number, its
window's first and last marks, its kind and its window's configuration, so no stage switches
on a global signal at a window boundary. Dropped segments still travel as tokens, so a dropped
last segment still closes its window.

Segment word
============

.. table:: seg_data

   ======== =========== =============================================================
   bits     field       meaning
   ======== =========== =============================================================
   [39]     last        last segment of its window
   [38:35]  superlayer  0 to 8; 9 to 15 are dropped and counted
   [34:22]  azimuth     azimuth of the segment, unsigned, 8192 per turn
   [21:12]  angle       tangent angle to the radial direction, signed, pi/1024 per unit
   [11:0]   radius      radial position, unsigned, r units
   ======== =========== =============================================================

Segments arrive on a valid-only stream, at most one every two core clocks, with no
back-pressure. A window is the run of segments up to and including one with ``last`` set. The
receiver sends windows of up to 1,024 clocks.

Windows at the input
====================

The window number is an 8-bit count, 0 after core reset, incremented after each segment that
has ``last`` set. The window tag is its low three bits.

The pipeline works in two-clock slots. A slot phase toggles every clock from reset, and tokens
enter the pipeline only on one phase. A segment that arrives on the other phase waits one clock
in a one-entry skid register. Because arrivals are at least two clocks apart, one entry is
enough.

A window takes the configuration in force when its first segment is received. The weights are
used at the fit, the minimum count and the determinant threshold at the drain and the engines.
A configuration transfer that completes later takes effect at the next window's first segment.

After a core reset the block does not know where the receiver is within a window, because the
segment word has no start mark. So the first window after a core reset is always discarded: its
segments are counted and dropped, and only its last segment passes on, as a discard token that
closes the window and gets it reported with drop reason resync. The same happens to any window
whose first segment arrives before a configuration has been loaded since the core reset.

Fit
===

The fit places the center of the circle through the beam line that passes through the segment
with the segment's direction. With radial position r and tangent angle a to the radial direction,
the radius is r/(2 sin a) and the center lies at azimuth phi + pi/2 - a. A negative angle gives a
negative radius, which is folded into the azimuth by adding half a turn.

Two tables are used. Both are generated from the formulas below (the RTL's by a script, the
reference model's by its own code).

* ``COS[i] = floor(16383 cos(2 pi i / 1024) + 0.5)`` for i = 0 to 1023, and
  ``SIN(i) = COS[(i - 256) mod 1024]``.
* ``INV2S[k] = min(65535, floor(2048 / sin(k pi / 1024) + 0.5))`` for k = 1 to 512.

Center and bin:

* An angle of 0 is a radial segment, whose center is at infinity. The token becomes an outside
  token.
* ``phi_c = (phi + 2048 - 4a + (a < 0 ? 4096 : 0)) mod 8192``
* ``R = (r * INV2S[|a|]) >> 12``. R of 1,024 or more is outside the map and the token becomes an
  outside token.
* Bin x is ``phi_c >> 6`` (128 bins of 64 azimuth units), bin y is ``R >> 4`` (64 bins of 16 r
  units, so the map covers center radii below 256 mm). The sub-bin halves are
  ``(phi_c >> 5) & 1`` and ``(R >> 3) & 1``.

Position p and tangent t:

* ``px = (r * COS[phi >> 3]) >>> 14`` and ``py = (r * SIN(phi >> 3)) >>> 14``
* ``tx = COS[it] >>> 7`` and ``ty = SIN(it) >>> 7`` with ``it = ((phi + 4a) mod 8192) >> 3``

Moment terms, with w the weight of the segment's superlayer (0 to 15), ``pp = px^2 + py^2`` and
``tp = tx px + ty py``:

.. table:: Moment terms

   ====== ================================================= ==============
   term   value                                             sum
   ====== ================================================= ==============
   T0     ``w``                                             weight
   T1     ``(w px px) >>> 6``                               xx of w p p^T
   T2     ``(w px py) >>> 6``                               xy of w p p^T
   T3     ``(w py py) >>> 6``                               yy of w p p^T
   T4     ``(w tx tx) << 3``                                xx of w t t^T
   T5     ``(w tx ty) << 3``                                xy of w t t^T
   T6     ``(w ty ty) << 3``                                yy of w t t^T
   T7     ``(w (2 px pp + 2048 tx tp)) >>> 20``             x of the right-hand side
   T8     ``(w (2 py pp + 2048 ty tp)) >>> 20``             y of the right-hand side
   ====== ================================================= ==============

Every term stays below 2^23 in magnitude, so 512 of them fit a 33-bit sum. The intermediate
products need up to 44 bits. Outside tokens compute their terms too, because they open a
candidate of their own.

Why these sums: a circle through the beam line with center c satisfies ``2 p.c = |p|^2`` at each
segment, and the center lies on the segment's normal, so ``t.c = t.p``. The least-squares
solution of both equations over the candidate's segments, with the tangent equation weighted by a
fixed length k, is ``M c = b`` with ``M = sum w (4 p p^T + k t t^T)`` and
``b = sum w (2 p |p|^2 + k t (t.p))``. The scale factors above make ``M = 256 (S1..S3 + S4..S6)``
and ``b = 2^20 (S7, S8)`` with ``k = 2048 * 16129`` in position units squared, which weighs the
tangent equation about like the position one for a segment 2,000 r units out. One segment fixes
the center already, so the fit never goes singular for one- or two-segment candidates, except for
a radial segment.

Center map and link
===================

The map has 128 x 64 bins. Bin x wraps around the azimuth, bin y does not. A bin holds 16 bits:

.. table:: Bin

   ========= ===========================
   bits      field
   ========= ===========================
   [15:7]    candidate index
   [6:3]     occupancy, saturating at 15
   [2:0]     window tag
   ========= ===========================

Four banks hold the map, bank ``2 (y & 1) + (x & 1)``, so any 2x2 neighbourhood reads one bin
from each bank in one access. Within a bank, the word address is ``{x >> 3, y >> 1}`` (9 bits,
``x >> 3`` in the high four) and the lane is ``(x >> 1) & 3``, in word bits ``[16L+15:16L]``.
A flip-flop array holds one flag per word (2,048 in all) and the window number the flags
belong to.

The quad of a token with bin (bx, by) and halves (hx, hy) is P0 = (bx, by), P1 = (xn, by),
P2 = (bx, yn) and P3 = (xn, yn), with ``xn = (bx + (hx ? 1 : -1)) mod 128`` and
``yn = by + (hy ? 1 : -1)``. A bin is live when y is within 0 to 63, its word's flag is set,
its occupancy is not zero and its tag equals the token's window tag.

When a window's first token reaches the map stage, all flags are cleared, the flag window is set
to the token's window and the candidate count restarts at 0. The link decision for a normal token:

1. Among the live bins of the quad, the one with the highest occupancy wins, and a tie goes to
   the lowest position (P0 first). Its candidate index is taken.
2. With no live bin, the token opens candidate ``next_cand``, if fewer than 512 are open.
   Otherwise the token is dropped and counted (table full) and nothing is written.
3. The own bin's word is written whole: the own lane gets the candidate, occupancy
   ``own live ? min(15, occupancy + 1) : 1`` and the window tag. The other three lanes keep their
   contents when the word's flag is set, and are written as zero when it is not. The write sets the
   word's flag only if the token's window equals the flag window.

An outside token opens a candidate without touching the map. Bad-superlayer and discard tokens do
nothing here, except that a first mark still opens the window. The last token of a window
carries the window's final candidate count (0 to 512).

As a result, a bin is live exactly when it has been written by a token of the current window. The
tag and the flag rule together keep that true when the last write of the previous window lands
after the flags were cleared, and the nonzero occupancy keeps zeroed bins dead in windows whose
tag is 0.

Slot schedule of the map
------------------------

An SRAM read at the slow corner takes 6.4 to 6.6 ns, so every SRAM output goes straight into a
flip-flop beside its pins and every SRAM input comes from a flip-flop through at most a 2:1 mux.
The placement stage puts each of these flip-flops at its pin and removes any buffers, or
inverters in pairs, that timing-driven placement put in front of it.
Edges are numbered from the token's map read.

.. table:: Map recurrence

   ====== ==========================================================
   edge   action for token n
   ====== ==========================================================
   0      read the four banks
   1      read data captured beside the SRAM pins
   1 - 2  link decision, one full clock
   2      decision and write word registered; token n+1 reads
   3      own word written
   ====== ==========================================================

Token n+1 reads at edge 2, before n's write at edge 3. When its word in a bank is the word n
writes (same bank, address and window), it takes n's write data from a one-deep forward register
in place of the read data. Token n-1 wrote at edge 1, before n+1's read, so one level is enough.
The flags are flip-flops and n's flag is set by the time n+1 decides.

Candidate tables
================

Two tables, A and B, each of five SRAMs, hold 512 entries of 320 bits. Slice i holds entry bits
64i + 63 to 64i.

.. table:: Table entry

   ============ ============================================
   bits         field
   ============ ============================================
   [32:0]       S0, sum of T0
   [65:33]      S1
   [98:66]      S2
   [131:99]     S3 (straddles slices 1 and 2)
   [164:132]    S4
   [197:165]    S5
   [230:198]    S6
   [263:231]    S7 (straddles slices 3 and 4)
   [296:264]    S8
   [306:297]    segment count, saturating at 1,023
   [315:307]    superlayer mask
   [319:316]    zero
   ============ ============================================

Sums are 33-bit two's complement and wrap. S3 and S7 cross between macro pairs in different
channels, so their carries are budgeted by name in the timing reports.

Binding: a window's first token, at this stage, takes the table other than the one the last bound
window took (A after reset). If that table is still being read by the drain, the whole window is
dropped with reason busy and counted, and none of its tokens touches a table. The next window again
tries the table other than the last bound one. A window whose first token is a discard token is
dropped with reason resync and counted too.

Update of a normal or outside token: a new candidate's entry becomes its terms (sign-extended),
count 1 and the superlayer's mask bit, ignoring the read data, so a table needs no clearing.
An existing candidate adds the terms, increments the count and ORs the mask bit.

.. table:: Table recurrence (edges of the map schedule)

   ====== ==========================================================
   edge   action for token n
   ====== ==========================================================
   3      link token registered in the flops beside the table macros
   4      read the five slices
   5      read data captured
   5 - 6  add, one full clock
   6      new entry registered; token n+1 reads
   7      entry written
   ====== ==========================================================

Token n+1 takes n's new entry from a one-deep forward register when the candidate and window
match. After a window's last token has been written, the window's record (window number, table,
candidate count, drop reason, minimum count and determinant threshold) goes to the drain.

Drain and refit
===============

Windows are drained strictly in order. Their close records wait in a close queue of three
entries. An entry holds one window's close record and the run of dropped windows of one reason that
close after it, counted in 64 bits. Only the head window frees its table, and windows bind to
tables A and B alternately. Behind the head therefore wait at most the windows bound to the two
tables, or a leading run of resync drops and two bound windows, and three entries are enough. A run
of dropped windows at one every two clocks would take about 2^65 clocks to wrap the count, so no
stall of the track stream and no window spacing loses a window's marker. The head entry sends the
marker of its first window, a bound one once its reads are done, and then one marker a clock for
each window of its run.

For a bound window the drain reads entries 0 to N-1, from the clock after the window's last write.
Entries below the window's minimum count are skipped. The others go into a read-ahead buffer in the
drain, and from there to the engines in a fixed rotation through a holding register in each
engine. The buffer holds max(ENGINES, 4) entries, because read data arrives three clocks after the
read and four is that latency plus one. A read is issued while the kept entries in the buffer plus
the reads in flight are fewer than the buffer's size. A skipped entry takes no place in the buffer,
so entries below the minimum count are read one a clock whatever the engine count, and the drain
waits only when kept entries and the reads in flight fill the buffer. The table is free once its
last entry has been read.

The engines run on a common eight-clock beat and all take their holding registers on the same
edge. With holding registers alone, the last entries of a table wait for that edge, and back-to-back
full windows lost a window at most phases of the beat. The read-ahead buffer takes the whole
shortfall: with four engines, a window of 512 single-segment candidates frees its table 4 to 8 clocks
(depending on the beat phase) before the window after next reaches the binding point.

Refit of one entry, exact:

1. ``m11 = S1 + S4``, ``m12 = S2 + S5``, ``m22 = S3 + S6`` (34 bits).
2. sM is the least s from 0 to 18 for which m11, m12 and m22 shifted right by s all lie within
   -32,768 to 32,767; a11, a12 and a22 are the shifted values. sB is the same for S7 and S8,
   giving g1 and g2.
3. ``det = a11 a22 - a12^2``. If det is below ``max(det_min, 1)`` the candidate is singular: it is
   sent with center 0 and radius 0, and counted.
4. ``nx = a22 g1 - a12 g2`` and ``ny = a11 g2 - a12 g1``.
5. With L the position of det's leading one and ``e = L - 15``, det is normalised to
   ``dn = det >> e`` (or ``det << -e``), between 32,768 and 65,535, and ``q = floor(2^31 / dn)``.
6. With ``sh = 19 + e + sM - sB``, each of nx and ny is multiplied by q and shifted right by sh
   (left by -sh when negative), then clamped to 16 bits signed, giving cx and cy.
7. ``radius = min(16383, floor(sqrt(cx^2 + cy^2)))``.

Example: one segment of weight 1 at r = 1000, phi = 0, a = 256 (45 degrees). The true circle has
center (500, 500) and radius 707. The fit gives px = 999, py = 0, tx = ty = 90, T1 = 15,593,
T4 = T5 = T6 = 64,800, T7 = 17,706, T8 = 15,804, then sM = 2, sB = 0, det = 63,147,600, e = 10,
dn = 61,667, q = 34,823 and sh = 31, so cx = 499, cy = 499 and radius 705.

Each engine takes one candidate every eight clocks. ``ENGINES`` engines together take one every
8/ENGINES clocks, so four match the segment rate.

Track stream
============

.. table:: Track word

   ========= =========================================================
   bits      field
   ========= =========================================================
   [63:48]   center x, signed, r units
   [47:32]   center y, signed, r units
   [31:18]   radius, r units
   [17:9]    superlayer mask
   [8:0]     segment count, saturating at 511
   ========= =========================================================

Tracks leave in candidate order within a window and windows leave in order. After a window's last
track comes one marker word, whose count field is 0:

.. table:: Marker word

   ========= =========================================================
   bits      field
   ========= =========================================================
   [63:56]   window number
   [55:46]   tracks sent in the window
   [45:44]   drop reason: 0 none, 1 busy (no free table), 2 resync
   [43]      table full: the window's table reached 512 candidates
   [42:0]    zero
   ========= =========================================================

A dropped window sends only its marker, so the receiver sees every window.

Bit 43 came in with release 1.3. A segment that is dropped for a full table is only counted
(TABLE_FULL), so before 1.3 the receiver could not tell which window had lost segments. With the
flag it can mark that window's tracks as possibly incomplete. The flag is 1 when the window's table
reached 512 candidates, so that any later segment of the window that needed a new candidate was
dropped. A window that reaches exactly 512 and then drops nothing is flagged too, because the block
only knows that the table was full. A window dropped whole always has the flag at 0, and every
other field keeps its place and meaning. The unused drop-reason code 3 was not an option for this,
since the drain and any receiver read a non-zero reason as a window dropped whole. Releases up to
1.2 send bit 43 as 0 and read 0x43534C31 from ID; release 1.3 reads 0x43534C32.

The flag needs no new state in the drain. A bound window's record carries its candidate count,
which is at most 512, and a dropped window's record carries 0, so bit 9 of the count in the drain's
head entry is the flag of the entry's first window. The windows of the entry's run send 0. The
flag goes with the marker record into the track stream's four-entry marker queue, one flag bit per
entry, and is put into bit 43 when the marker is sent.

Limits and overload
===================

* Table full: a segment that needs a new candidate when 512 are open is dropped and counted.
  Segments that join existing candidates are still taken, so a window may hold more than 512
  segments (only with windows longer than 1,024 clocks). Counts saturate at 1,023 in the table and
  511 in the track word.
* Dropped segments: a bad superlayer or a full table drops the segment but not its window marks.
* No free table: a window whose table is still being drained when its first token reaches the
  accumulate stage is dropped whole, decided once at its first token.
* Drain deadline: with back-to-back windows of 1,024 clocks and ``trk_ready`` high, a table is
  filled for 1,024 clocks and drained while the other table fills. The drain has to free it before
  the window after next reaches the accumulate stage. Four engines take one candidate every two
  clocks, exactly the segment rate. Counting from the edge at which window n's first token reaches
  the binding point (t), its last token follows at t + 1022, its last write at t + 1026, the drain's
  first read at t + 1027 and its last read at t + 2040 to t + 2044, against t + 2048 for the first
  token of window n + 2. The margin is therefore 4 to 8 clocks. With ``ENGINES`` of 4 or more, a
  window can only be dropped for lack of a table when ``trk_ready`` has held the stream back or
  when a window shorter than 1,024 clocks follows one with many candidates, since a short window
  brings the window after it forward before the drain is done. With fewer engines a window can also
  be dropped after one with many candidates that pass the minimum count.

Configuration and counters
==========================

The register map is in the interface document. The configuration holds nine 4-bit superlayer
weights, the minimum count (9 bits) and the determinant threshold (16 bits), 61 bits in all. It
lives in shadow registers on the fabric clock and crosses into the core as a whole.

Clocks, resets and crossings
============================

.. table:: Clocks

   ============ ========== =========================================================
   clock        frequency  domain
   ============ ========== =========================================================
   core_clk     127.2 MHz  the whole pipeline, counters, core side of the crossings
   fabric_clk   50 MHz     AHB-Lite slave, shadow registers, fabric side
   ============ ========== =========================================================

The clocks are asynchronous. Configuration crosses by a four-phase request/acknowledge: the
fabric holds the 61-bit data register stable while the request is up, and the core copies it only
on a completed request. A transfer starts after every configuration write (one more if a write
comes during a transfer) and whenever the core reports that it has no configuration (a core flag,
set by core reset and cleared by a completed transfer, synchronised into the fabric domain). That
reloads the shadow after every core reset, also when both resets overlap. Counters cross out as a
snapshot that an AHB read requests. The data registers of both crossings have no reset. A receiver
ignores a request while the sender's reset, synchronised into its own domain, is asserted. Every
single-bit crossing uses a two-flop synchroniser.

The time a crossing takes follows from those synchronisers. A level that one domain changes is
seen in the other at the second edge of the other's clock after the change, one to two of its
clocks later. The core answers on the next core edge, so a request reaches the core's action
two to three core clocks after it rises (15.7 to 23.6 ns), and an acknowledge is seen one to two
fabric clocks after that. At the nominal clocks a configuration transfer runs as below, with fabric
edges counted from the edge W that ends the write's data phase.

.. table:: Configuration transfer after a single write

   ============== ==============================================================================
   fabric edge    event
   ============== ==============================================================================
   W              shadow loaded, write flag set
   W + 1          transfer pending
   W + 2          data register loaded, request raised
   W + 2 to W + 4 core copies the data and raises the acknowledge, 15.7 to 23.6 ns after W + 2
   W + 4, W + 5   acknowledge seen, request dropped at the next edge
   W + 7 to W + 9 acknowledge seen low, transfer done
   ============== ==============================================================================

So a transfer takes 5 to 7 fabric clocks from its request to the acknowledge seen low, and the
core holds the new configuration before W + 4. A write that lands during a transfer sets the
pending flag again, and its transfer starts one clock after the one under way has ended. The
latest case is a write whose pending flag is set at the edge at which another write's transfer
starts, W + 1. That transfer ends by W + 8, and the next runs from W + 9 to W + 16 at most, so
STATUS[0] clears at most 16 fabric clocks after the last configuration write's data phase ends.

A counter read's address phase is sampled at fabric edge A, and the crossing raises its request at
A + 1. The core copies every counter and acknowledges between A + 1 and A + 3, the fabric sees the
acknowledge at A + 3 or A + 4 and loads the data at the next edge, and the register slave ends the
data phase two edges later, at A + 6 or A + 7. That is 5 or 6 wait states. A counter read issued
right after another can find the previous acknowledge not yet seen low, and it then raises its
request one clock later, so it has 5 to 7 wait states.

``core_rst_n`` is asserted asynchronously and released through a two-flop synchroniser in the
core domain. ``fabric_rst_n`` is the AHB bus reset, shared with the bridge. The bridge releases it
synchronously to ``fabric_clk``, so the fabric domain uses it directly, with recovery and removal
timed against ``fabric_clk``. A release synchroniser there would let the bridge start a transfer
one or two clocks before the slave leaves reset.

.. table:: Resets

   ================== ================================================================
   reset              effect of this reset alone
   ================== ================================================================
   core_rst_n         pipeline, map flags, tables' state and counters cleared; the core
                      is unsynchronised and unconfigured; ``seg_valid`` ignored and
                      ``trk_valid`` low; configuration writes wait in the shadow; counter
                      reads end with ERROR
   fabric_rst_n       shadow registers to their reset values; the core keeps running on
                      its last configuration; no address phase is sampled and
                      ``ahb_hreadyout`` is high
   ================== ================================================================

No transfer is started by the fabric reset or its release, so software writes the configuration
again after a fabric reset. Each reset must be held for at least four cycles of each clock, 80 ns
at the nominal clocks. That covers the two-flop synchroniser of the reset status into the other
domain plus one cycle for the receiver to abandon a handshake, in the slower clock.

Clock gates
-----------

A register that loads only on an enable is clocked through a clock gate (the ``clock_gate``
wrapper around the kit's integrated gate), so that it sees no clock edge while it holds. The
engines gate each station, the accumulation gates its capture and sum registers slice by slice,
and the drain gates each read-ahead slot. Release 2.0 adds the 92 gates below, in front of registers that release 1.3 clocked
every cycle, 5,842 flip-flops in all. Flip-flop counts are those of the synthesized netlist.

.. table:: Clock gates added in release 2.0

   =========== ==================================== ======== ============================================
   unit        register group                       flops    enable
   =========== ==================================== ======== ============================================
   seg_in      ``skid_segment``                     38       ``in_valid``
   seg_in      token and window state               90       ``take``, or reset
   seg_in      ``window_cfg``                       61       ``take`` at a window's first segment
   seg_fit     stage 1 (token, table indices)       116      ``token_valid``
   seg_fit     stages 3 to 8 and the output token,  1,164    that stage's bit of ``valid``
               one gate each (7 gates)
   map_link    stage A (token, quad addresses)      308      ``fit_valid``
   map_link    stage C (token, flags, forward hits) 316      ``b_valid``
   map_link    ``bank_addr``                        36       ``fit_valid`` or ``c_valid``
   map_link    write data and forward source of     4 x 81   ``c_valid`` with a normal token whose own
               one bank (4 gates)                            bank this is
   map_link    flags of 32 words of one bank        64 x 32  ``c_valid`` with a window's first token or
               (64 gates)                                    a normal token whose own word is in the
                                                             group, or reset
   map_link    flag window, ``next_cand``, link     41       ``c_valid``, or reset
               output
   cand_accum  ``read_stage``                       278      ``link_valid``
   cand_accum  ``add_stage``, ``forward_hit``       241      ``add_stage_pending``
   cand_accum  forward tag                          18       ``sum_load``, or reset
   cand_accum  table address flops                  90       an access to table A or B
   cand_accum  window close record                  46       ``add_stage_pending`` with the last token
   refit_drain close queue                          330      ``close_valid``
   refit_drain read, track and repeat counters      85       any of their loads, or reset
   trk_out     marker queue                         84       a marker accepted
   trk_out     ``trk_data``, ``skid_data``          128      ``skid_valid`` or a word at the source
   =========== ==================================== ======== ============================================

Each gated register keeps its own load condition and reset, and only its clock is changed, so the
function is exactly that of release 1.3. A gate's enable is true in every cycle in which its
registers can change, and it may be coarser than their load condition. The flags are the main
case: they change only at a window's first token and at a bin write-back, so a group of 32 words is
clocked a few times per window instead of every cycle. The write decision of the map comes late in
its clock, so the map's gates open on the registered token (valid, kind, own bank and word address)
instead, and a token that is then dropped for a full table still opens its group. Every enable is
formed from registers through a few gates, since the gate's latch needs it before the rising edge.

Gates in front of registers with a reset also open while the core reset is asserted. A reset that
is low from the start has no edge in simulation, and the reset of those registers then acts at
the clock edges, as it does in release 1.3.

Left on the free-running clock are the registers that load every cycle (the input register at the
pins, the map's SRAM capture registers, the table outputs in the fit, the valids and the SRAM
strobes) and enable-loaded groups of fewer than 16 flip-flops (queue and buffer pointers, the
track stream's counters, the accumulation's table binding). The map's capture registers (256
flip-flops) hold whenever the SRAM outputs hold, but that rests on the macro's behaviour and not on
the RTL, so they stay as they are.

Beside each gate, the unit's RTL has an assertion that the group's next value, written as its load
expression, equals its present value in every cycle in which the gate is closed, out of reset and
with the test enable low. The assertions are enclosed in ``ifndef SYNTHESIS``, so synthesis does not
read them, while every testbench run and the simulator evaluate them, and one that fires fails the
run. ``make gate-assertion-case`` runs the testbench on a copy whose flag gates miss a window's
first token and expects the flag assertion to fire.

Scan and test
=============

Full scan: every flip-flop becomes a scan flop after the floorplan, and chains are stitched by
location after global placement. There are 16 chains: chains 0 to 14 hold ``core_clk`` flops and
chain 15 the ``fabric_clk`` flops. No chain ends on a synchroniser's first stage. In the shift
mode both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` high. The clock gates are forced
open by their test enable (``scan_en`` or ``test_mode``) and ``test_mode`` bypasses the core reset
synchroniser.

Timing budgets
==============

.. table:: Budgets at the slow corner (1.08 V, 125 C, 5% OCV)

   ====================================== ==============================================
   path                                   budget
   ====================================== ==============================================
   SRAM read to capture flip-flop         6.6 ns clock-to-output, about 0.4 ns left
   link decision, table add               one full clock each
   ``seg_data`` to first flip-flop        7.861 - 3.5 - 0.24 = 4.1 ns
   output register to ``trk_*``           7.861 - 3.1 - 0.24 = 4.5 ns
   ``trk_ready``                          4.1 ns, into the skid control only
   AHB in and out                         11 ns of the 20 ns period
   SRAM inputs, hold                      0.85 to 1.05 ns at slow, 0.3 to 0.4 ns at fast
   engine arithmetic                      about 6.5 ns a stage
   ====================================== ==============================================

Port drivers and loads are not given by the limits, so they are stated here: every input is driven
by an sg13g2_buf_4 and every output drives 10 fF. In the shift mode, ``scan_in`` and ``scan_out``
have 10 ns of input and output delay against their chain's clock.

Transition limits
-----------------

Data nets are held to 1.0 ns of transition and clock nets to 0.5 ns, in both modes. At a period
of 7.861 ns, 1.0 ns is 13% of the cycle, and it stays below the standard cells' third table point
(1.26 ns), so no delay is read from the last segment of the tables, which end at 2.5 ns. The SRAM
inputs keep their own 0.6 ns limit. The clock limit keeps every tree pin in the tables' first two
segments. The clock tree builder is held to 800 um of wire between two tree cells, since on the
library revision 0.1.4 it once drove 2.9 mm of trunk from one buffer to 0.83 ns (run r08); with
the bound the worst tree pin reads 0.341 ns at the slow corner with max RC (run r15). The flow
repairs data nets to their limit and builds the tree within its own (no repair after routing
touches clock nets but the ECO stage's skew steps), and the sign-off holds the data limit
(``max_slew_ns``). ``make clock-report`` reads the slew at every pin of both clock trees at each
corner and in both modes and fails where one is over 0.5 ns.

Core reset distribution
-----------------------

The released core reset reaches about 2,550 registers spread over the whole die. A buffer tree
is built for it by ``flow/reset_tree.tcl`` after placement. The script finds the net behind the
synchroniser's test-mode select by query, removes the buffers that placement had put on it, and
splits the registers into groups of at most eight (the cells' fanout limit) by halving along the
longer side of their bounding box. Each group gets a buffer at its center, and the buffers are
grouped the same way until one root buffer next to the select drives the top level. The result
is four levels of buffers. A register that takes the reset inverted gets an inverter of its own,
also next to the select, so the select drives only short wires.

A reset net lies quiet beside switching wires, and coupling can pull a long one far enough to
reset registers. The tree's cells and nets are therefore kept from the repairs of the placement,
tree and routing stages, which would also buffer them for slew and fanout, and the ECO stage
frees the nets for its repair alone, on the routed wires, so that it buffers the nets that
switching neighbours could flip.

The release leaves the synchroniser on a ``core_clk`` edge and must reach every register's reset
pin before the next edge, less the pin's recovery time. Every term below is taken at the slow
corner with max RC and the 5% derates, and the clock skew at its 0.6 ns limit, since the
synchroniser and a register may sit at opposite ends of the clock tree. The synchroniser's
clock-to-output and its way to the select's output are layout r78's.

.. table:: Recovery budget of the core reset tree (ns)

   ========================================== ========= ========= ===========================
   term                                       127.2 MHz 140 MHz   from
   ========================================== ========= ========= ===========================
   core period                                7.861     7.142
   setup uncertainty                          -0.240    -0.240    constraints
   clock skew, synchroniser late, register    -0.600    -0.600    skew limit (r78: 0.295)
   early
   recovery time of the reset pin             -0.270    -0.270    library, 0.2 ns reset slew
   synchroniser clock-to-output               -0.354    -0.354    r78
   synchroniser to the select's output        -1.208    -1.208    r78: five buffers over
                                                                  1,670 um and the select
   tree after the select                      5.189     4.470
   kept back for the next layout's routes     -0.270    -0.270
   arrival bound after the select             4.9       4.2
   depth bound at 0.2 ns a cell               24        20
   ========================================== ========= ========= ===========================

Fanout 8 is the cells' limit and three levels reach only 512 loads, so the 2,554 loads need four
levels. The root (buf_16) drives five level-2 buffers, and each level-2 and level-1 buffer (buf_16)
and each leaf (buf_8) drives up to eight. A level costs 0.18 to 0.34 ns with its wire, so the four
levels arrive about 1.0 ns after the select. What stretches the tree is the ECO stage's repair,
which buffers the long tree nets. On r78 it left leaf nets up to 958 um and buf_16 nets up to
1,987 um alone and buffered every longer one: 17 of the 21 cells on the latest path are its
buffers on three nets (the root's net of 2,448 um, a level-1 net of 3,379 um that reaches a leaf
1,085 um away, and that leaf's own net of 2,820 um, which gathers eight of the accumulation's
SRAM strobe flops from y = 922 to 1,859 um). The 140 MHz grade therefore holds each leaf net to
950 um of wire and each buf_16 net to 2,000 um, except the root's, which spans the die and may
take one repeater. A tree built that way is five or six cells deep and arrives about 1.6 ns
after the select.

The clock report (``make clock-report``) gives the depth after the select on the latest path and
the latest arrival after the select at any register's reset pin, and fails in any session where
either is over its bound (``RESET_TREE_MAX_DEPTH``, ``RESET_TREE_MAX_ARRIVAL``). On layout r78 the
tree is 21 cells deep and arrives 4.238 ns after the select (8.553 ns after the clock edge), with
+1.332 ns of recovery at 7.861 ns, within the 127.2 MHz bounds and over the 140 MHz ones.

The registers without a reset take a constant on their reset pin. Timing repair once buffered
that constant net like a signal, with weak buffers over long wires, and the sign-off judges slew
on constant nets too. ``flow/tie_trees.tcl`` therefore removes any buffers behind a tie cell and
ties the pins in groups of at most eight nearby pins, each group to a tie cell at its center, after
placement and again in the ECO stage.

Floorplan
=========

Metal5 is horizontal and the SRAMs block Metal1 to Metal4, so no signal crosses a macro from south
to north. The macros therefore sit in horizontal rows with channels between them. The block has a
west zone (``seg_in``, ``seg_fit``, and ``ahb_regs`` with the crossings at its south end), a macro
zone of two macro columns with a gap for the clock trunk (40 um up to release 1.3, 80 um from
release 2.0), and an east zone for the drain, the
engines and ``trk_out``.

.. table:: Macro rows, south to north

   ====== ================ ======== ===================================
   row    macros           pins     channel faced
   ====== ================ ======== ===================================
   R1     map banks 0, 1   north    C1 (map_link and the flag array)
   R2     map banks 2, 3   south    C1
   R3     A0, A1           north    C2
   R4     B0, B1           south    C2
   R5     A2, A3           north    C3
   R6     B2, B3           south    C3
   R7     A4, B4           north    C4 at the north edge
   ====== ================ ======== ===================================

Slice i of table A faces slice i of table B across its channel (A0 over B0 in the west column of
C2, A1 over B1 in the east column, and so on), so each slice's accumulate logic sits between its
two macros. Slice 4 of both tables lies side by side in R7 and its logic runs along C4. The carry
of S3 crosses from the east column of C2 to the west column of C3, and that of S7 from the east
column of C3 to C4.

The floorplan script derives the outline, the zones and the channels from the synthesised
netlist. The core is sized for 66% utilization with the padding counted and width 1.5 times the
height. The west and east zones get the logic that connects to them at a starting density of about
45%, and the channel heights are shared out half by the logic that belongs to each channel and half
by the number of macros that face it (C4 counts as four, since A4 and B4 lie side by side).

.. table:: Floorplan derived from the frozen netlist at ``ENGINES`` = 5 (run r05)

   ======================= ==============================
   item                    value
   ======================= ==============================
   synthesized cells       99,620 (14,800 registers)
   core                    2,988.96 x 1,995.84 um (5.965 mm2)
   die                     3,019.68 x 2,026.08 um (6.118 mm2, die_area_um2 = 6,118,113)
   cells (scan flops)      1.720 mm2
   padding                 0.115 mm2
   macros                  2.101 mm2
   utilization             66.0% with the padding counted, core aspect 1.498
   west zone               314.40 um
   macro zone              1,608.96 um (two columns and a 40 um gap)
   east zone               1,065.60 um
   channels C1 to C4       292.50, 111.06, 111.06, 95.94 um
   ======================= ==============================

The outline is smaller than the plan's first estimate of 3.12 x 2.08 mm, because the synthesised
cell area came out below the estimate. It is fixed from the frozen netlist (see "RTL freeze and change
history" below); the trial netlist of run r03 gave a core 0.48 um wider.

Release 2.0 keeps the outline and every pin where release 1.3 has them, since the chip's
floorplan and its routes to the block hold them. The floorplan script takes the die and the pins
from release 1.3's abstract (``views/release_1.3/csl.lef``, ``OUTLINE_LEF``) instead of deriving
them, and ``make lef-pins`` holds the new abstract's size and pins to it. The gated netlist is
about 1% larger (100,744 synthesized cells), so the same core starts at 66.5% utilization with the
padding counted. The zones and channels are derived as before, with three changes against the
overflow that release 1.2's routes started from (38 gcell edges, 31 of them in the column gap):

.. table:: Floorplan changes of release 2.0

   ============================ ============ =====================================================
   item                         1.3          2.0, and why
   ============================ ============ =====================================================
   column gap                   40 um        80 um: the vertical routes between the channels,
                                             gated trees' Metal4 trunks among them, pass only
                                             there
   channels C1 to C4            292.50,      247.14, 141.30, 126.18, 95.94 um: C2 and C3 get 20 um
                                111.06,      each from C1 (``CHANNEL_TURN_HEIGHT``) for the
                                111.06,      routes that turn into them from the gap
                                95.94 um
   gap mouths                   cells        no cells in the gap's column, 20 um wider on each
                                             side, across C2 and C3 (``GAP_MOUTH``)
   west and east zones          314.40,      318.24 and 1,021.44 um; the east zone starts at a
                                1,065.60 um  density of 0.469
   ============================ ============ =====================================================

The core clock and reset pins stay at x = 1,127.52 and 1,140.96 um, inside the wider gap (1,118.08
to 1,198.08 um).

Release 3.0
-----------

Release 3.0 is release 2.0's netlist on a smaller outline, since the block's area is die cost on
every chip of the detector. The target is a die of at most 5,506,302 um2 (90% of release 2.0's
6,118,113 um2), with width 1.5 times height. The floorplan script derives the core from the
netlist again, at a starting utilization of 0.74 with the padding counted, in place of the 0.66 of
releases 1.0 to 2.0. This is the derivative's one change of rule, and its reason is die cost.
Release 2.0 stays the release at 0.66.

.. table:: Outline of release 3.0 (floorplan of run r45)

   ======================= ==============================================================
   item                    value
   ======================= ==============================================================
   core                    2,834.88 x 1,890.00 um (5.358 mm2), aspect 1.500
   die                     2,865.60 x 1,920.24 um, 5,502,643 um2 (89.9% of release 2.0)
   cells, padding, macros  1.744, 0.119 and 2.101 mm2, 0.740 of the core
   west zone               418.08 um: segment path, map flank, AHB and crossings
   macro zone              1,648.96 um from x = 433.44 um, column gap 80 um
   east zone               767.52 um: drain 141.12, engines 596.16, track output 30.24 um
   channels C1 to C4       216.90, 126.18, 126.18, 65.70 um
   ======================= ==============================================================

Seven macro rows take 1,385 um of height in any outline of this arrangement, so the height cut
falls on the channels, which get 535 um together against release 2.0's 610. The edge strip under
R1 goes (``MACRO_EDGE_CLEARANCE`` = 0): R1 stands on the core's edge with its pins facing C1, and
the clock and reset pins enter the column gap from below. The 5.22 um gaps between back-to-back
rows stay, since the rows sit on the 15.12 um grid that keeps every SRAM's Metal5 straps in phase
with the reserved tracks.

From release 3.1 the die, not the core, is 1.5 times as wide as it is high. The core is derived
from the netlist as above and keeps the south and west margins of every release (15.12 and 15.36
um), since the rows must stay on the 15.12 um grid to keep their phase to the reserved tracks, and
the spare clusters' table is laid out on the core's grid. The die is the largest 1.5:1 outline
whose width is a whole number of sites and whose area is within the die-area goal
(``DIE_AREA_MAX``), and the north and east margins take what is left. The floorplan check holds
the die's aspect to 1.5 within 1e-5.

.. table:: Outline of release 3.1 (floorplan of run r121)

   ======================= ==============================================================
   item                    value
   ======================= ==============================================================
   core                    2,834.40 x 1,890.00 um (5.357 mm2), at x = 15.36 and y = 15.12 um
   die                     2,873.76 x 1,915.84 um, 5,505,664 um2 (90.0% of release 2.0), aspect 1.50000
   margins                 south 15.12, west 15.36, north 10.72, east 24.00 um
   cells, padding, macros  1.741, 0.121 and 2.101 mm2, 0.740 of the core
   west zone               414.72 um
   macro zone              1,648.96 um from x = 430.08 um, column gap 80 um
   east zone               770.40 um: drain 149.76, engines 590.40, track output 30.24 um
   channels C1 to C4       216.90, 126.18, 126.18, 65.70 um
   ======================= ==============================================================

Release 3.0's die, 2,865.60 x 1,920.24 um, was 1.4923 times as wide as it was high, because its
core was sized at 1.5 and the same margin was added on every side. A 1.5:1 die of that height
with all four margins would be 2,880.36 um wide, 5,530,982 um2, over the goal. The north margin
therefore shrinks to 10.72 um. With 5.28 um there (the die's height cut to 1.5:1 on release 3.0's
width), the global routes left 44 gcell edges over at the column gap's north end, where C4's wires
cross the gap (run r110).

Channel budget
~~~~~~~~~~~~~~

The channels are sized by the wires that must run along them, and C1 takes the height that is
left. ``make channel-budget`` counts the nets between units in the netlist, followed through the
synthesis buffers that placement removes (2,240 nets in 95 pairs of units), sends each pair's nets
along the shortest way through the channels, the column gap, the side zones and the Metal5 over
the macro rows, and sets them against the tracks that each cross-section keeps after the supply
straps, the reserved Metal5 tracks and the global router's reserve. The main flows are:

.. table:: Nets between units that the channels carry (floorplan of layout r78)

   ============================== ========== ===================================================
   from and to                    nets       way
   ============================== ========== ===================================================
   segment path to map            275        west zone
   each slice to the drain        120 to 129 along its channel to the east zone
   slice 0 to slices 1 to 3       29 to 50   along C2 (the read and add stages' terms)
   drain to each engine           207 to 208 east zone
   drain and engines to track out 65 to 108  east zone
   ============================== ========== ===================================================

A unit's region is cut into pieces, a net starts in the quarter of its driver's region nearest
its loads, the loads are spread over their own regions, and a net counts once at each
cross-section that it crosses. These rules were fitted to the global route of layout r78. The
first model placed each unit at one point and counted a net once for every unit that it loads, so
it sent 338 nets up the column gap between C2 and R4, where the router carried 94 on 201 tracks
without an edge over. Most of the difference was the map's cells that feed slices 2 to 4, which
placement puts in the map's west-zone flank and the router takes up the west zone, and nets behind
synthesis buffers, counted from the buffer's unit. On r78 the corrected model gives 98 nets at
that cut against the router's 83 between units and in the trees, and 0.95 to 1.18 of the router's
count at every cut of the column gap. At the C4 mouths and the west mouths of C2 and C3 it gives
only 0.4 to 0.7 of it, so a floorplan holds those mouths to about half the ratio of the others.

A channel cross-section of 126 um keeps 570 usable tracks on Metal1, Metal3 and Metal5, and the
busiest channel mouth (C3 east into the east zone) carries 301 of the counted nets, 0.53 of them,
which leaves the rest for the slices' own wires and the SRAM pins. The SRAMs' pin strips hold 141
signal pins each against 67 to 69 tracks along a 15 um strip, so the pins are reached on the
vertical layers and the strip must not hold other cells' wires. The SRAM clock balance below
therefore stands outside it. The report names every cross-section.

Heights were tried before they were fixed, each judged at placement or global route: C2 and C3
at 111 um (run r35) overflowed along both channels in the placement's congestion map, at 96 um
(runs r36, r37) global routing left 3,309 and 591 gcell edges over capacity, mostly in C2 and C3
and at their mouths on the column gap, and at 126 um (run r38 on) the channels were clear. C4,
at the north edge, carries only slice 4 and its wires to the drain, and 66 um served.

Unit regions
~~~~~~~~~~~~

Every unit has a region of its own, along the data flow from west to east: the segment path at
the west edge, the map and link logic in C1 between its four banks with the rest of it in the
west zone's flank of the bank rows beside the segment path, each accumulation slice in its channel
between its A and B macros, the drain in a column between the tables and the engines, the five
engines in bands beside the drain, the track output at the east edge, and the AHB registers with
the crossings in the south-west corner, next to their pins. ``flow/units.tcl`` gives each cell
its unit: by name, and an unnamed cell by the first named register or macro that it feeds. The
accumulation's read and add stages carry each sum's terms to the slice that holds the sum, so
they go by connection too and join their slices. Synthesis shares some decode logic between the
five engines; a cell that feeds more than one engine joins the drain, since in one engine's band
its wires to the other four crossed the bands and overflowed (run r38).

.. table:: Unit regions (floorplan of run r45; area with padding)

   ============== ================== ================== ============== ================================================================
   unit           area um2           region um2         density        region
   ============== ================== ================== ============== ================================================================
   AHB, crossings 68,454             102,722            0.666          west zone, south edge
   map and link   366,817            548,181            0.669          C1, and the west zone from y = 260.8 to 786.2 um
   segment path   314,058            467,781            0.671          west zone above the map's flank
   slice 0        33,318             90,683             0.367          C2 west
   slice 1        29,277             90,721             0.323          C2 east
   slice 2        29,159             90,683             0.322          C3 west
   slice 3        32,191             90,721             0.355          C3 east
   slice 4        24,035             97,170             0.247          C4, both columns
   drain          178,568            266,717            0.670          column x = 2,082.72 to 2,223.84 um, full height
   engine 0 to 4  151,334 to 152,626 223,095 to 229,855 0.661 to 0.680 bands of 378 um from south to north, x = 2,223.84 to 2,820.00 um
   track output   27,726             57,154             0.485          east edge strip, 30.24 um
   ============== ================== ================== ============== ================================================================

The column gap's column across C1 and C4 belongs to no unit. Global placement keeps each unit's
netlist cells inside its region; the regions are lifted before legalization, so that the cells
that the flow adds (port, repair, tree and tie cells) go where their wires run. The unit report
(``make unit-report``) gives for every unit the share of its netlist cells' area inside its region
and the box of those cells, and the floorplan check fails below a share of 0.95. It also gives the
distance from each bank's and table's read-data capture registers to their pins, which the check
holds within 65 um: the flop's centre stands about 10 um off the pin edge, the 16.8 um flops are
wider than the 11.24 um pin pitch, so legalization moves them up to two flops' width along the
row, and the pins at a macro's end by the column gap have no cells within the 20 um gap mouth.

Pins
~~~~

The pins keep release 2.0's edges and order, set along the new outline to face their units: the
segment pins over the segment path's region of the west edge, the track pins spread over the east
edge in proportion, the AHB pins at release 2.0's places in the south-west corner, the core clock
and reset pins at their offsets from the column gap's west side, where the clock trunk starts,
and the scan pins scaled with the width. ``make lef-pins`` holds the abstract to release 2.0's pin
names, directions, layers, edges and order along each edge (``views/release_2.0/csl.lef``).

SRAM clocks
~~~~~~~~~~~

The read path from a bank or table to its capture register is 6.4 to 6.6 ns of the macro's
clock-to-output at the slow corner, and its only freedom is the SRAM clock's arrival against the
capture registers. An SRAM clock that arrives d ns before its capture registers gives the read
path d ns and takes d ns from the SRAM inputs' setup, which has several nanoseconds to spare, and
adds d ns to their hold, whose requirement of 0.85 to 1.05 ns at slow binds. The SRAM clock pins
count in the core clock's 0.6 ns spread, so d is bounded by the spread's room: the tree builder
clocks each SRAM about 0.33 ns early, and ``flow/cts.tcl`` brings it to within 0.05 ns of its
capture registers with up to six buffers. Release 2.0 set those buffers two to three rows off the
macro's pin edge, next to ``A_CLK`` in the densest group of the pin row, where its last five gcell
edges over capacity were. Release 3.0 sets them 30 um off the edge (``CTS_SRAM_BALANCE_OFFSET``),
beyond the capture registers, so that one leaf wire crosses the pin strip to each clock pin.

Clock budget
~~~~~~~~~~~~

The spread from the earliest early to the latest late arrival is about the tree's own skew plus a
tenth of the insertion, through the 5% derates. With insertion up to 2.9 ns the tree's own skew
may be 0.31 ns at most. Routing added 0.25 to 0.4 ns to the builder's skew on this outline (run
r41: 0.16 ns estimated, 0.58 ns routed, 0.27 ns after the ECO stage evened the routed tree out),
so the builder's bound is 0.15 ns, and a sink cluster spans at most 150 um
(``CTS_CLUSTER_DIAMETER``): most registers sit behind clock gates, so the ungated tree's sinks are
mostly gates spread over the die, and unbounded clusters joined gates 1,000 um apart on one leaf
wire, whose far pins broke the 0.5 ns clock slew limit (run r41).

Spare reach bounds
~~~~~~~~~~~~~~~~~~

The bounds follow from the floorplan and the spare plan's rules: tiles of 200 um, clusters 50 um
clear of the channels C2 and C3 and of the keep-outs, and 130 um clear of a keep-out's corner.

- Outside C2 and C3 a cell lies within half a tile's diagonal (141 um) of its tile's cluster,
  which the corner rule may move 130 um further: 271 um, bound 300 um.
- A cell in C2 or C3 reaches a cluster at one of its channel's ends. The worst lies at the inner
  end, by the column gap, whose nearest clusters are in C1 or C4: half the channel (63 um), two
  macro rows and their gap (393 um), the corner rule (130 um), half a tile (100 um) and the way
  to the gap's middle (60 um) make 746 um, bound 750 um.
- The ungated flip-flop bound stays at 1,000 um for the plan and 1,100 um for the check. On
  release 3.0's placement the plan reaches every register but one of the accumulation's within
  1,000 um; that one lies 1,043 um from the nearest mark, since the slices span C2 to C4.

Power grid
~~~~~~~~~~

The grid is release 2.0's script on the new outline: Metal5 straps on the reserved tracks' phase,
TopMetal1 straps every 98.4 um with a Metal4 stripe under each, and Metal5 straps across the SRAMs'
supply stripes. The IR run's feed points are where the assumed chip TopMetal2 grid (one VDD and one
VSS strap in every 200 um of height, ``doc/integration.rst``, "Power") crosses the block's
TopMetal1 straps, generated again for the new outline by ``scripts/power_sources.py``.

Routing
~~~~~~~

Detailed routing starts only from global routes with no gcell edge over the global router's
adjusted capacity (``ROUTE_MAX_OVERFLOW`` 0). The last edges over on this outline were in C1
under bank 2's address pins, in the west zone beside the macros, at the segment path's north-west
corner and at the drain's west edge, and a change of placement only
moves the last one or two of them (runs r52 to r69). What leaves the last edge is the route stage
itself. The repairs after the first global route add about 2,200 buffers and resize 6,900 cells,
and the incremental routes that follow keep each route crossing a full edge unless its net
changes. So the route stage then tries a global route laid anew on the repaired placement, with
the nets weighted by their slack on placement estimates as for the stage's first route, and keeps
it only if fewer edges stay over. Later setup repair rounds are kept only if they add no edge. On
release 3.0's placement this took the count from 1 to 0 (run r78), at a cost of about 0.1 ns of
setup on the new routes, which the ECO stage wins back with a setup margin of 0.2 ns.

The route stage also counts, by routing layer, the gcell edges whose usage reaches 90% of the
capacity that the global router routes against, on the global routes that detailed routing starts
from (``make congestion-margin`` reads the same from a saved layout). That capacity is a layer's
tracks less what the blockages and the layer adjustments take, and a clock net with the tree's
non-default rule counts as three tracks. The rows that add the layers of one direction are the ones
that the router's overflow count uses.

.. table:: Routing margin of layout r78 (``make congestion-margin``)

   ============ ========= ============ ============ ======
   direction    edges     90% or more  at capacity  over
   ============ ========= ============ ============ ======
   horizontal   105,602   2,390        463          0
   vertical     65,241    1,224        524          0
   ============ ========= ============ ============ ======

So the zero that detailed routing starts from is one draw of the router, and a change of placement
or repair can put any of these edges over. Taken layer by layer, r78 has one Metal2 edge, at
(432.0, 1317.6) um, that carries a clock root net's three tracks where one is left. The stage's
count, which adds Metal2 and Metal4, does not show it, and detailed routing left no violation
there.

140 MHz grade
=============

The 140 MHz grade is the same block for trigger systems clocked up to 140 MHz (7.142 ns), with the
function, register map, bench, ports, modes and every other limit of release 3.0. What stops
release 3.0 near 129.6 MHz is the 512x64 macro's read: 6.31 to 6.63 ns from clock to read data at
the slow corner, which with the capture register's setup, 0.24 ns of uncertainty and the 5%
derates needs about 7.7 ns whatever the logic does. The kit's 256x64 macro reads in 5.05 to 5.37 ns
from the same tables, so each 512-word memory becomes a pair of them.

Memory pairs
------------

``sram_512x64`` keeps its name and ports and holds two ``RM_IHPSG13_1P_256x64_c2_bm_bist``:
``u_lower`` for words 0 to 255 and ``u_upper`` for words 256 to 511, so the 28 macros are
``u_map_link.u_bank0.u_lower`` to ``u_cand_accum.u_table_b4.u_upper``. The word address's top bit
picks the macro, only that macro is enabled, and the other draws no access. A 2:1 mux joins the
read data. Its select is the read address's top bit, loaded on reads only and held until the next
read, because the units load read and write addresses into one address register on alternate
clocks, and by the clock that captures a read that register already holds the next write's
address. A select taken from the address register would read the other macro's last data, with no
unknown value to show it. So the wrapper carries an assertion, checked in every bench run, that the
read data comes from the macro that was read, and a broken case with the select taken from the
address register must make it fire.

.. table:: Macro timing from the kit's Liberty (run b01)

   ========================================= ================= ================= =================
   item                                      slow, 1.08 V      typical, 1.2 V    fast, 1.32 V
   ========================================= ================= ================= =================
   256x64 clock to read data (ns)            5.047 to 5.374    3.015 to 3.229    1.852 to 1.979
   512x64 clock to read data (ns)            6.313 to 6.630    3.770 to 3.984    2.319 to 2.446
   address setup / hold (ns)                 -0.07 / 1.29      0.06 / 0.93       0.11 / 0.64
   write data setup / hold (ns)              -0.31 / 1.19      -0.08 / 0.75      0.03 / 0.48
   enable and write setup / hold (ns)        0.97 / 0.82       0.69 / 0.66       0.51 / 0.48
   clock pin (fF), least pulse width (ns)    3.8, 0.40         3.8, 0.21         3.9, 0.12
   ========================================= ================= ================= =================

The input checks, the clock pin and the pulse width are the same for both macros, so release 3.0's
input budgets and hold repair carry over. At 7.142 ns and the slow corner, a read through the mux
into a scan flop, with 150 um from each pin to the mux, the uncertainty and the derates, leaves
+0.59 ns, room for about 0.55 ns of logic after the mux. The same read on a 512x64 misses by
0.41 ns. At the fast corner read data arrives at least 1.8 ns after the clock, so it has no hold
risk at capture (run b01).

Recurrences at 7.142 ns
-----------------------

Each recurrence's slot is one read clock and one logic clock. At 7.861 ns the logic clocks had
+0.161 ns (the table add into slice 4's sums, run r45) and +0.229 ns (the map decision into the
write word, run r26), so at 7.142 ns they would miss by about 0.56 and 0.49 ns, while the read
clock keeps about 0.6 ns. The front of each recurrence therefore moves into the read clock, after
the pair mux. Only arms whose selects come from registers join the read data there, so no SRAM
output drives logic whose select depends on read data: in the map the forward register, in the
tables the forward register and a zero for a new candidate. The capture registers and this cone
stand at the pairs.

.. table:: Map recurrence at 7.142 ns

   ====== ===========================================================================
   edge   action for token n
   ====== ===========================================================================
   0      read the four banks
   0 - 1  forward match, the word's flag, the flag window and the range test, formed
          from registers; the forward register or the pair's read data is selected
   1      read word, word flag and open flag captured
   1 - 2  lane select, tag compare, occupancy, every pair of bins compared, one-hot
          winner, candidate, own bin and write word
   2      write word, address and window registered (the forward source), flags set;
          token n+1 reads
   3      own word written
   ====== ===========================================================================

A token dropped for a full table loads the write register but writes nothing, and its bank's
forward source is marked empty, so the next token reads that bank's word from the SRAM.

.. table:: Table recurrence at 7.142 ns (edges of the map schedule)

   ====== ===========================================================================
   edge   action for token n
   ====== ===========================================================================
   3      link token registered in the read stage and the flops beside the tables
   4      read the five slices
   4 - 5  base: zero for a new candidate, else the forward register on a match, else
          the bound table's read data
   5      base registered beside the slices
   5 - 6  base plus the sign-extended terms, count and mask
   6      new entry and forward tag registered; token n+1 reads
   7      entry written
   ====== ===========================================================================

Each table of a slice has a datapath of its own beside its pair: read data after the pair mux,
base, a copy of the token's terms, the add and the sum that is written to that table, so that
nothing but the token's terms and control crosses between a slice's two tables. The datapath of the
table that is not bound holds still. Forwarding takes the bound table's own sum, since a match needs
the same window and so the same table. The drain has a capture register per table, loaded only on
its reads, and a one-bit register of the table it read selects between them.

.. table:: Budgets of the slots' clocks at the slow corner, 7.142 ns

   ============== ======================================================= ==================
   clock          path                                                    budget
   ============== ======================================================= ==================
   map read       clock to read data, pair mux and forward arm, setup,    about 0.7 ns left
                  uncertainty                                             for wire
   map logic      capture to the write word, about 4.0 ns of logic at     one clock
                  synthesis
   table read     clock to read data, pair mux, forward and zero arms,    about 0.5 ns left
                  setup, uncertainty                                      for wire
   table add      base register to the sum register, 33-bit add           one clock
   hold, fast     read paths / new forward arms                           +1.78 / +0.11 ns
   ============== ======================================================= ==================

Floorplan of the 140 MHz grade
------------------------------

Fourteen memories of 191.34 um become 28 macros of 118.78 um, of the same 784.48 um width. The two
macros of a pair face each other across a channel: the lower one MX with its pins north, the upper
one R0 with its pins south. Their address and write data pins then stand at the same places across
the channel and meet by straight vertical wires, and the mux for read bit j stands between the two
``A_DOUT[j]`` pins, which are also at the same x. A band is such a pair of rows with its channel,
and bands stand back to back. The outline was derived on the trial netlist (release 3.0's RTL with
the pair wrapper at 7.142 ns: 1.767 mm2 of cells with scan flops, 0.121 mm2 of padding and
2.609 mm2 of macros), with every arrangement judged at placement (record of runs r79 to r98).

.. table:: Arrangements against the 7 mm2 cap

   ========================== ============================================ =========================
   arrangement                what the outline leaves                      result
   ========================== ============================================ =========================
   two columns, seven bands   1,676 um of macro rows; seven channels of    every channel over along
                              47.5 um at 0.74 and 65 um at the cap         its length (r80); seven
                                                                           channels of 100 um need
                                                                           8.5 mm2
   three columns, five bands  channels of about 165 um at 0.74, but side   engines in the channels
                              zones of 509 um for 2.0 mm2 of compact       overflow at the gap mouths
                              units (segment path, AHB, drain, engines)    (r79); in the east zone
                                                                           they fit only at 0.66, on
                                                                           6.98 mm2 (r82)
   six bands in two columns,  the third column's four upper slots join     0.72: engines at 0.76 to
   two pairs in the third     the east zone for the drain and engines      0.82, over (r84, r96);
                                                                           0.70: 582 to 718 edges
                                                                           (r95, r97)
   ========================== ============================================ =========================

So the grade starts at 0.70, with the padding counted, in place of release 3.0's 0.74, because no
arrangement of 28 macros at 0.74 gives channels that route. The core is fixed from the trial
netlist at 0.70, so that later RTL changes keep the die: 3,101.28 x 2,071.44 um, and the die is
3,132.00 x 2,101.68 um, 6,582,460 um2. That area, rounded up to 6,585,000 um2, is the grade's die
goal.

.. table:: Arrangement of the 140 MHz grade (floorplan of run r99, the fixed core on the RTL of r97)

   ================== ===========================================================================
   item               value
   ================== ===========================================================================
   west zone          396 um: AHB and crossings at the south edge, the map's flank, the segment
                      path
   macro columns      at x = 411.84, 1,276.32 and 2,140.80 um, gaps of 80 um
   bands 1 and 2      the map's pairs, banks 0 and 1 in band 1, banks 2 and 3 in band 2; the
                      map's channels start at 0.45 and the rest of the map goes to the flank;
                      slice 4's pairs stacked in the east column (A4 in band 1, B4 in band 2)
   bands 3 to 6       slice i's table A pair in the west column and table B pair in the middle
                      column of band i + 3, its logic in that channel
   channels           92.90, 183.62, 92.90, 77.78, 92.90 and 92.90 um (band 2's channel twice
                      the others, the rest rounded to the 15.12 um grid of the macro rows)
   east area          the east column above band 2 and the east zone: the drain at the area's
                      west side, the engines in bands by area, the track output at the east edge
   ================== ===========================================================================

The channel budget does not size this floorplan. Corrected against release 3.0's global route and
extended to these arrangements, it ranks the trials differently from the placement map (rank
correlation -0.08 over fourteen trials), because in thirteen of them 70 to 92% of the nets on the
edges over capacity run inside one unit, mostly the map, and the model counts only nets between
units. Where both
agree is the gap between the middle and east columns at band 2, where the slices and the map climb
to the drain: the model puts 238 to 259 nets on its 206 tracks.

The first global route of this arrangement (run r100, with the clock tree built) left 565 gcell
edges over capacity, by 1,504 tracks, all horizontal and all in the slices' channels at the gap
between the west and middle columns, the worst in band 4's 77.8 um channel. The nets on them are
the slices' base, sum and capture registers: each slice has one datapath for both tables, and its
table A and table B pairs stand 864 um apart on either side of the gap, so the whole datapath
crosses the gap's mouth. The gap between the middle and east columns, which the channel budget
flagged, had one edge over. So each table of a slice got a datapath of its own beside its pair
(see "Recurrences at 7.142 ns"), 2.6% more cells: the global route then left 198 edges (run
r102), mostly both tables' capture registers running to the drain, whose table select had joined
the drain's region. With that select in the slice's region, beside its capture registers, 11 edges
were left (r103), and placement ended at +0.194 ns under ideal clocks.

The spare clusters are planned again on a placement of this floorplan without them, and they are
only legalized into the placement: with placement going on around the fixed clusters, as in
release 3.0, the global route left 209 edges over in the column gaps beside the map (r104),
against 6 with the clusters only legalized in (r107). Taken through detailed routing with those
six edges allowed for the run, r107 had no router violation and ended the ECO stage at -0.057 ns of
setup at the slow corner, but its clock insertion (3.767 ns) and spread (0.666 ns) are over their
limits, with the tree builder four levels deeper than on release 3.0's outline.

RTL freeze and change history
=============================

The RTL of releases 1.0 to 1.2 was frozen at commit 4a78f36. The last change before it packed the
per-slice table strobes of ``cand_accum`` into vectors, so that bit i is slice i under every
tool's naming: the sign-off's RTL reader had numbered the elements of those one-bit arrays in
reverse, and its comparison with the netlist failed on them (run s01). Release 1.3 kept that RTL
and made its one change as a patch applied to a copy (the table-full flag, see "Track stream").

The freeze of the 1.x releases ends with release 2.0, a new set of base layers. Every RTL change
from then on names its reason, in the power breakdown (see "Power") or in a failing test, and is
listed here.

.. table:: RTL changes after the freeze

   ======= ============================================================ =========================
   release change                                                       reason
   ======= ============================================================ =========================
   2.0     release 1.3's table-full flag (marker bit 43), its four      release 1.3's function,
           flag registers in the marker queue and the ID 0x43534C32     now in the RTL itself
           folded into the RTL, model and bench as they are
   2.0     clock gates in front of the enable-loaded registers of       register clock power
           seg_in, seg_fit, map_link, cand_accum, refit_drain and       (see "Power")
           trk_out (see "Clock gates"), function unchanged
   3.1     drain close queue of three entries, each with a 64-bit count a full queue overwrote its
           of the dropped windows after it (see "Drain and refit")      head record, so windows
                                                                        were lost or reordered
   3.1     read-ahead buffer of max(ENGINES, 4) entries                 skipped entries were read
                                                                        slower than one a clock
                                                                        with 2 or 3 engines
   3.1     WINDOWS_DROPPED counts resync drops                          they went uncounted,
                                                                        against the register map
   3.1     STATUS[0] also reads a configuration write of the previous   it read 0 before the write
           beat                                                         had reached the crossing
   ======= ============================================================ =========================

Sizing
======

``ENGINES`` sets the size: planned 4, accepted 2 to 5. Each engine came out at about 9,800
synthesized cells (0.145 mm2), far below the plan's estimate, so the block is smaller than planned
at every engine count.

.. table:: Trial synthesis at the slow corner (runs r01 and r03)

   ========= ======================= ============= ==========================
   ENGINES   synthesized cells       registers     placed instances
   ========= ======================= ============= ==========================
   2         70,162                  10,701        not placed
   4         89,827                  13,432        101,341
   5         99,537                  14,800        111,646
   ========= ======================= ============= ==========================

``ENGINES`` = 5 was chosen. It comes nearest to the 114,000 placed instances (111,646 after
placement, before the clock tree and hold repair add their buffers), the die of 6.12 mm2 stays
under the 7 mm2 cap, and the fifth engine widens the drain's margin on back-to-back windows.

Spare cells
===========

Release 1.2 carries spare cells in its base layers, so that a late fix after the base masks are
made changes only metal and via masks (see the integration notes, "Spare cells and metal-only
changes"). The spares are made by the placement stage after global placement
(``flow/spares.tcl``), from two committed tables: the kinds of a cluster (``flow/spare_kinds.tsv``)
and the places of the clusters, each with the clock of its flip-flops and the unit it serves
(``flow/spare_clusters.tsv``, generated by ``scripts/spare_plan.py`` from a placed layout;
``make spare-plan``).

Kinds
-----

A late fix is most often a missing inversion, a gate added to a condition, a changed select, a
flipped compare bit, a long or heavy net to split or drive, or a register stage. The kinds follow
that list and the functions that the block's netlist uses most. In the synthesized netlist (99,606
cells): and-or-invert with two pairs 15,131 (15.2%, synthesis maps the muxes of the tables and the
engines to it), flip-flops 14,800, inverters 14,362 (14.4%), two-input NAND 9,252 (9.3%),
or-and-invert 9,018 (9.1%), two-input NOR 4,901, and-or-invert 4,338, XNOR and XOR 5,740 together.
The two-input mux is used 30 times, but one spare mux stands in for an and-or-invert and its
inverters in a changed select.

.. table:: One cluster (``flow/spare_kinds.tsv``)

   ======== ====================== ====== ===================================================
   kind     cell                   count  why
   ======== ====================== ====== ===================================================
   inv      ``sg13g2_inv_2``       2      inversions; a pair makes a buffer
   nand2    ``sg13g2_nand2_1``     2      the block's most used two-input gate
   nor2     ``sg13g2_nor2_1``      1      two-input NOR
   aoi21    ``sg13g2_a21oi_1``     1      and-or-invert
   aoi22    ``sg13g2_a22oi_1``     1      the block's most used cell: a select of two
   oai21    ``sg13g2_o21ai_1``     1      or-and-invert, the block's fourth cell
   mux2     ``sg13g2_mux2_1``      1      a changed select in one cell
   xor2     ``sg13g2_xor2_1``      1      compares and parity
   xnor2    ``sg13g2_xnor2_1``     1      compares and adder bits
   buf8     ``sg13g2_buf_8``       1      drives a long net or splits a heavy one
   buf2     ``sg13g2_buf_2``       1      a buffer, or delay on a path short of hold
   dff      ``sg13g2_sdfrbpq_1``   2      the block's flip-flop: scan, with reset
   tie      ``sg13g2_tielo``,      5, 2   tie cells of the cluster, eight inputs each at most
            ``sg13g2_tiehi``
   ======== ====================== ====== ===================================================

A cluster holds 15 spare cells and 7 tie cells, 22 in all, in three neighbouring rows.

Count and places
----------------

The standard-cell area is cut into tiles of about 200 um (15 by 10 over the die). A tile with at
least 20 cells gets one cluster for every 1,200 cells it holds, rounded up, so the clusters lie on
a grid and are denser where the logic is dense: two in the tiles of the refit engines, map and
link and the candidate accumulation, one in the sparser ones. Each sits at the centre of the cells
it serves. No cluster goes into the channels C2 and C3 between the SRAM rows, whose global routes
overflowed in runs r08 to r16, nor within 50 um of them or of an SRAM keep-out, nor within 130 um
of a keep-out's corner, where the wires into the SRAM pins turn round the rows (with clusters there
the first global route overflowed at the corner below bank 2, runs r17 and r18). C1, the 292 um
channel between the map banks that holds the map and link logic, is logic area and gets clusters
50 um clear of its SRAM rows.

The table from release 1.1's placement has 127 clusters: 1,905 spare cells and 889 tie cells,
2,794 cells, 2.5% of the 112,294 placed instances of release 1.1 (1.7% for the spare cells alone).

The bound: every standard cell outside C2 and C3 has a spare of each kind within 300 um
(Manhattan, between cell centres). The 10,085 cells in C2 and C3 (candidate accumulation and drain
logic) have one within 700 um, at the channels' ends; a fix there takes a spare from the end of its
channel and drives the way back with the strong buffer. ``scripts/spare_reach.py``
(``make spare-reach``) measures, unit by unit, the farthest cell from the nearest spare of each
kind on the final layout against both bounds, and that every cluster holds every kind.

Connection
----------

Every input of a spare is tied through a tie cell of its cluster, which sits in the same row
beside the cells it ties and drives eight inputs at most (the fanout limit). Freeing an input is
a metal change: the wire to the tie cell goes, a wire to the new net comes. Outputs are open. The
spares, their tie cells and the tie nets are dont_touch, and the spares are FIRM from the moment
they are made, so no repair sizes, buffers, moves or removes them in placement, the clock tree,
routing, the repairs or the ECO stage. Placement then goes on from the cells' places with the
clusters fixed in them, so that the routability-driven placer makes room round them
(``SPARE_INCREMENTAL_PLACE``).

Flip-flops
----------

The spare flip-flops are the block's own scan flop with reset. Their clock pins hang on the core
clock as sinks of the tree, connected before the tree is built, so each is balanced with the
registers round it. A spare flip-flop used by a change thus needs no clock wire and leaves the tree
as it is. A change that needs another clock reconnects its clock pin to a leaf net of that clock,
which changes the tree (the sign-off's frozen check then lists clock_tree as an exception, with its
reason). Tied off instead, their clock pins would be unclocked register pins, which the sign-off's
check of the constraints does not accept. The spare flip-flops count in the core clock's skew and
insertion delay.

The clock of a cluster's flip-flops is given in its row of the table:

.. table:: Clock of the spare flip-flops (``flow/spare_clusters.tsv``)

   ========= ==================================================================================
   clock     clock pins on
   ========= ==================================================================================
   nearest   the clock net of the nearest core-clock register of the unit that the cluster
             serves, which is a clock gate's output where that register is gated
   ungated   the core clock port's net, the ungated root of the tree
   ========= ==================================================================================

Most clusters are ``nearest``, so their flip-flops join a gated branch of their own unit and run
with its gating. A few per unit are ``ungated``, for a fix that needs a register on the
always-running clock. The reason for so few is the clock budget. The specification allows 0.6 ns
of skew and 3.0 ns of insertion delay, and release 1.3 stands at 0.563 and 2.350 ns. Release 2.0
gates most registers of every unit, so few sinks are left on the ungated tree, and a spare
flip-flop there far from them pulls an ungated branch out to it. In run r17, with every spare
flip-flop on the port's net, those in the gated engine zone, up to 630 um from any ungated
register, made the whole tree 0.3 ns later.

``scripts/spare_plan.py`` marks the ungated clusters from the ungated registers of the placed
layout (those clocked straight from the port's net, before the tree):

- A unit's first mark is the cluster nearest the densest group of its ungated registers (the most
  of them within 100 um of one another), among the clusters within 150 um of one of them.
- A unit that its first mark leaves with a core-clock register beyond the reach bound below gets a
  second, the cluster within 150 um of its ungated registers that brings its farthest register
  nearest. A small unit, such as the segment input or the track output, keeps one.
- A unit with no ungated register takes the ungated registers nearest its own.

The units are those of the block's hierarchy: the segment input, the segment fit, the map and link,
the candidate accumulation, the refit drain, each refit engine, the track output, and the AHB
registers with the crossings and the reset synchronizer as one unit.

The reach bound is 1,000 um: every core-clock register of a unit must have a spare flip-flop on
the ungated clock within that distance. Two points per unit cannot do much better, because the
units are long. The segment fit spans about 990 by 1,700 um of the west zone, which two points cover
within about 920 um at best, and the registers in the middle of C2 and C3 are about 680 um from
the nearest cluster of any kind. On a placement of release 1.3's function on the present floorplan
the rule marks 19 clusters (38 flip-flops, against 14,585 core-clock registers), and the marked
flip-flops alone reach every register within 934 um on the final layout (a register of the
candidate accumulation in C2). ``nearest`` flip-flops whose nearest register is ungated count
too, but after release 2.0's gating few of them will be.

``scripts/spare_reach.py`` traces the clock pin of every spare flip-flop on the final layout
through the tree's buffers to the port or to a clock gate, and fails where:

- a flip-flop of an ``ungated`` cluster is behind a gate;
- a flip-flop of a ``nearest`` cluster is behind a gate that clocks no register of its unit;
- a flip-flop on the ungated clock lies more than 200 um from an ungated register (the plan's
  150 um, with room for the moves after the clusters are made);
- a core-clock register lies more than 1,000 um from the nearest spare flip-flop on the ungated
  clock.

Their reset pins are tied high, so they never reset and a change can use one as a plain register.
A change that needs the core reset connects the pin to a leaf net of the core reset tree; the
sign-off then times its recovery and removal like any other.

Their data, scan data and scan enable pins are tied low and they are on no scan chain: the chains
keep their members and order, and the tester sees no spare. A spare flip-flop that a change uses
is not scanned unless the same change also threads it into a chain (scan enable to ``scan_en``,
scan data from a chain link, its output on to the next), which changes that chain's length and the
test patterns. The spares' own faults are untestable, since every input is tied.

Power
=====

Release 1.3 draws 158.74 mW on the bench's workload at the typical corner (sign-off run s12).
Release 2.0 must draw at most 142.8 mW, 10% less, on the same workload, corner, period,
extraction and activity source. The figure is the sign-off's ``power_mw``, and the goal stands in
``signoff/csl.toml`` as a target of this release. Glitches are not in that figure (the activity
is zero-delay), so no measure is credited for them.

Where the power goes
--------------------

The breakdown of run s12 (run p01, ``make power-breakdown``) puts 65.9 mW in the SRAMs, 39.4 mW
on register clock pins, 27.7 mW in combinational cells, 15.3 mW in the clock tree and 10.4 mW in
register data. Of the clock-pin power, 31.1 mW is on registers with an ungated clock, and 24.3 mW
of that (4,818 flops) is on registers clocked every cycle whose output changes in under a fifth
of the cycles. ``u_map_link`` has no clock gate: its 2,048 flags alone take 10.5 mW and change in
0.02% of the cycles. The pipeline registers of the fit, the map and the accumulate stages hold
their value unless a token is in the stage, which is at most every other clock.

The SRAM figure is taken from independent pin duties, so it is read beside a count of real
accesses. Each map bank is read once per segment (3,584 reads, against 3,585 cycles with ``seg_valid``
high), each table written once per segment of the windows it holds, and table reads serve the accumulate and the drain. No access was
found whose data goes unused, so no SRAM measure is planned, and no measure changes the level of
an SRAM input while the macro is disabled.

Measures
--------

The measures are made in this order. The savings are predicted from run p01.

.. table:: Power measures of release 2.0

   === ============================== ==================== =========== ===========================
   #   measure                        units                predicted   cost
   === ============================== ==================== =========== ===========================
   1   clock gates on registers that  ``u_map_link``,      18 to 22 mW about 100 gate cells; one
       load on an enable but are      ``u_seg_fit``,                   more level on their
       clocked every cycle            ``u_seg_in``,                    branches; an assertion and
                                      ``u_cand_accum``,                a proof per gate
                                      ``u_refit_drain``,
                                      ``u_trk_out``
   2   spare flip-flops on the        spare clusters       0.3 mW      ungated spares only at
       ungated clock only near                                         fixed points per unit
       ungated registers
   3   wider gap between the SRAM     floorplan            none        40 um of the east zone
       columns (80 um)                                                 (its start density 0.60
                                                                       to 0.62)
   4   unit regions along the data    floorplan            2 to 4 mW   placement freedom; taken
       flow, sizing recovery                               (wires)     only if 1 to 3 fall short
   === ============================== ==================== =========== ===========================

Measure 1 keeps the function exactly. Every register keeps its release 1.3 next-state logic,
including its own enable, and only its clock changes to a gated clock whose enable is true in
every cycle in which that logic could change the register. The gate is the block's own wrapper
(``clock_gate``), which scan shift forces open through its test enable, as it does for the gates
of the engines and the table slices. The prediction counts the flags at their write rate (10.4
mW), the pipeline registers at the token rate of the workload (about half their clock-pin power,
6 to 7 mW), the drain queue (1.6 mW) and the clock tree's leaf buffers below the new gates (2 to
3 mW), less the gates themselves.

Measure 3 is not a power measure. Release 1.2's first global routes overflowed 31 gcell edges in
the 40 um gap between the SRAM columns, where the gated trees' trunks of the table slices and the
drain cross from one channel to the next on Metal4. Release 2.0 gates more registers in those
channels, so the gap is widened at its cause, and detailed routing starts only with no overflow.

Clock budget
------------

The core clock may spread 0.6 ns from the earliest early to the latest late arrival, with at most
3.0 ns of insertion. With 5% OCV on the clock path, the spread is about the tree's own skew plus
a tenth of the insertion. Release 1.3 stands at 0.304 ns of skew and 2.350 ns of insertion, 0.563
ns of spread. Release 2.0 keeps 0.05 ns of the limit, so with an insertion of 2.35 ns the tree's
own skew may be at most 0.31 ns, and every 0.1 ns less insertion frees 0.01 ns.

A clock gate adds one cell to its branch (``sg13g2_slgcp_1``, about 0.25 ns at slow). The
engines, the table slices and the drain's slots already sit one gate deep, so the tree is
already balanced round one gate level. The new gates add no level but move about 4,800 sinks
from ungated to gated branches, so fewer ungated sinks are left to set the early arrivals. Run
r17 found that spare flip-flops on the ungated clock far from ungated registers made the whole
tree 0.3 ns later. In release 2.0 the spare flip-flops hang on the ungated clock only in a few
clusters per unit next to that unit's ungated registers, and the rest on their unit's gated
branches (see "Spare cells"). The tree builder keeps its skew bound of 0.25 ns, which leaves
0.06 ns of the budget for routing.
