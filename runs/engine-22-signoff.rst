Engine-22, both levels signed off in one build
==============================================

``make signoff views`` was run on commit 6b7460c from the build folder of
the last runs. It rebuilt the slice through every stage of its flow and the
top's flow stages as well, wrote the slice's views one corner a session, and
ran the whole sign-off of the slice, then of the top, then the project's own
checks, and then wrote the hand-off set. The rebuilt top's final DEF and
routed database are byte for byte those of engine-22, and the slice's
figures equal those of slice-14, so the flow repeats exactly. The build took
126 minutes on 15 cores, 83 of them in the top's sign-off (DRC alone 63).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS
     - hold, FF
     - IR drop
     - DRC
   * - ``pws_slice``
     - SIGNOFF PASS, 28 checks
     - +54.1 ps
     - +11.0 ps
     - 0.30%
     - 0
   * - ``pws_engine``
     - SIGNOFF PASS, 30 checks
     - +35.8 ps
     - +15.3 ps
     - 1.53%
     - 0

The top's ``levels`` check, which failed in the run on engine-22 before, now
passes, since the slice's passing run is newer than every file that it
reads. The verdict lines of both runs are in ``runs/signoff-pws_slice.txt``
and ``runs/signoff-pws_engine.txt``.

Clock arrival across the levels
-------------------------------

Flat timing now reports the rising-edge arrival at the clock pin of every
register, by clock and by placement, and fails when a slice's median is
more than 30 ps from the median of the top's ``core_clk`` registers, or the
top's ``axi_clk`` registers are. On the final netlists and the sign-off
extraction (``runs/flat-timing-engine-22.txt``):

.. list-table::
   :header-rows: 1

   * - corner
     - top ``core_clk`` median
     - slices' medians
     - top ``axi_clk`` median
     - largest offset
   * - SS
     - 531.2 ps
     - 538.1 to 556.6 ps
     - 549.3 ps
     - +25.4 ps (``u_slice_3``)
   * - FF
     - 306.7 ps
     - 312.4 to 329.0 ps
     - 299.7 ps
     - +22.4 ps (``u_slice_3``)

Every slice arrives later than the top, by 7 to 25 ps at SS and 6 to 22 ps
at FF, and the two slices at the ends of each row arrive latest. The
slices' memories sit a further 17 to 30 ps behind their own registers,
since their clock pins hang on the register tree below its last level. With an arrival
limit of 1 ps the same session fails, as it must.

Slack across the levels is unchanged from the first assembly: +23.5 ps
setup at SS and +11.3 ps hold at FF in ``func``. Idle standard-cell power
read 13.1% of full load (9.9 of 75.7 mW), and the four-state reset check
and the scan shift passed.

Hand-off set
------------

``build/handoff`` holds the top's GDS with the slices merged, its DEF, LEF,
Liberty views at the slow, typical and fast corners (each written in a
session of its own), the final netlists and extracted SPEF of both levels,
and the top's constraints. The project's SDC takes the reference register
of each port budget from a procedure of the sign-off installation, which an
integrator may not have, so the hand-off constraints are written out
resolved from the final layout, one file for each of ``func`` and
``shift`` (``flow/scripts/handoff_sdc.tcl``). Read in place of the
project's SDC on the final layout at SS, they give the same worst slack in
both modes (setup +31.5 ps in ``func``, hold +30.1 ps, with the flow's
extraction).

The views were then timed against the netlists of both levels with the
sign-off extraction, each as one instance in a wrapper with the engine's
ports, under the hand-off SDC with its budgets taken to the clock ports.
The first views, written from the flow's own extraction as the flow writes
the slice's, failed: the flow's extraction gives the top's tree 10 to 20 ps
less insertion than sign-off's (the top's ``core_clk`` median at SS was
517.7 ps with the one and 531.2 ps with the other), so the views read hold
at the inputs up to 25.6 ps better than the netlists. Written from the
sign-off extraction at both levels, they pass at every port bit:

.. list-table::
   :header-rows: 1

   * - views written from
     - setup, view less netlist
     - hold, view less netlist
   * - flow extraction (SS)
     - -33.1 to +39.2 ps
     - -39.0 to +25.6 ps
   * - sign-off extraction, both levels (SS)
     - -6.9 to +0.3 ps
     - -0.5 to +4.3 ps
   * - sign-off extraction, both levels (FF)
     - -4.7 to +0.2 ps
     - -0.4 to +3.4 ps

The check allows 5 ps of optimism and 20 ps of pessimism, and fails when
the fast view is read at SS. Clock ports are not compared, nor the reset
inputs, whose bound ignores clock latency (``doc/integration.rst``). The
excerpt is ``runs/view-timing-engine-22.txt``. The slice's own views, on
which the top was built, still come from the flow's extraction.

Bench after the run
-------------------

Six tests were added to the bench after the sign-off run, against surviving
mutants (``doc/verification.rst``). The bench, coverage and mutation checks
were run again alone at both levels (``--only
lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``pws_slice``, whole run
     - 86.7%
     - 80%
     - 99.9%
     - 99.7%
   * - ``pws_slice``, new bench
     - 90%
     - 85%
     - 99.9%
     - 99.7%
   * - ``pws_engine``, whole run
     - 86.7%
     - 80%
     - 99.7%
     - 99.2%
   * - ``pws_engine``, new bench
     - 90%
     - 90%
     - 99.7%
     - 99.2%

The whole runs above used the bench before these tests. The gate-level
bench with them was run alone afterwards (``--only gatesim``) on the final
netlists of both levels, and passed (18 of 18 items at each level).
