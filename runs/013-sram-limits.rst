=============================================
Run 013: SRAM input slews mended, output load
=============================================

Commit ``17cf8a6``, built from a clean checkout with an empty build
folder by ``make signoff SIGNOFF_ARGS=--record`` on 8 threads. The run
ended SIGNOFF FAIL on one item of ``electrical``.

1. Cause and fix of run 012's miss
==================================

The five ``u_win_b1`` data inputs of run 012 were each the far end of an
``sg13g2_buf_2`` from stage 3_3 that feeds bit i and bit i+32 of the
SRAM, 430 um apart (0.149 pF on ``net13554``). ``repair_design`` judges a
net by its placement estimate and saw no miss. The routed repair now takes
the driver of every pin over its slew limit, as it did for capacitance,
and puts an ``sg13g2_buf_8`` beside it. On run 012's final database, with
the three drivers swapped for ``sg13g2_buf_8``, the five pins read 0.175
to 0.195 ns. In run 013 stage 5_3 logged:

.. code-block:: text

   [INFO FLW-0126] place13554/X is over its slew limit: its 2 loads go to cap_buffer_7
   [INFO FLW-0126] place13422/X is over its slew limit: its 2 loads go to cap_buffer_8
   [INFO FLW-0126] place13351/X is over its slew limit: its 2 loads go to cap_buffer_9

2. The new miss
===============

Sign-off read one SRAM output over the end of its delay table, which is
the limit that both the flow and sign-off take:

.. code-block:: text

   u_win_a1.u_sram/A_DOUT[6]              64.000000   66.382751   -2.382751 (VIOLATED)

Stage 5_5 had judged the net below the limit and buffered only
``A_DOUT[12]`` beside it. The round's new wires changed the coupling of
the nets next to them. Twelve SRAM outputs of the final database carried
57.6 to 66.4 fF, so a few femtofarads of coupling decide the item. The
fix that followed (commit ``bfcc538``) counts a pin within a tenth of its
limit as over on every net that reaches a macro. On run 013's final
database that rule picks the twelve outputs and seven SRAM input drivers.

3. Figures
==========

Every other check passed. Timing is sign-off's.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.043 / +2.164 / +3.146
     - +0.195 / +0.105 / +0.052
   * - shift
     - +3.643 / +5.439 / +6.451
     - +0.195 / +0.105 / +0.052

The own clock check gave core_clk 1.950 to 2.386 ns (skew 0.436 ns) at the
slow corner and 0.844 to 1.085 ns (0.241 ns) at the fast corner; hclk
0.545 to 0.567 ns and 0.227 to 0.238 ns. Scan shift and four-state runs
passed. Static IR drop 16.5 mV (1.38%), power 64.1 mW.
