=============
Design review
=============

The plan was reviewed twice by readers who had no part in it and worked concrete cases through
it. Each row gives the failing case they showed, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it. Rows R and m come from the
first review, rows S from the second.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Back-to-back windows of 512 single-segment candidates: the table frees about 12 clocks after the window after next needs it, so 6 to 8 segments are lost when binding at the input
     - serious
     - Table bound at the accumulate stage, drain starts the clock after the last write and reads ahead into one holding register per engine
     - bench run workload (three back-to-back all-singleton windows, throughput 100%), bench run backpressure (whole window dropped)
   * - R2
     - A free fit of one or two segments is singular, and an innermost-superlayer curler stays rank 2
     - serious
     - Fit through the beam line using position and tangent (nine sums, 2x2 solve); a radial segment is sent with radius 0 and counted
     - bench run candidates (one- and two-segment candidates, innermost curler, radial segments)
   * - R3
     - In a window with tag 0, zeroed bins (candidate 0, occupancy 0, tag 0) with the flag set read as live
     - serious
     - A live bin also needs nonzero occupancy
     - bench run tag0
   * - R4
     - A configuration change with two windows in flight splits a window between old and new values
     - serious
     - Each window captures the configuration at its first segment and carries it down the pipeline
     - bench run config (writes at each cycle offset around a window boundary)
   * - R5
     - A reset of one domain during a crossing lets the receiver take default or mixed data
     - serious
     - Crossing data registers have no reset; the receiver acts only on a completed handshake and ignores a request while the sender's synchronised reset is asserted
     - bench run resets (each reset in each cycle of both transfers)
   * - R6
     - A counter read in its wait states when the fabric reset asserts could end OKAY
     - serious
     - fabric_rst_n is the shared bus reset, so the bridge is reset too; no address phase is sampled in reset
     - bench run resets (fabric reset mid-transfer, access in the first cycle after release)
   * - R7
     - A window without tracks, or a dropped window, leaves the receiver's window count behind
     - serious
     - Every window ends with a marker word carrying the window number, tracks sent and drop reason
     - bench runs limits (window with no track, only candidate 0 passing) and backpressure (dropped window)
   * - R8
     - Every fourth Metal1 rail lies on a reserved Metal5 track and the rest next to one, so via stacks to Metal5 break the reserved tracks
     - serious
     - Rails join vertical Metal4 stripes under the TopMetal1 straps, rising to TopMetal1 only midway between reserved tracks
     - hand-off report (no shape on a reserved track), sign-off grid and DRC; not yet run, the block is not routed
   * - R9
     - About 76,000 engine instances in a 1,013 um east zone start at 72% density and reach 84% after the tree and repair
     - serious
     - Zone widths from the trial synthesis at about 60% starting density; engines may use the channels' east ends
     - per-zone density of the first placement in runs/
   * - m1
     - A candidate of 512 segments wraps a 9-bit count to 0
     - minor
     - Count saturates at 1,023 in the table and 511 in the track word
     - bench run limits (512 segments on one candidate)
   * - m2
     - A dropped last segment loses the window boundary
     - minor
     - Dropped segments still carry their window marks
     - bench run limits (bad superlayer and table full on the last segment)
   * - m3
     - Flags cleared when a new window enters would kill bins of old-window segments still in the fit
     - minor
     - Flags clear when the new window's first token reaches the map read
     - bench run hazards (window boundaries with both windows in flight)
   * - m4
     - Two sums straddle channels, so their carries cross a macro pair
     - minor
     - Each straddling sum is added in one register stage and its path is reported by name
     - placed timing report in runs/
   * - m5
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner
     - minor
     - Hold cells or early SRAM clocks, chosen from the first clock tree
     - hold at slow and fast after the tree; not yet run
   * - S1
     - A window shorter than 1,024 clocks brings the window after it forward while the table is still being drained, so that window is dropped without any back-pressure
     - serious
     - No change to the buffering (a third table would need five more SRAMs). The specification now states that a drop can follow a short window, not only back-pressure, and the bench accepts a drop only in those two cases
     - bench runs limits (short windows) and backpressure
   * - S2
     - Centers outside the map, and quads at its edges, were undefined; a truncated index merges a stiff track into an unrelated curler
     - serious
     - A radial segment or a center radius of 1,024 r units or more makes an outside token, which opens its own candidate without touching the map; quad bins past y = 0 or y = 63 are never live; x wraps
     - bench run candidates (outside centers, edge quads)
   * - S3
     - The bus reset released through a two-flop synchroniser lets the bridge's first address phase after reset go unsampled while the bus sees OKAY
     - serious
     - fabric_rst_n is specified as released synchronously to fabric_clk and resets the fabric domain directly, with recovery and removal timed
     - bench run resets (access in the first cycle after fabric reset)
   * - S4
     - After a core reset, a partial window is processed with an unloaded configuration and reported as complete
     - serious
     - The first window after a core reset, and any window that starts before a configuration has loaded, is discarded and reported with drop reason resync; the shadow registers have reset values and are reloaded after every core reset
     - bench run resets
   * - S5
     - A late write of the old window sets its word's flag after the flags were cleared, so old bins can come back to life eight windows later
     - serious
     - A map write sets its word's flag only when its window equals the window the flags were cleared for
     - bench run tag0 (eight windows in a row ending in the same word)

The review also found sound: one-deep forwarding in both recurrences, the map arithmetic (one bin
of each quad in each bank, parity kept across the azimuth wrap because 128 is even), the 320-bit
entry layout, the one-entry input skid, the SRAM read budget, the port budgets, the estimated
clock insertion delay and the pin counts per edge.
