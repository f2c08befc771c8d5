.. ==============================================================
.. 30_slot_memory.rst
.. First sign-off of release 3.0, stopped on the RTL check
.. ==============================================================

==================================================
Run 30: first sign-off of release 3.0
==================================================

1 Run
=====

Run 30 is the sign-off of run 29's layout (commit 612ed7d) in both
configurations with ``--record``, side by side on 7 threads each. It was
stopped after 15 minutes, once every check but ``bench``, ``gatesim``,
``power``, ``ir``, ``drc`` and the goals had ended, because the RTL
check had failed in both and its fix changes the RTL, so the layout had
to be built again (run 31).

2 Result
========

The checks that ended are listed below, for both grades alike::

    PASS  lock, placement, size, design, structure, grid
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  crossings    10 of 10 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics, electrical, corners, lvs, macros
    PASS  slack        48 of 48 items passed

The receive FIFO's slots were elements of one array, each written in
its own always block on its own gated clock. The sign-off's RTL reader
makes one memory of such an array, and a memory with eight write clocks
cannot be mapped to registers, so it stayed a ``$mem_v2`` cell that no
Liberty describes. Synthesis, the simulators and the equivalence proof
had taken it as eight registers. Each slot is now a register of its own
in the slot's generate block, read through a wire array (commit
93c9fdf); the sign-off's reader then finds no memory in the RTL.

The mutants check of the same RTL, run alone before (``--only
mutants`` at 1,200 MHz), had passed with 29 of 30 and 19 of 20 caught,
but noted that the survivors could not be tried for equivalence because
of the same cell.

3 Not checked here
==================

The bench, gate-level simulation, power, drop and DRC of this layout
were not reached; run 31 has them for the layout with the fix.
