=====================================================
Run 025: clock identity of the metal-only revisions
=====================================================

Trace and trials of 27 December on run 024's databases, on one 15-core
machine (AMD EPYC, 47 GB). Run 024's ``slc_frame`` missed its own
clock-tree identity with ``slc_eco``: the latest ``core_clk`` sink,
``u_align.bw_frame_q[81]``, arrived 4 ps earlier at both corners, with
the clock-tree cells and that sink's own clock net unchanged.

1. Trace
========

The clock path of that sink runs through 14 nets from the ``core_clk``
port. Their extracted parasitics were compared net by net between the
final SPEF files of ``slc_eco`` and ``slc_frame`` of run 024, and the
wires of every clock net between the two databases (shape for shape,
decoded from odb). The detailed router of the slot-order change had
rerouted 20 clock nets that the change never touched. One of them is
the trunk net ``clknet_2_0_0_u_align.bw_clock``, which lies on the
sink's path, two levels below the clock gate of ``u_align.bw_clock``.

.. code-block:: text

   net (run 024)                          C slc_eco   C slc_frame   dC fF    R slc_eco   R slc_frame
   -------------------------------------  ---------   -----------   ------   ---------   -----------
   clknet_2_0_0_u_align.bw_clock          0.03749     0.03578       -1.706   365.01      319.62
   clknet_1_0_0_u_align.cand_clock        0.04744     0.04806       +0.612   322.18      363.36
   clknet_2_2_0_u_match_b.pair_clock      0.05411     0.05356       -0.549   616.26      619.14
   clknet_0_u_match_b.pair_clock          0.07797     0.07781       -0.159   596.12      615.03

The trunk came out 45 ohm and 1.7 fF lighter, and every sink below it
earlier. 65 of the 979 clock nets in the SPEF changed capacitance. Those
whose wires stayed as they were changed through coupling to rerouted
signal wires alone, by at most 2.1 fF (``u_rank.frame_clock`` leaves
beside the frame registers). The
architecture's first reading, coupling from the new signal wires on an
upstream net, was therefore only part of it: the step came from a
clock wire that the router rebuilt.

2. Fix
======

The router leaves a net alone whose wire paths are of type FIXED. The
slot-order route (``eco/frame/route.tcl``) therefore re-encodes the
paths of every routed clock net as FIXED before detailed routing, and as
ROUTED after it, and stops if any held net's shapes differ
(``eco/wiring.tcl``, FLW-0602 to FLW-0604). Signal wires may still pass
beside and over the clock wires, so their coupling is left to the
identity check. The check of the held wiring fails as it should on a
database where one held clock net lost its wire (FLW-0603).

3. Trial
========

The slot-order stages from ``1_connect`` on, on a copy of run 024's
database, at 4 threads, read by the own clock-tree check against run
024's ``slc_eco``:

.. code-block:: text

   figure                                   run 024 slc_frame   trial, clock wiring held
   ---------------------------------------  -----------------   ------------------------
   clock nets rerouted (of 985)             20                  0
   clock nets with other C in the SPEF      65                  30 (coupling only)
   largest change of a clock net's C        2.05 fF             2.05 fF
   core_clk latest sink, slow / fast        2.501 / 1.118 ns    2.505 / 1.122 ns
   core_clk skew, slow / fast               0.441 / 0.243 ns    0.446 / 0.247 ns
   identity with slc_eco                    missed by 4 ps      met (every figure +0.000)
   worst setup slow / hold fast (flow)      +0.048 / +0.066     +0.049 / +0.063
   antenna nets after routing               0                   0
   route stage                              280 s (8 threads)   509 s (4 threads)

The trial's setup and hold are the flow's own extracted figures, not
sign-off's. The revision ``slc_qual`` routes through the same procedures.
Keeping new wires off the tracks beside the clock wires was not needed on
this trial and is not done. The coupling that remains (30 nets, all
beside the rewired frame registers) moved no sink that sets a domain's
earliest or latest arrival here, and the identity check stays the judge
of that in every run.
