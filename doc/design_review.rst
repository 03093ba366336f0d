=============
Design review
=============

The plan was reviewed twice by readers who had no part in it and worked concrete cases through
it. Each row gives the failing case they showed, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it. Rows R and m come from the
first review, rows S from the second.

Every bench run named below passed in the whole sign-off runs s06, s08 and s10, on the RTL and, through the
sign-off's gate-level simulation, on the synthesized and the routed netlists from four start
states each. The figures in brackets are the bench's own counts from run s06.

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
     - bench run workload (seven back-to-back windows, three of them all singletons, 1,622 of 1,622 tracks delivered, throughput 100%), bench run backpressure (4 windows dropped busy while the stream was stopped)
   * - R2
     - A free fit of one or two segments is singular, and an innermost-superlayer curler stays rank 2
     - serious
     - Fit through the beam line using position and tangent (nine sums, 2x2 solve); a radial segment is sent with radius 0 and counted
     - bench run candidates (one- and two-segment candidates, innermost curler, radial segments, 7 windows checked)
   * - R3
     - In a window with tag 0, zeroed bins (candidate 0, occupancy 0, tag 0) with the flag set read as live
     - serious
     - A live bin also needs nonzero occupancy
     - bench run tag0 (530 windows checked)
   * - R4
     - A configuration change with two windows in flight splits a window between old and new values
     - serious
     - Each window captures the configuration at its first segment and carries it down the pipeline
     - bench run config (writes landing from eight fabric cycles before to eight after a window boundary, 35 windows checked, 5 of them on the newer configuration)
   * - R5
     - A reset of one domain during a crossing lets the receiver take default or mixed data
     - serious
     - Crossing data registers have no reset; the receiver acts only on a completed handshake and ignores a request while the sender's synchronised reset is asserted
     - bench run resets (each reset alone and both together in mid-traffic, and in each cycle of a configuration transfer and of a counter snapshot, 150 windows checked)
   * - R6
     - A counter read in its wait states when the fabric reset asserts could end OKAY
     - serious
     - fabric_rst_n is the shared bus reset, so the bridge is reset too; no address phase is sampled in reset
     - bench run resets (fabric reset mid-transfer, access in the first cycle after release), bench run ahb (counter read during a core reset)
   * - R7
     - A window without tracks, or a dropped window, leaves the receiver's window count behind
     - serious
     - Every window ends with a marker word carrying the window number, tracks sent and drop reason
     - bench runs limits (window with no track, only candidate 0 passing, 27 windows checked) and backpressure (dropped windows)
   * - R8
     - Every fourth Metal1 rail lies on a reserved Metal5 track and the rest next to one, so via stacks to Metal5 break the reserved tracks
     - serious
     - Rails join vertical Metal4 stripes under the TopMetal1 straps, rising to TopMetal1 only midway between reserved tracks
     - hand-off report on the final layout of run r26 (0 of 88,497 Metal5 shapes, grid shapes included, on the 1,207 reserved tracks), sign-off run s10 (both supplies fed with no pin or shape cut off, 0 DRC markers under the main rules, static IR drop 0.152% at most); the same on the layouts of releases 1.1 and 1.0 (r15, s08; r07, s06)
   * - R9
     - About 76,000 engine instances in a 1,013 um east zone start at 72% density and reach 84% after the tree and repair
     - serious
     - Zone widths from the trial synthesis at about 60% starting density; engines may use the channels' east ends
     - run r03 (per-zone density after placement at ENGINES 5: east zone 0.486, every zone and channel below 0.60); run r26 (release 1.2, with the spare clusters) routed the frozen netlist with no global-route edge over its real capacity (38 edges over the adjusted capacity before detailed routing, each with free tracks; r15: 24) and 0 router violations. Per-zone density of the frozen netlist's placement is not recorded
   * - m1
     - A candidate of 512 segments wraps a 9-bit count to 0
     - minor
     - Count saturates at 1,023 in the table and 511 in the track word
     - bench run limits (520 segments on one candidate, then 1,030 to saturate the count)
   * - m2
     - A dropped last segment loses the window boundary
     - minor
     - Dropped segments still carry their window marks
     - bench run limits (bad superlayer and table full on the last segment)
   * - m3
     - Flags cleared when a new window enters would kill bins of old-window segments still in the fit
     - minor
     - Flags clear when the new window's first token reaches the map read
     - bench run hazards (window boundaries with both windows in flight, 12 windows checked)
   * - m4
     - Two sums straddle channels, so their carries cross a macro pair
     - minor
     - Each straddling sum is added in one register stage and its path is reported by name
     - run r02 (at placement, S3 carry +1.544 ns, S7 carry +2.339 ns, reported by name). On the routed block the carries are not reported by name; the path-group table of run r15 bounds every register-to-register path within a unit at +0.368 ns or more and between units at +0.384 ns, and sign-off run s08's worst setup slack is +0.1601 ns, on an SRAM read path
   * - m5
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner
     - minor
     - Chosen at the first clock tree (run r04): the SRAM clock pins are delayed by buffers to land with their capture flops, and the SRAM inputs get hold cells
     - path-group table of run r26 (hold into the SRAMs +0.086 ns at fast with min RC); sign-off run s10's worst hold is +0.0658 ns, on a scan data input (release 1.1, s08: +0.0801 ns; release 1.0, s06: +0.0835 ns on an SRAM address input)
   * - S1
     - A window shorter than 1,024 clocks brings the window after it forward while the table is still being drained, so that window is dropped without any back-pressure
     - serious
     - No change to the buffering (a third table would need five more SRAMs). The specification now states that a drop can follow a short window, not only back-pressure, and the bench accepts a drop only in those two cases
     - bench runs limits (twelve short windows back to back, with 3 windows dropped busy and each drop accepted by the bench) and backpressure
   * - S2
     - Centers outside the map, and quads at its edges, were undefined; a truncated index merges a stiff track into an unrelated curler
     - serious
     - A radial segment or a center radius of 1,024 r units or more makes an outside token, which opens its own candidate without touching the map; quad bins past y = 0 or y = 63 are never live; x wraps
     - bench run candidates (outside centers, edge quads)
   * - S3
     - The bus reset released through a two-flop synchroniser lets the bridge's first address phase after reset go unsampled while the bus sees OKAY
     - serious
     - fabric_rst_n is specified as released synchronously to fabric_clk and resets the fabric domain directly, with recovery and removal timed
     - bench run resets (access in the first cycle after each fabric reset)
   * - S4
     - After a core reset, a partial window is processed with an unloaded configuration and reported as complete
     - serious
     - The first window after a core reset, and any window that starts before a configuration has loaded, is discarded and reported with drop reason resync; the shadow registers have reset values and are reloaded after every core reset
     - bench run resets (40 windows dropped for resync over 150 windows checked)
   * - S5
     - A late write of the old window sets its word's flag after the flags were cleared, so old bins can come back to life eight windows later
     - serious
     - A map write sets its word's flag only when its window equals the window the flags were cleared for
     - bench run tag0 (eight windows in a row ending in the same word)

The review also found sound: one-deep forwarding in both recurrences, the map arithmetic (one bin
of each quad in each bank, parity kept across the azimuth wrap because 128 is even), the 320-bit
entry layout, the one-entry input skid, the SRAM read budget, the port budgets, the estimated
clock insertion delay and the pin counts per edge.

Release 1.3 change
==================

The table-full flag and the ID revision of release 1.3 are a functional change made on the metal
and via layers alone (``doc/release.rst``, "Release 1.3"). Its own hazards were worked through
case by case before the change list was fixed; rows T give them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The drop-reason field's unused code 3 as the flag: the drain (which takes any non-zero reason as a window dropped whole and sends no tracks) and any receiver would drop a filled window's tracks
     - serious
     - The flag is bit 43, a field of its own; the reason keeps its codes and a window dropped whole always has the flag at 0
     - bench run table_full (windows dropped busy and for resync, one of each that would have filled its table, flag 0) and every run (each marker's bits [42:9] zero and bit 43 against the model)
   * - T2
     - Under back-pressure two filled windows' records wait in the drain's queue and the track stream's four-entry marker queue; a flag held once for the block would give the second window's flag to the first
     - serious
     - The flag is taken from the head record of the drain's queue (its count bit 9) when the record is handed over, and kept as one bit in each marker queue entry, read with the entry
     - bench run table_full (two filled windows with ``trk_ready`` low, then eight windows with flags 0, 0, 1, 1, 0, 0, 0, 1 queued behind the stopped stream), run backpressure
   * - T3
     - A core reset while a filled window's marker waits: the flag bits have no reset, so a stale 1 could appear in the resync window's marker or the next clean one
     - moderate
     - Each flag bit is written with its entry on every push, and the queue's pointers and count are reset, so no entry is read after a reset before it is written
     - bench run table_full (reset with a filled window's marker held at the port, then the resync window, a clean window in the slot that last held a flag of 1, and a filled one), run resets
   * - T4
     - The spare flip-flops nearest the marker queue (clusters c072, c063, c073 and others within 370 um) are on the engines' gated clocks, so a flag register there would miss writes
     - serious
     - Only spares on the ungated core clock are used (c061 at 95 um, c050 at 379 um), with the entry's write enable put into their data path by a spare MUX2 or AOI22; no clock pin is moved
     - sign-off run s12 (frozen clock_tree unchanged, equiv and rtl, gatesim of the changed netlist); clock report of run m02 (skew 0.563 ns)
   * - T5
     - Nets of the change run up to 380 um between clusters, and a metal-only change can't add a diode, so a long wire on a spare's input can break the antenna rule
     - moderate
     - The metal-only stage checks antennas on every net it routes and stops on a violation; the change list would cure one with a spare buffer along the net
     - run m02 (0 violations on 66 changed nets), broken case antenna_stub, the sign-off's antenna check in run s12
   * - T6
     - Small gates of the marker logic driving the selects 355 um to cluster c050 gave 1.14 ns transitions against the 1.0 ns limit (found in run m01)
     - moderate
     - The two far selects are driven by spare buffers beside their drivers
     - sign-off runs s12 and the partial run of m02 (electrical check)

Release 2.0, a low-power revision of the base layers, was reviewed the same way (rows P), and the
work on it found further hazards (rows G).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every release commit up to 1.3 holds release 1.2's bench and model, so beside a lock that holds release 1.3's bench ``signoff lock``, and with it ``make signoff``, fails at all four commits
     - serious
     - An old release is rebuilt beside a lock folder holding only its own limits file, or with none, as the README says
     - run k01 (at b8772b9: LOCK FAIL beside the current lock, LOCK PASS beside its own limits file, N/A with none)
   * - P2
     - A locked pending list of the one row ``*`` was thought to admit no row
     - none
     - Not a fault: the project keeps its one list, ``signoff/pending``
     - ``signoff lock`` in every CI run, with the row ``route_overflow`` listed up to release 3.0's layout r45 and no row from r78 on
   * - P3
     - The bench is locked and has its twelve runs, so a check per clock gate or a better test per surviving mutant cannot be added to it
     - serious
     - Each gate has an assertion in its unit's RTL (next value equals present value while the gate is closed), which every bench run evaluates, and a proof of each gated unit against release 1.3's RTL with the gates taken as enables; a mutant that only opens a gate is not observable at the ports
     - ``make gate-proof`` (6 units) and its broken case, ``make gate-assertion-case`` (the flag assertion fires in all 12 runs), in CI and ``make signoff``
   * - P4
     - Spare flip-flops on the ungated clock far from ungated registers made the tree 0.3 ns later (run r17), and gating leaves fewer ungated registers, with the tree at 0.563 of 0.6 ns
     - serious
     - The clock budget is derived in the specification before layout; ungated spare flip-flops only in a few clusters per unit next to ungated registers, the rest on their unit's gated branches
     - ``make clock-report`` on run r34 (0.551 ns, insertion 2.571 ns), ``make spare-reach`` (every register within 1,100 um of an ungated spare flip-flop, none of those more than 200 um from an ungated register) and its broken case
   * - P5
     - The SRAM share of the power figure follows independent pin duties, so a change of an SRAM input's level while the macro is disabled moves the figure with no change in energy
     - moderate
     - The breakdown counts each macro's reads and writes on the workload; no measure touches the SRAMs or their inputs' levels
     - runs p01 and p02 (counts equal in both, SRAM figure 65.86 mW in both)
   * - G1
     - A gated register with an asynchronous reset whose gate is closed in reset is never reset in simulation when the reset is low from time zero (no edge), so every bench run failed on the first gated counters
     - serious
     - Gates in front of registers with a reset also open while the reset is asserted
     - every bench run and the four-state reset simulation; the gate proof (its control rule is off for that reason, glitches on gated clocks left to the timing's clock-gating checks)
   * - G2
     - The floorplan derived the outline from the netlist; the gated netlist is 1% larger and would have given a 3,018.24 x 2,041.20 um die with every pin moved
     - serious
     - The die and the pins are taken from release 1.3's abstract
     - ``make lef-pins`` on the views of run r34 (238 pins and the size equal) and its broken case; the sign-off's die_area goal
   * - G3
     - A wider column gap moves the macro columns, and the clock and reset pins stay where the chip has them, so a wider west zone left them outside the gap (run r29)
     - moderate
     - The gap widens eastward only and the west zone keeps its width
     - the floorplan check in every run
   * - G4
     - The extra VDD strap that release 1.3's grid had in the 40 um gap (four pieces) is not made in the 80 um gap, so one of the IR run's feed columns lay on no wire (run s14)
     - moderate
     - The feed points are written again from release 2.0's layout, and the integration notes give the supply pins' change
     - the sign-off's IR check on run r34

Release 3.0, the block on a 10% smaller outline, was reviewed the same way (rows A), and the work
on it found further hazards (rows R).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The smaller outline starts release 2.0's netlist at about 74% utilization, and the floorplan check failed on any target but 0.66
     - serious
     - The specification records release 3.0's starting utilization of 0.74 with its reason (die cost); the check holds the floorplan's target to ``CORE_UTILIZATION`` with the same allowance
     - the floorplan check on run r45 (0.766 placed, target 0.74) and its broken case utilization_changed
   * - A2
     - Seven macro rows take 1,385 um whatever the outline, so the height cut falls on the channels; with C2 to C4 kept, C1 would be left at 137 um, less than the map's flip-flops need
     - serious
     - The channel budget comes first (``make channel-budget``); C2 and C3 are 126 um, C4 66 um, no edge strip, and the map's logic takes C1 and the west zone's flank of the bank rows
     - the budget in the specification, runs r35 to r38 (111 and 96 um channels overflowed), the unit report of r45
   * - A3
     - A hard stop at zero overflow would fail every landing, since CI routes at full size
     - moderate
     - The route stage kept release 2.0's stop at 5 edges, with ``route_overflow`` pending, until a layout started from 0; since then it stops on any edge over, so a change that brings an edge back fails CI
     - run r45 started detailed routing from 1 edge; run r78 from 0, with ``ROUTE_MAX_OVERFLOW`` 0 and the pending row removed
   * - A4
     - The SRAM clock balance buffers stood two to three rows off the pin edge, next to ``A_CLK`` in the densest pins, where release 2.0's last overflow was
     - moderate
     - The SRAM clock's arrival is derived in the specification within the 0.6 ns spread; the balance buffers stand 30 um off the edge, so one leaf wire crosses the pin strip
     - the clock report of run r45 (0.585 ns, SRAM pins counted); no gcell edge in a pin strip over capacity in r45
   * - A5
     - An RTL change allowed by the plan would have needed the whole functional proof again
     - moderate
     - No RTL change was made; the netlist is release 2.0's
     - the sign-off's equiv and rtl checks and the gate proof on run r45
   * - R1
     - The placer closes every region to cells of other groups, so cells that the flow adds after the floorplan (timing-driven placement's buffers, spares, port and repair buffers) found no rows (GPL-0301)
     - serious
     - Cells added before the placement round the spares join the group of the region they stand in; the regions are lifted before legalization
     - every placement from run r41 on; the unit report
   * - R2
     - Shared decode logic of the five engines, given to engine 0 by the ownership search, put 2,100 cells in engine 0's band whose wires to the other four engines overflowed the bands (run r38)
     - serious
     - A cell that feeds more than one engine joins the drain
     - runs r38 and r40
   * - R3
     - Timing-driven placement put a buffer between the core reset synchronizer and its test-mode select, and the reset tree took the buffer's net as its root, leaving a tree of one sink and a final timing stage that stopped
     - serious
     - The reset tree's root search passes through buffers behind the synchronizer
     - run r41 on (2,554 sinks, recovery +0.950 ns at slow)
   * - R4
     - Two spare clusters of one tile planned 33 um apart overlapped, and the placement check stopped (DPL-0033)
     - moderate
     - The spare plan keeps clusters at least 60 um apart along a row, or 30 um across
     - the spare table of run r40 and ``make spare-reach`` on r45
   * - R5
     - With most registers behind gates the ungated tree's sinks are gates spread over the die, and one leaf wire joined gates 1,000 um apart (0.561 ns of slew against 0.5)
     - serious
     - Sink clusters span at most 150 um and the builder's skew bound is 0.15 ns
     - the clock report of run r45 (0.316 ns slew, 0.585 ns spread)
   * - R6
     - Every floorplan and placement change aimed at the last gcell edge over only moved it, since hundreds of edges sit at their capacity (r78: 987, ``make congestion-margin``), and the incremental routes after the repairs keep a route over a full edge unless its net changes
     - serious
     - After the repairs the route stage tries a global route laid anew, nets weighted by placement slack, and keeps it only if fewer edges stay over; later setup rounds are kept only if they add no edge
     - runs r52 to r69 (1 to 8 edges), r71 and r78 (0 edges)
   * - R7
     - The new global route costs setup on the new wires (−0.03 ns on the global routes, +0.103 ns after the ECO stage at its 0.15 ns margin, run r74)
     - moderate
     - Setup-only repair rounds after the new route, and the ECO stage's setup margin raised to 0.2 ns
     - runs r74 and r75, the sign-off of r78 (run s21)
   * - R8
     - The route stage repairs limits with the test controls held by case analysis, and the ECO stage sizes a driver on its old wire, which is then routed anew: one inverter of the test-mode tree read 1.09 ns of slew against 1.0 at sign-off (run s21a)
     - serious
     - The ECO stage repairs the limits a second time on its own extraction of the rerouted wires, with the test controls free
     - run r77 (0.54 ns), the sign-off's electrical check on r78 (runs s21b and s21)

Release 3.1 mends four defects of release 3.0's RTL that were found after its release, and its
outline. They were not found by a review of the plan, so the rows give the failing case as found
(rows D) and the test that now covers it. The bench cases fail on release 3.0's RTL (commit
e7172f6) and pass on release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - One-segment windows a few clocks apart, with ``trk_ready`` low or high: the drain's five-entry close queue took every close record with no free slot, so a sixth record overwrote the head; windows were lost or reordered and an overwritten head sent busy markers until its 16-bit index wrapped
     - serious
     - Three queue entries, each a window and the run of dropped windows after it in a 64-bit count, which is enough since only the head frees its table; an assertion fails on a push into a full queue
     - bench runs backpressure (140,000 windows behind a stopped stream, and fifteen windows with the stream stopped) and limits (eight bursts of thirty windows, and forty windows after a core reset), each checking every marker in window order and ``trk_valid`` low once all are answered; the assertion fired in both runs on a copy with two entries
   * - D2
     - With ``ENGINES`` of 2 or 3 the drain issued a read only while the buffer's count and the reads in flight were below ``ENGINES``, so skipped entries were read at the engines' pace, markers came about 1,050 clocks after a window's last segment, and the fourth of a run of 1,024-clock windows of 512 skipped candidates was dropped busy
     - serious in those builds
     - The read-ahead buffer holds max(``ENGINES``, 4) entries, the read latency plus one
     - ``make bench-two-engines`` (the bench's two_engines case on a copy of the top with two engines, markers within 560 clocks of each window's last segment, none dropped; 536 measured)
   * - D3
     - WINDOWS_DROPPED left out windows dropped for resync
     - moderate
     - The count takes every window that binds no table
     - bench run ahb (after the discarded window, and after six windows with no configuration loaded)
   * - D4
     - STATUS[0] read 0 in the beat right after a configuration write
     - moderate
     - STATUS[0] also reads the write flag of the previous beat
     - bench run ahb (a STATUS read back to back behind a write to each configuration register)
   * - D5
     - The die was 1.4923 times as wide as it was high, because the core was sized at 1.5 and the margins added on every side
     - moderate
     - The die is the largest 1.5:1 outline on the site grid within release 3.0's die-area goal, and the floorplan check holds the die's aspect
     - the floorplan check and its broken case die_aspect_changed
