=========
Runs
=========

Each run that decided something has a record beside this table. Timing is
at the slow corner. Hold, overflow and DRC count stay empty until the
clock tree and routing exist.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Core utilization
   * - 001-floorplan
     - power grid
     - none
     - none
     - none
     - none
     - none
     - 45.8%
   * - 002-place
     - detailed placement
     - 0.151
     - 0
     - -0.165 (ideal clocks)
     - not measured
     - none
     - 48.3%
   * - 003-segments
     - detailed placement (S = 11)
     - 0.042
     - 0
     - -0.077 (ideal clocks)
     - not measured
     - none
     - 46.0% at floorplan
   * - 004-scan-cts
     - clock trees
     - 0.004
     - 0
     - 0.055 slow, 0.004 fast
     - not measured
     - none
     - not measured
   * - 005-global-route
     - global route, stopped on overflow
     - none
     - none
     - none
     - 7,890 before the fix, 382 on the last trial after it
     - none
     - not measured
   * - 006-route
     - GDS and a whole sign-off run
     - -1.644 (sign-off, slow)
     - 49.99 over 82 endpoints (sign-off)
     - met at every corner (sign-off)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - 51.6% at global route
   * - 007-route-eco
     - GDS, whole sign-off run: SIGNOFF PASS
     - +0.126 (sign-off, slow)
     - 0
     - +0.080 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - 51.7% before fill
   * - 008-correlation
     - no build; run 007's final database
     - +0.125 (flow's view, was +0.010)
     - 0
     - +0.080 fast (flow's view, was +0.055)
     - none
     - none
     - not measured
   * - 009-net-split
     - no build; run 007's databases
     - none
     - none
     - none
     - none
     - none
     - not measured
   * - 010-register-guides
     - global placement trials on run 007's stage 2_3
     - none
     - none
     - none
     - none
     - none
     - not measured
   * - 011-clock-skew
     - development builds from the clock trees
     - +0.004 (flow's view, development build)
     - 0
     - +0.050 (flow's view)
     - 0 at global route
     - not measured
     - not measured
   * - 012-rebuild
     - GDS, whole sign-off run: SIGNOFF FAIL (five SRAM input slews)
     - +0.052 (sign-off, slow)
     - 0
     - +0.052 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - not measured
   * - 013-sram-limits
     - GDS, whole sign-off run: SIGNOFF FAIL (one SRAM output load)
     - +0.043 (sign-off, slow)
     - 0
     - +0.052 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - not measured
   * - 014-signoff
     - GDS, whole sign-off run: SIGNOFF PASS
     - +0.017 (sign-off, slow)
     - 0
     - +0.052 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - not measured
   * - 015-eco-routing
     - ECO first stage, detailed routing of the moved nets not converged
     - not measured
     - not measured
     - not measured
     - 1,693 on a full global route of attempt 2
     - 1,166 router markers after eleven passes (attempt 3)
     - not measured
   * - 016-corridor
     - Base with the narrower notch: stopped in the first repair round (5_3); ECO first stage on its 5_2 database routed clean; spread trial routed clean in 5 passes
     - -1.575 before 5_3 (sign-off's extraction, flow view)
     - -61.868 before 5_3
     - -0.194 before 5_3
     - 0 at global route
     - 0 after 5_2 (20 passes); ECO first stage 0 after eight passes; 5_3 reroute 5,861 after four passes
     - 45.6% at floorplan
   * - 017-repair-rounds
     - Pull left out, repair estimate corrected: base GDS and SIGNOFF PASS (not one clean run); ECO first stage on it left 2 router violations at its pass limit
     - +0.067 (sign-off, slow); pulled base -1.180 after its first round
     - 0
     - +0.052 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck)
     - 45.6% at floorplan
   * - 018-eco-closure
     - Clean run of ff557c1: base SIGNOFF PASS (30 checks); ECO made to close on it: diodes before routing, base paths slowed by the moved nets opened to repair, four rounds
     - base +0.001 (sign-off, slow); ECO trial -0.561 after its first stage, +0.004 after four rounds (flow)
     - 0 (base)
     - +0.050 (sign-off, fast)
     - 0 at global route
     - 0 (router's checker and the kit's deck); ECO trial 0 after 20 passes
     - 45.6% at floorplan
   * - 019-clean-run
     - Both revisions from one clean make signoff (commit 0f9f019): slc SIGNOFF PASS, slc_eco SIGNOFF PASS; own checks and views of both
     - slc +0.098, slc_eco +0.007 (sign-off, slow)
     - slc 0; slc_eco 0 at every corner and mode
     - slc +0.049, slc_eco +0.059 (sign-off, fast)
     - 0 at global route
     - 0 and 0 (kit's deck)
     - 45.6% at floorplan
   * - 020-repeatable
     - Repeatable builds (scan stitching no longer orders by address; two builds identical through slc_eco's final database), the ECO's pin-net diodes pulled with the input cells, stall limit and time budget; release 1.0.1 build of 6fae89c in two calls of make: slc SIGNOFF PASS, slc_eco SIGNOFF PASS
     - slc +0.112, slc_eco +0.029 (sign-off, slow)
     - slc 0; slc_eco 0 at every corner and mode
     - slc +0.052, slc_eco +0.054 (sign-off, fast)
     - 0 at global route
     - 0 and 0 (kit's deck)
     - 45.6% at floorplan
   * - 021-clean-release
     - Release 1.0.1: one clean make signoff of a8dd2f7, every database identical to run 020's byte for byte through slc_eco's final database; slc SIGNOFF PASS, slc_eco SIGNOFF PASS, release runs pass; 3 h 19 min
     - slc +0.112, slc_eco +0.029 (sign-off, slow)
     - slc 0; slc_eco 0 at every corner and mode
     - slc +0.052, slc_eco +0.054 (sign-off, fast)
     - 0 at global route
     - 0 and 0 (kit's deck)
     - 45.6% at floorplan
   * - 022-slot-order
     - Release 1.1: slot-order revision slc_frame, a metal-only ECO on slc_eco's final database (76 D pins reconnected, 107 nets rerouted, no cell changed); one clean make signoff of b4d7ac5 builds the three revisions, slc and slc_eco identical to run 021's; all three SIGNOFF PASS, release runs pass
     - slc +0.112, slc_eco +0.029, slc_frame +0.029 (sign-off, slow)
     - 0 in all three at every corner and mode
     - slc +0.052, slc_eco +0.054, slc_frame +0.054 (sign-off, fast)
     - 0 at global route
     - 0, 0 and 0 (kit's deck)
     - 45.6% at floorplan
   * - 023-power
     - Release 1.2 attempt: reads only for present candidates, clock gates on the configuration and counters, leaf and trim buffers sized, twigs delayed whole; one clean make signoff of f9ca314: slc SIGNOFF PASS at 51.94 mW (63.25 before); the ECO's first stage stopped at 710 router violations, slc_eco and slc_frame not built
     - slc +0.104 (sign-off, slow)
     - 0 at every corner and mode
     - slc +0.050 (sign-off, fast)
     - 0 at global route
     - 0 (kit's deck); slc_eco stopped at 710 router violations
     - 45.6% at floorplan
   * - 024-release-12
     - Release 1.2: the ECO's stall found (global guides through the gcell that the notch covers all but 0.48 um of) and mended; routed rounds aim at release 1.1's margins; ECO rounds buffer weak drivers on slowed paths; one make signoff from an empty folder reading the files of 62009be: all three SIGNOFF PASS at 52.00, 53.23 and 53.23 mW (goal 57.0), release runs pass (31, 32, 32); slc_frame's own clock-tree identity missed by 4 ps
     - slc +0.125, slc_eco +0.049, slc_frame +0.048 (sign-off, slow)
     - 0 in all three at every corner and mode
     - slc +0.058, slc_eco +0.065, slc_frame +0.068 (sign-off, fast)
     - 0 at global route
     - 0, 0 and 0 (kit's deck)
     - 45.6% at floorplan
   * - 025-clock-identity
     - Trace of run 024's 4 ps clock step (20 clock nets rerouted by the slot-order change's detailed router, among them a trunk on the latest sink's path) and trial of the fix: the metal-only route holds every clock net's wiring as fixed; slc_frame's identity with slc_eco met on run 024's databases
     - slc_frame trial +0.049 (flow's extraction, slow)
     - 0
     - slc_frame trial +0.063 (flow's extraction, fast)
     - none
     - 0 router violations
     - unchanged
   * - 026-spares
     - Spare cells in the base (49 banks, 686 cells) and the veto revision's design side; one make signoff of 2486bec: slc, slc_eco and slc_frame SIGNOFF PASS at 53.19, 54.27 and 54.27 mW with every own check passing, slc_frame's clock identity met; slc_qual trial on its slc_frame routes clean but leaves 6 nets over the antenna ratio
     - slc +0.123, slc_eco +0.039, slc_frame +0.039 (sign-off, slow)
     - 0 in all three at every corner and mode
     - slc +0.062, slc_eco +0.058, slc_frame +0.058 (sign-off, fast)
     - 0 at global route
     - 0, 0 and 0 (kit's deck); slc_qual trial 0 router violations, 6 antenna nets
     - 45.6% at floorplan
