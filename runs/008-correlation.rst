=====================================================
Run 008: the flow's timing view against sign-off's
=====================================================

Database: the final database of run 007 (commit ``e285f14``), read by
probe sessions of OpenROAD beside sign-off's own reports of the same
database. Nothing was rebuilt for this run.

1. The gap
==========

The routed-database repair of stages 5_3 to 5_5 judges its result on the
flow's own view: the flow SDC, the extraction with the kit's IHP OpenRCX
rules, and capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast one. On run 007's final database that view read the worst setup path
0.115 ns worse than sign-off, and fast-corner hold 25 ps worse.

2. Cause
========

Sign-off times the standard cells with the Liberty files of the flow
platform (revision 0.1.3 of the library). The flow read the kit's own
files, revision 0.1.4, whose delay tables differ. The SRAM views are the
same in both. Each candidate cause was switched on its own against the
same database, and only the library moved the figures.

.. list-table:: Worst slack of the core_clk group on run 007's final database (ns)
   :header-rows: 1

   * - View
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Sign-off (run 007)
     - +0.126
     - +0.214
     - +3.345
     - +0.080
   * - Flow as it was: kit Liberty 0.1.4, SDC read before the parasitics
     - +0.010
     - +0.188
     - +3.319
     - +0.055
   * - Platform Liberty
     - +0.125
     - +0.214
     - +3.352
     - +0.080
   * - Platform Liberty, SDC read again after the parasitics
     - +0.125
     - +0.214
     - +3.345
     - +0.080

These switches changed nothing in the core_clk group: the functional SDC
with ``scan_en`` and ``test_mode`` held low instead of the flow SDC, one
corner a session instead of two, sign-off's SPEF instead of the flow's own
extraction (identical slacks, since both run the same rules on the same
database), and sign-off's analysis settings (on-chip variation, recovery
and removal checks, clock-gating checks).

The remaining 7 ps at fast setup came from the port budgets. The SDC
takes each port's reference register by its mean clock arrival when it is
read. Sign-off reads the SDC with the parasitics loaded; the flow read it
before them and picked another register for ``bw_strobe`` (clock arrival
0.933 ns instead of 0.942 ns at the fast corner), so the worst port path
read 3.354 ns where sign-off read 3.345 ns.

3. Fix
======

The flow reads the platform's standard-cell Liberty at every stage and
corner, synthesis included, and the own clock check reads it too.
``read_extracted`` reads the SDC again once the parasitics are in. On the
same database the flow's view is then within 0.3 ps of sign-off at the
slow corner and equal at the fast one (last row of the table).

4. Not checked
==============

The typical corner was not compared. The probe sessions used two corners,
as the final stage does; the repair stages load three.
