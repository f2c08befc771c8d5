.. ==============================================================
.. 16_release.rst
.. Release 1.0 from a clean checkout
.. ==============================================================

==================================================
Run 16: release 1.0
==================================================

1 Run
=====

Run 16 is the release run. Commit 45ddabc, which holds the figures of
run 15 in ``runs/signoff.csv``, was cloned into a new folder beside the
locked limits, with ``build/`` linked to an empty folder, and ``make
signoff`` was run there with 8 threads. It synthesized the RTL, built
the layout to GDS, wrote the hand-off views and checked their timing
models, ran ``signoff run signoff/anchovy_wlb.toml --release``, wrote the
trunk report and ran the project's own checks on the final layout. The
whole target took 27 minutes and ended with exit 0. The final DEF had
the same checksum as those of run 15 and of the working build
(34115ba976b650e67308570ba6f82c19), so the layout is that of run 15.

The sign-off ended as follows::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS anchovy_wlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars only the design's own bench counts for coverage
and mutants. Its runs reached 98.5% of the lines and 98.6% of the
branches, and caught 30 of 30 mutants over all modules and 18 of 20 in
control logic, against bars of 26 and 14. The two survivors were::

    survivor 99 (control): rtl/reset_sync.sv:18: u_apb_reset.test_mode stuck at 0 in 'arst_n | test_mode', in the logic of u_core_reset.clear_n
    survivor 106 (control): rtl/link_rx.sv:139: u_link_rx.fresh_q stuck at 0 in '~fresh_q', in the logic of u_link_rx.pair_news

Mutant 99 lies in the reset bypass of test mode, which only the
test-mode bench drives, and mutant 106 only writes idle pairs that the
receive filter would drop (Anchovy-WLB verification plan, section 3.2).

2 Result
========

Every figure of the sign-off equalled that of run 15, which gives the
comparison with run 11 and the worst paths (``15_closure_signoff.rst``).
The other parts of the target gave the lines below::

    PASS model_check 120 rows within limits
    PASS gating_share 95.7% of 7404 CLK_CORE flops behind a regional gate that can close (at least 90%), 95.7% behind any gate
    PASS slvt_share 6.0% of 55543 standard cells are SLVT (at most 35%)
    PASS scan_shift 16 chains of 10210 flops in all, length and 65 or more bits each right at 100 MHz
    PASS reset_x 0 of 11 control outputs unknown between 560 and 3000 ns
    PASS link_gate 12 runs

The largest difference of the model check was 0.59 ps, the setup of
``m_axi_wready`` at FF (42.54 ps in the model, 41.95 ps on the block).
The trunk report met every target, with CLK_CORE insertion 293.5 ps,
skew 31.2 ps, trunk window 11.1 ps and CLK_LRX 228.4 ps and 17.5 ps.

3 Views
=======

The hand-off views of this run, labelled run 16, are the GDS, the
abstract LEF, the netlists with and without supply pins, the Liberty
and SPEF of SS and FF, the stand-alone constraints of ``func`` and
``shift`` at SS and FF, and the trunk report (Anchovy-WLB hand-off
views). The generated tables of the integration notes were written from
them with ``make integration-tables``. None of the views is committed.

4 Not checked
=============

The items that run 15 lists as not checked hold here too. The views
were not read into a top level.
