==========================================
Run 014: base rebuild ends SIGNOFF PASS
==========================================

Commit ``bfcc538``, built from a clean checkout with an empty build folder
by ``make gds`` and ``signoff run signoff/slc.toml --record`` on 8 threads,
then ``make check-scan check-four-state check-clock`` on the same build.
The sign-off ended SIGNOFF PASS with 29 checks passed, and the own checks
passed. The routed database of this commit is the start of the pin-move
ECO.

1. Routed repair
================

The repair now buffers every driver on a net that reaches a macro when a
pin is within a tenth of its slew or capacitance limit (run 013). The
rounds logged:

.. code-block:: text

   5_3  before the round: setup -1.041 ns, hold -0.197 ns, 49 antenna nets, 5 slow clock drivers, 55 drivers over a slew or capacitance limit
        37 drivers over their slew or capacitance limit buffered at the pin
   5_4  before the round: setup -0.229 ns, hold 0.010 ns, 0 antenna nets, 0 slow clock drivers, 5 drivers over a slew or capacitance limit
        5 drivers over their slew or capacitance limit buffered at the pin
   5_5  before the round: setup -0.189 ns, hold 0.011 ns, 0 antenna nets, 0 slow clock drivers, 0 drivers over a slew or capacitance limit

Of the 37 drivers of stage 5_3, 21 are SRAM data outputs near or over
their capacitance limit, and 16 drive a pin near or over its slew limit.
Sign-off found no pin over a slew, capacitance or
fanout limit.

2. Figures
==========

Timing is sign-off's, with its extraction, at each corner.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.017 / +2.163 / +3.145
     - +0.194 / +0.105 / +0.052
   * - shift
     - +3.754 / +5.503 / +6.475
     - +0.194 / +0.105 / +0.052

TNS is 0 at every corner. The flow's own view of the final database read
setup +0.017 ns and hold +0.052 ns. The setup margin is smaller than run
012's +0.052 ns: the buffers on the SRAM outputs add a stage to the read
paths, and the detailed router does not repeat exactly.

.. list-table:: Insertion delay and skew, own clock check (ns)
   :header-rows: 1

   * - Domain
     - Slow: min / max / skew
     - Fast: min / max / skew
   * - core_clk (2,714 sinks, SRAMs included)
     - 1.949 / 2.387 / 0.438
     - 0.848 / 1.086 / 0.238
   * - hclk (137 sinks)
     - 0.544 / 0.567 / 0.023
     - 0.227 / 0.238 / 0.011

Static IR drop 18.0 mV (1.50%) on the worse rail, power 64.2 mW at the
workload, die 3,935,274 um2 against the goal of 3,940,000 um2, 35,862
cells at synthesis and 46,642 placed. Scan shift passed through all eight
chains (386 to 387 flops on core_clk, 137 on hclk) and the four-state run
passed on the RTL and the netlist.
