===============================================================================
design_review.rst  Review findings of the plan and their cover
===============================================================================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. A second
set of cases (SR) was worked through the plan later. Each finding that held is
listed below with its fix and the test or run that covers it. LR-1 was found
by a layout run, not by working cases through the plan. DR-13 to DR-16 were
found by working cases through the plan of the slot-order revision
``slc_frame``, after the sign-off of ``slc_eco``, and DR-17 to DR-21 by
working cases through the plan of the spare cells and the quality-1 veto
revision ``slc_qual``. Bench runs are named by their plusargs (see
tb/README.rst).

.. list-table:: Findings, fixes and cover
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Crossings 3 cycles apart: stage registers replaced before their last reader (pT code at edge 7, quality at edge 6, roi at edge 8)
     - Serious
     - No register is read more than three edges after its load. pair_q carries the qualities, code_q the pT code and key_q the candidate fields.
     - test=workload (back to back, data differ in every crossing, checked against the model's vectors), test=stream, test=mask
   * - DR-2
     - A reset of one side clears handshake data that the other side still samples
     - Serious
     - Hold and reply registers have no reset, a core-down flag forces ERROR, and a write that reached the core completes.
     - test=reset_core, test=reset_bus and test=reset_both, each reset swept over every phase of a transfer
   * - DR-3
     - The first AHB transfer after hresetn is lost by a reset synchronizer
     - Serious
     - hresetn is the bus reset, taken without a synchronizer and timed with the AHB budget.
     - test=reset_bus and test=reset_both (write and read in the first cycle after release)
   * - DR-4
     - SW_LEAD of 2 gives 10 cycles of latency
     - Moderate
     - SW_LEAD is 0 or 1. Latency is 8 from the big-wheel strobe and at most 9 from either strobe.
     - test=workload, test=stream with sw_lead 0 and 1, test=strobes (latency asserted from both strobes)
   * - DR-5
     - Invalid candidates read table entries and push real candidates out of the frame
     - Moderate
     - A candidate with valid 0 has pt 0 and matched 0.
     - test=stream (0, 1, 4 and 8 valid candidates)
   * - DR-6
     - The match array sits in the densest spot of the die
     - Moderate
     - Channels of about 500 um, with the west stack starting at the south edge.
     - Placed utilization and the congestion map of each placement run (runs/)
   * - DR-7
     - The corridor holds the cross-die wiring and the small-wheel register cluster
     - Moderate
     - Small-wheel registers south-east of the notch corner, and a density cap on the corridor.
     - Congestion map at placement and global route, base and ECO
   * - DR-8
     - Two slots are captured from one SRAM output
     - Minor
     - Two capture flops at each DOUT pin, each loaded once a crossing.
     - SRAM read paths in the placed timing report
   * - DR-9
     - No sector overlap at 8 segments
     - Minor
     - The overlap is 2S-16 segments, stated in the specification with the chosen S of 11.
     - test=stream (overlap segments hit from both sectors)
   * - DR-10
     - The first crossing after reset fails the sequence check
     - Minor
     - The last number is loaded from every accepted crossing, and the first crossing after a reset or an error crossing is not held to the sequence.
     - test=align, test=reset_core, test=reset_both
   * - DR-11
     - The ECO's disturbance is measured by an own script
     - Minor
     - A goal on the frozen check's figures in the ECO's sign-off configuration.
     - ECO sign-off run: eco_disturbance 536 of 2,000 (run 019), 553 (run 020); with the antenna diodes, which the frozen check leaves out, 805 (run 020, scripts/eco_changes.py)
   * - DR-12
     - Metal5 straps cannot feed the Metal1 rails
     - Minor
     - TopMetal1 straps drop to the rails, and Metal5 straps run over the macros only.
     - Grid and IR checks, congestion map
   * - DR-13
     - The metal-only change has no fixed start database. Two builds of one commit parted from the resize stage on (runs 018 and 020), so a rebuilt ``slc_eco`` differed from release 1.0's in placement and sizing, and a revision checked against one would not be metal-only against the other.
     - Serious
     - ``slc_frame`` is made and checked against the ``slc_eco`` of the same ``make signoff`` run, and the revisions are released together. The flow was made repeatable first (the scan stitch removes its tie cells in the order of their nets' names, release 1.0.1), and ``slc`` and ``slc_eco`` are signed off again in that run.
     - Clean builds of one commit compared stage by stage, identical byte for byte through ``slc_eco``'s final database: two side by side in run 020, the release 1.0.1 build of run 021 against them, and run 022's against run 021's; the frozen check of ``slc_frame`` against the same run's ``slc_eco`` (run 022, pass: ports, clock tree, base layers, pins, pin order, outline and TopMetal1 unchanged, no cell added, removed, resized or moved)
   * - DR-14
     - Holding Metal5 with ``layers`` would fail the frozen check, because Metal5 carries signals in the south strip and the detailed router reworks the nets beside those it routes. The pin-move ECO rerouted 1,304 nets against the 952 that its stages unrouted (run 019).
     - Serious
     - Only TopMetal1 is held with ``layers``. ``base_layers`` holds every base layer, which makes the change metal-only, and the changed masks are listed from the run.
     - The frozen check of ``slc_frame`` at its sign-off and its nets_rerouted figure, with the changed masks (run 022, section 11 of Integration notes of slc for the top level)
   * - DR-15
     - A change that may add no cell has no setup margin to spend. ``slc_eco`` signed off at +0.007 ns in release 1.0 (run 019), below its repair rounds' own floor of +0.010 ns, and new wires have moved an unchanged sector A path by 0.5 ns through coupling before (run 018).
     - Moderate
     - The pin-move ECO's rounds open base paths below their floor as well as misses (``slc_eco`` +0.029 ns in run 020). The permutation is tried on a copy of ``slc_eco``'s database and read on extracted slow- and fast-corner timing before the revision is committed to. A miss is mended by wiring alone, or recorded with its cause.
     - The trial's setup and hold at the slow and fast corners (worst setup +0.029 ns slow and +2.308 fast, worst hold +0.214 ns slow and +0.054 fast, as slc_eco; into the cand_frame registers +1.447 to +1.316 ns setup slow and +0.201 to +0.211 ns hold fast); the sign-off of ``slc_frame`` (run 022, section 11.3 of Integration notes of slc for the top level)
   * - DR-16
     - The verification set-up still reads the old frame layout. design.json names the released RTL, testbench and vectors, so the rtl, bench, gate-simulation and power checks of ``slc_frame`` would compare against the old frame.
     - Moderate
     - make writes a design file for the patched copy, with vectors regenerated by the patched generator, and signoff/slc_frame.toml names it. Its files.synth is the patched RTL synthesized again, so that equiv proves the layout against the new RTL.
     - The bench and rtl checks of ``slc_frame`` pass (run 022, bench 15 of 15 items, rtl 6 of 6); the released testbench run against the patched RTL fails (make frame-released-bench, runs/frame/released_bench.txt)
   * - DR-17
     - One crossing-aligned copy of the veto bits cannot give a crossing its cycle-0 value. The arrays use the veto in cycle 4; a copy loaded at edge 1 is reloaded by the next crossing at edge 4, and a later copy takes the register's value in cycle 1 or 3, so a write of COIN_REQ from 0x0 to 0xF during traffic gives one crossing the old COIN_REQ and the new veto.
     - Serious
     - Each bit is carried in two stages, loaded at edge 1 from the register and at edge 2 from the first stage, each a spare flop holding through a spare MUX2 on its enable (specification, section 8.3).
     - test=veto (600 crossings back to back while COIN_REQ is rewritten; fails on an RTL with one stage or with the register read directly, tb/README.rst section 7.6); equivalence of the spare-built netlist with the patched RTL (trial on run 026's placed base, runs/026-spares.rst)
   * - DR-18
     - The benches write random words to COIN_REQ and expect bits 31:2 to read 0, so on ``slc_qual`` most writes set a veto bit, the read-back fails and the scoreboard mispredicts.
     - Serious
     - The patched bench carries bits 3:2 in its writes, read-back and prediction and keeps its random writes. ``slc_frame``'s bench runs against ``slc_qual`` as a recorded failure, and the interface states that bits 3:2 now take writes.
     - The patched bench passes on the veto RTL (12 runs; sign-off's bench check of slc_qual, 16 of 16 items); make qual-frame-bench (runs/qual/frame_bench.txt)
   * - DR-19
     - A gated quality bit 0 also changes the best segment: ``quality_q`` ranks passing segments by quality, so with bit 0 gated on every load quality 3 reads as 2 and segment 3 (quality 2) would be chosen over segment 8 (quality 3).
     - Moderate
     - The veto gates bit 0 only on the input of each segment's "quality not 0" gate (one OR3 or NOR3 a segment and array in the netlist), and ``quality_q`` keeps the raw quality, in the RTL patch and in the layout.
     - test=veto, directed crossing 3 (quality 2 at segment 3 and 3 at segment 8, the veto set; fails when ``quality_q`` is gated)
   * - DR-20
     - The change rewires the worst setup family (segment registers to ``pass_q``), which ``slc_frame`` meets by about 50 ps with no cell repair available, and reworked neighbour wires have moved a path of that family by 0.5 ns before.
     - Serious
     - The gating spares take the quality bit at the segment's "quality not 0" gate, whose paths had 1.8 ns or more of setup slack in run 024, and not on the family's own nets. The change is tried on a copy of ``slc_frame`` with extracted timing first, and the pin-move ECO's rounds now count setup as repaired from +0.055 ns. Holding every routed net through the route was tried and left shorts the router could not clear (run 026), so the route holds the clock wiring only.
     - The trial on run 026's ``slc_frame`` (runs/026-spares.rst, section 4: the veto's own complement misses setup by 1.918 ns, open); the sign-off of ``slc_qual``
   * - DR-21
     - A base spacing rule for clock nets would not cover the wires the veto adds and would cost corridor tracks; run 024's 4 ps clock step came through an upstream net.
     - Moderate
     - Traced net by net: the detailed router of the slot-order change rerouted 20 clock nets, one on the latest sink's path. The metal-only routes hold every clock net's wiring as fixed and stop if any moved.
     - runs/025-clock-identity.rst (identity met on run 024's databases); the own clock-tree identity check of ``slc_frame`` against ``slc_eco`` and of ``slc_qual`` against ``slc_frame``
   * - LR-1
     - The pin-move revision's 349 small-wheel nets all cross the corridor below the notch's corner, where the base's wires already took 714 of 1,258 Metal2 and Metal4 tracks; five routing attempts of the ECO failed (runs/015-eco-routing.rst)
     - Serious
     - The notch is as narrow as the base's small-wheel pin row allows, which widens the corridor by 134 tracks. Placing sector A's match array wholly in channel A (run 016) cost the base 1.2 ns of setup and was left out (run 017).
     - Runs 016 to 019: crossing count at the clock tree; the ECO's moved nets route clean on the base's final database (20 passes in run 019), and both revisions end SIGNOFF PASS from one clean run (runs/019-clean-run.rst)
   * - SR-1
     - The asynchronously set core-down flag reaches the AHB state and response flops, which can disagree and hang the bus
     - Serious
     - The flag passes two more hclk flops before any AHB logic reads it, and the core reset's minimum length covers the delay. A reply already on its way back may still end the transfer with OKAY, as the interface states.
     - test=reset_core (core reset swept over the wait states, legal two-cycle ERROR asserted)
   * - SR-2
     - A dead small-wheel link gives one false good crossing an orbit later
     - Serious
     - Every accepted big-wheel crossing needs a small-wheel strobe in the cycle that SW_LEAD selects, else it is an error crossing.
     - test=align (link stops, and a full orbit later the equal number is still an error)
   * - SR-3
     - The number format of eta, phi and angle is not stated, so the window test of small negative angles depends on the reader
     - Moderate
     - angle and its centre are two's complement, eta and phi unsigned, and differences are exact and not wrapped.
     - test=stream and the model's own tests on both sides of zero and at the range ends

2 Not taken
===========

Two proposals were not taken. Goals on the sign-off's clock latency and skew
figures were proposed, but those figures count registers only and not the SRAM
clock pins, so insertion delay and skew over every sink stay with the project's
own script. The latency bounds of the bench rest on the minimum and maximum
figures that the sign-off derives from every FIGURE line, so no extra figures
were added.
