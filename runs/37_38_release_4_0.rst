.. ==============================================================
.. 37_38_release_4_0.rst
.. Release run of 4.0 and the derivative's sign-offs
.. ==============================================================

=====================================================
Runs 37 and 38: release run of 4.0
=====================================================

1 Run 37
========

Run 37 is ``make signoff`` on a clean clone of commit 7ec1f53, with an
empty build folder, an empty HOME and neither ``FLOW_HOME`` nor
``PDK_ROOT`` in the environment, on the machine alone but for the CI
run of the same commit. It took 28 minutes and exited 2. The steps
were as follows:

- ``make equivalence-rtl``: the eight-bank RTL and release 3.0's RTL
  (commit e833f9c) proved equivalent both ways, with the define left at
  its default and set to 8 (four proofs, nine macros compared at their
  pins).
- The eight-bank block built from synthesis to GDS gave release 3.0's
  final DEF::

      build/flow/final/anchovy_wlb.def: OK
      the eight-bank block is release 3.0's database

- The derivative built from synthesis to GDS gave run 36's final DEF
  (77ba3a4fa10ab8d812850fe86cc56e1a). Its views, named
  ``anchovy_wlb_log6``, passed the model check with 124 rows and no miss
  at both grades, and the GDS view read back with 385 cells.
- Both sign-offs of the derivative stopped at once::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The derivative's configurations had no rows in ``runs/signoff.csv``,
  and the Makefile had asked for ``--release --record`` together.
- For both designs the trunk report (0 targets missed), the own checks
  (gating 95.7%, SLVT 4.9% and 4.4%, 16 chains, no unknown control
  output, enable depth 2), the link gate check (12 runs) and the
  equivalence proof of the final netlist passed.

The Makefile now signs off the derivative with ``--release`` alone
(commit 316df6f), and the derivative's figures are recorded in a run of
their own on run 37's build.

2 Record of the derivative
==========================

The derivative's figures were recorded on run 37's build with
``--record`` and ``--only design,bench,size,placement,routing,power,
slack,exceptions,constrained``, both configurations side by side on 7
threads (about 45 minutes). All nine checks passed in both, and the
15 figures of each configuration were committed (commit 4afe402).

3 Run 38
========

Run 38 is ``make signoff`` started at commit 3510787 in run 37's clone
and build folder, with an empty HOME and neither ``FLOW_HOME`` nor
``PDK_ROOT`` set; the record was committed in that checkout while its
sign-offs ran. Every layout stage was up to date. It took 91 minutes
and exited 0. The eight-bank RTL was proved equivalent to release 3.0's
again, the eight-bank final DEF matched release 3.0's checksum, and the
derivative's views passed the model check at both grades. Both
sign-offs of the derivative passed with the release bars::

    SIGNOFF PASS anchovy_wlb_log6: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS anchovy_wlb_log6_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The trunk report, the own checks, the link gate check (12 runs at each
bank count) and the final netlist's equivalence passed for both
designs. The figures are given in the table below.

==============================  ===========  ===========
Figure                          1,200 MHz    1,066 MHz
==============================  ===========  ===========
Setup, worst (ps)               +22.2        +70.7
Hold, worst (ps)                +10.4        +10.4
Static drop, VDD and VSS        1.95, 1.84%  1.71, 1.62%
``power_mw``                    107.24       94.93
``macro_power_mw``              75.28        66.53
``sequential_power_mw``         14.69        13.05
``clock_power_mw``              6.43         5.72
``combinational_power_mw``      10.84        9.62
``leakage_power_mw``            0.9518       0.9518
``cell_area_um2``               7,285.5      7,285.5
Mutants, all and control        28 of 30,    28 of 30,
                                18 of 20     18 of 20
Lines and branches covered      98.8, 98.9%  98.6, 98.6%
==============================  ===========  ===========

The layout is run 36's (final DEF 77ba3a4fa10ab8d812850fe86cc56e1a),
shown in that run's record.
