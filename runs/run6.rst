Run6: ``make signoff`` from a clean checkout
=============================================

Run6 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 97ec952,
with ``build/`` linked to an empty folder, so every stage ran from the RTL:
synthesis, floorplan, placement, clock trees, routing, the ECO stage, GDS,
``signoff run signoff/rxll.toml -j 8`` (without ``--record``, so the
``record`` check compared its figures with run5's ``runs/signoff.csv``),
then ``make own-checks views``. The flow files are those of run5 (commit
93c5b3c); 97ec952 changed only the hand-off views.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result against run5
   * - synth, floorplan, gplace, place
     - 164, 114, 347, 294
     - placed database identical (ORFS's odb checksum f8d30b05 in both)
   * - cts
     - 674
     - identical database (checksum 5229642), 8,914 hold buffers
   * - route
     - 4,488
     - global route setup +22.1 ps, hold +11.8 ps, 551 hold buffers;
       detailed route 23,040, 4,158, 2,954, 105, 0 violations, as in run5
   * - eco
     - 5,227
     - the same 306 clock swaps and 391 swaps in all, the same split of
       net8041; 51 minutes of this is a pause (below)
   * - final, sign-off, own checks, views
     - about 50 minutes together
     -

The whole ``make signoff`` took 218.6 minutes and ended with status 0.
A second run (run7) shared the machine. Its detailed route and this run's
ECO buffer session each take about 25 GB, and the machine has 47 GB, so
this run's ECO buffer session was stopped (SIGSTOP) as it started and
resumed when run7's detailed route had ended. The stop does not change
the result.

Sign-off
--------

::

    PASS  slack        39 of 39 items passed, 272 s
    PASS  clocks       28 of 28 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxll: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in the report equals run5's: func SS setup +4.7 ps, FF hold
+2.3 ps, shift SS setup +146.9 ps, 62,772 placed cells, 619,107 um of wire,
IR drop 2.40%, power 68.90 mW. The ``record`` check, which run5's
``--record`` run could not judge, passes here. All verdict lines are in
``runs/run6_signoff.txt``.

Own checks and views
--------------------

``make own-checks``: the reset X check, the scan shift simulation (21
chains) and ``scripts/measure/measure.py`` pass. The summary and lane table
that ``measure.py`` wrote are identical, line for line, to
``runs/run5_measure.csv`` and ``runs/run5_lanes.csv`` (SLVT 12.1% of 62,772
logic cells). The layout is run5's, so ``runs/run5_routed.png`` shows it. ``make views`` wrote both corners' models
without the port driving cells, and ``scripts/check_views.py`` passed:
core_clk clock-tree arcs 136.1 to 212.3 ps fast and 226.0 to 301.7 ps slow,
where the models that run5 handed off carried the port driver's 12 to 34 ps.

Unit picture
------------

``runs/run6_units.png`` shows the final placement coloured by unit. It was
drawn by ``scripts/unit_picture.py`` (``make picture``) from run5's final
database, which has the same SHA-256 (c499c5fe) as run6's, so it is run6's
layout as well. The flops carry their unit in their instance names, but the
synthesized logic and the repair buffers do not, so the script gives each of
those cells the unit of the registers that it feeds (or, failing that, of its
driver). 437 cells are left without a unit.

.. image:: run6_units.png
