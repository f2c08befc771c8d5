.. ==============================================================
.. 34_record_3_0_database.rst
.. Record sign-off of release 3.0's database
.. ==============================================================

==================================================
Run 34: record sign-off of release 3.0's database
==================================================

1 Run
=====

Run 34 signed off run 33's final layout (release 3.0, final DEF
31fe1e7b6402d54f8faddca4be431dac) in both configurations with
``--record``, side by side on 4 threads each, in a checkout of commit
e833f9c with the derivative's two locked limit files added, which the
lock check asks for. The run wrote the figures of ``anchovy_wlb`` and
``anchovy_wlb_1200`` into ``runs/signoff.csv`` in place of run 31's.
The machine was shared with the derivative's first layouts and two
other runs, and the sign-offs took 150 and 140 minutes.

2 Result
========

Both configurations passed every check::

    SIGNOFF PASS anchovy_wlb_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS anchovy_wlb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal run 33's, as the layout is the same. The table below
gives the recorded figures that changed against run 31's.

==================  ===========  ===========  ===========  ===========
Figure              Run 31,      Run 34,      Run 31,      Run 34,
                    1,200 MHz    1,200 MHz    1,066 MHz    1,066 MHz
==================  ===========  ===========  ===========  ===========
``power_mw``        130.77       130.53       115.75       115.53
``setup_slack_ns``  0.0170       0.0140       0.0655       0.0625
``hold_slack_ns``   0.0060       0.0040       0.0060       0.0040
==================  ===========  ===========  ===========  ===========

The layout of release 3.0 is shown below with its macros, regions and
trunk (``make picture-plan``).

.. image:: img/plan_3_0_run33.png
   :width: 600
