Output delay tables of the top's views timed on the layout: release 1.3.1
=========================================================================

Release 1.3.1's hand-off failed its view check on two arcs (run x6, run
record r8): in the top's shift views at the slow corner, ``mbist_done`` and
``mbist_fail`` late rise at a clock slew of 0 stood 10.7 and 11.0 ps above
the layout, against the 10 ps bar, at both grades and in both timers. This
record covers the diagnosis, the change to the way the top's views are
made, and the runs that followed. Runs y0 and y1 are in ``runs/runs.csv``.

Diagnosis
---------

The late arc of ``mbist_done`` in the writer's view, at the slow corner of
the shift mode, against the layout timed on sign-off's SPEF:

=================  ==============  =================================
Load, pF           View, ns        Layout, ns
=================  ==============  =================================
0.0059 (the pin)   8.3377          8.3250
0.0159 (+10 fF)    8.3598          8.3491
=================  ==============  =================================

The writer kept three of the seven loads of its grid for this table (0.0059,
0.36 and 0.6 pF; the grid runs 0.6 pF times powers of 0.6, from the output
buffer's limit, down to the pin's own capacitance), and its values lie
12.7 ps above the layout at the pin's own load, where the table is exact in
the layout's terms. The early table of the same output is within 0.1 ps. The
layout's delay is nearly straight in the load (2.4 ps/fF), so the error is
the raise itself, not the interpolation. It is largest on these two outputs,
whose clock-to-output of 8.3 ns is the longest of either level; the raise on
the other outputs of the same view is 3.8 to 12.0 ps, and on the partition's
outputs it left every arc within 2.1 ps.

Three ways round it were tried first, and none serves:

- The writer has no option for its grid or its raise. Setting
  ``set_max_capacitance`` 0.1 pF on the top's outputs before writing left the
  view byte for byte the same: the grid follows the driving cell's limit.
- OpenROAD's ``write_timing_model`` on sign-off's exported database first
  wrote no arcs. The cause was in the script, not in the command:
  ``with_output_to_variable`` around ``read_sdc`` left OpenROAD's session
  without clocks. With the constraints read directly it wrote arcs, but only
  one per output, indexed by load alone, and scalar input checks, so its
  early arcs would stand about 2 ns above the layout.
- Changing the outputs' drivers is a change of the base layers, which this
  release keeps.

The change
----------

The top's views are written as before, and then, in the same session, on the
same layout, SPEF and constraints, every output's early and late delay
tables are timed again (``scripts/handoff/output_tables.tcl`` and
``output_tables.py``):

- the clock transitions are every one that the view's output tables use
  (seven or eight, from 0 to 2.49 or 2.50 ns);
- the loads are the writer's loads for that output, continued down to the
  pin's own capacitance by the grid's ratio (7 to 15 points);
- every other input is held as the writer holds it, at the largest
  transition of its tables in late paths and at 0 in early ones;
- each point is the latest and the earliest arrival at the output from the
  launching clock edge at the clock port, with the output's load set to the
  grid's total less the pin's own capacitance.

A missing point, a timing group that is neither early nor late, or a grid
that does not start at the pin's capacitance stops the view. The writer's own
view is kept in ``writer/`` beside it, with the grid, the measured points and
a report. The input checks, the transition tables and every arc of the
partition's views are the writer's. The partition's views were not changed,
because they are within 2.1 ps and are the views that the changed top was
signed off on; they came out byte for byte the same as in run m9.

Its bad case, ``make output-tables-case`` (in the release's cases), drops
one point of ``mbist_fail``'s late rise table from the measured file; the
view must not be written, and the error must name the output and the point.

Run y0: the hand-off with the new tables
----------------------------------------

``make release-131-handoff`` on the build of runs x0 to x8 (10 minutes):

================================  ==================  ================
Views                             Largest difference  Largest optimism
================================  ==================  ================
``evb_beam``, all sessions        2.1 ps              0.7 ps
``puppis_evb`` functional         3.6 ps              3.4 ps
``puppis_evb`` shift              2.7 ps              2.5 ps
================================  ==================  ================

Every session of both levels at both grades passed in both timers. The
largest difference at the top is now at a slew of 0.15 ns, between the
tables' points 0.0966 and 0.174 ns; ``mbist_done`` and ``mbist_fail`` late
rise at slew 0 agree with the layout to 0.0 ps. Against the writer's tables
the new late tables are 0.2 to 13.1 ps lower at the smallest transition and
load, and the early ones within 0.4 ps. The strobe pins' allowances and every
other step of the hand-off were unchanged; ``doc/pin_antenna.csv`` was
written again from this run, and only its header's digest of the typical view
changed.

Run y1: the release's bad cases
-------------------------------

``make release-131-cases`` on the same build, with the new case.
Every one of the 18 cases failed as it must, the new one among them: the
view was not written, and the error named ``mbist_fail``, its late rise, the
transition 0 and the load 0.0054127 pF.

Run m10: the release
--------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 6e76fd5, with
``build/`` empty and an empty HOME, passed whole in 137 minutes:

::

    signoff:evb_beam             PASS
    views:evb_beam-115           PASS
    signoff:evb_beam_125         PASS
    drc-extra-rules:release-1.3.1 PASS
    views:evb_beam-125           PASS
    signoff:puppis_evb           PASS
    signoff:puppis_evb_125       PASS
    signoff:strobe_diodes        PASS
    signoff:strobe_diodes_125    PASS
    checks:release-1.3.1         PASS
    checks:release-1.2           PASS
    handoff:release-1.3.1        PASS
    cases:release-1.3.1          PASS

The rebuilt release 1.2 partition and top (34 and 38 layers, 41,006 and
69,061 cells) and the rebuilt release 1.3 top matched their records. The
sign-off figures are those of runs b12, g4, m7, x2 and x3 (the changed top:
setup +0.875 and +0.413 ns, hold +0.069 ns), and flat timing across the
levels gave +0.291 ns setup at 125 MHz and +0.047 ns hold. The 24 views of
both levels were byte for byte those of run y0, and their checks gave the
same figures.
