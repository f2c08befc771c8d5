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
