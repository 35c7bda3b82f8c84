workload-power-5: both workloads at the 900 MHz grade's period
===============================================================

``make workload-power THREADS=4`` measured the virus and sustained workloads
by sign-off's power check at ``clk`` 1.111 ns, on the first routed layouts of
the 900 MHz grade. These were copies of the tile's layout, views and netlist
as routed for the grade, and of the top's routed layout of the same grade,
each stamped with the sum of ``constraints/grade_900.tcl``. They are a trial
of the flow, not the grade's final layouts.

Each run's configuration was written from ``signoff/vix_tile_900.toml`` or
``signoff/vix_unit_900.toml``, with measurement limits written from the
grade's locked limits. Every log begins with the period:

.. code-block:: text

   workload power: clk at 1.111 ns, the 900 MHz grade of constraints/grade_900.tcl
   PASS  power        3 of 3 items passed, 167 s
           note: activity is counted from 976.014 to 2393.65 ns of the run's 2610.49

Sign-off's own run of the virus took ``+period_ns=1.111`` and printed
``clk 1.111 ns``. The whole target took 10 minutes 48 seconds.

=============  ==========  ========================  ====================  ==============
Level          Workload    1.25 ns, release 1.0      1.111 ns, this run    Pins annotated
                           (``workload-power-4``)
=============  ==========  ========================  ====================  ==============
vix_tile       virus       3.718 mW                  4.154 mW              100%
vix_tile       sustained   2.475 mW                  2.778 mW              100%
vix_unit       virus       34.441 mW                 38.450 mW             100%
vix_unit       sustained   23.182 mW                 26.025 mW             100%
=============  ==========  ========================  ====================  ==============

The unit draws 11.6% more under the virus and 12.3% more under the sustained
workload. Dynamic power alone would rise by 1.25 / 1.111, 12.5%. The layouts
differ as well as the period (the tile has 57,253 annotated pins against
56,675, the top 84,788 against 77,750), so the rise is not the period's
alone. The windows are 976.0 to 2,393.7 ns for the virus (1,276 cycles) and
1,274.9 to 2,412.5 ns for the sustained workload (1,024 cycles).

``make workload-power-selftest`` passes, and shows the configuration step
failing on limits at 1.25 ns.

Not checked
-----------

The bench runs its clock at 1.112 ns when given 1.111 ns (``bench-3``), so
the activity is that of a clock 0.09% slower than the figures say. The ECO's
configuration (``make workload-power-eco``) was not run: its limits give
1.25 ns, so the configuration step stops on it at this grade. The IR drop at
the grade's power was not measured.
