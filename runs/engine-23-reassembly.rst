engine-23: slice rebudgeted once, top reassembled on sign-off views
===================================================================

The first assembly (engine-22, signed off as engine-22p) was timed flat
with sign-off's extraction of both levels, every slice port's outside delay
was read per placement (``make port-context``), and the slice's budgets
were set once from the worst context (``doc/budget.rst``). The slice was
then closed again and the top rebuilt on slice views written from the
slice's sign-off extraction.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - slice-16
     - new budgets, whole sign-off
     - FAIL electrical: ``port_buffers: 4 ports meet logic with no buffer
       or pad between: scan_in[0] ... scan_in[3]``; every other check that
       finished passed (slack included)
   * - slice-17
     - setup repair told to keep port buffers
     - the same failure: the scan inputs never had a buffer. Ports are
       buffered at floorplan, while the scan inputs are still unread, and
       the chains connect them straight to the first flop. Setting taken
       back.
   * - slice-18
     - the stitching puts a buffer at each scan input's pin, kept from
       repair
     - electrical, slack and parasitics pass (``--only``); flow slack
       +12.9 ps setup at SS, +13.4 ps hold at FF

The new budgets give the slice less time on most interfaces (the request
inputs 309 ps inside instead of 719 ps), so its synthesis grew from 23,910
to 25,024 cells (3,418 um2) and its starting utilization from 54.2% to
54.5% in the frozen outline. The worst flow path is ``scan_out[3]`` in
functional mode, whose context is 930 ps.

Slice views
-----------

The views for the top are now written after the slice's sign-off run, from
that run's parasitics, one corner a run. The first set written in this
series came from a database and extraction that did not match (2,002
warnings that a SPEF net lacks a pin, 815 nets without parasitics) and was
written again before the top was built; the view logs must show no such
warning.

Top
---

The top was synthesized and laid out again on those views with no change to
its scripts: setup +31.2 ps and hold +13.8 ps on the flow's extraction,
global routing from 49,860 tracks of first overflow down to 31, and the
sign-off checks ``parasitics``, ``slack`` and ``electrical`` pass
(``--only``).

Flat timing
-----------

.. list-table:: Flat timing of both levels with sign-off's extraction (ps)
   :header-rows: 1

   * - Figure
     - engine-22
     - engine-23
   * - setup, worst, func SS
     - +23.5
     - +17.5
   * - hold, worst, func FF
     - +11.3
     - +13.1
   * - slice-internal setup, func SS
     - +76.8
     - +35.1
   * - largest slice clock offset, SS
     - +25.4 (``u_slice_3``)
     - +16.5 (``u_slice_3``)
   * - largest slice clock offset, FF
     - +22.4 (``u_slice_3``)
     - +19.1 (``u_slice_3``)

The slice views from sign-off's extraction brought the slices 9 ps closer
at SS and 3 ps closer at FF. The rest has another cause: in the flow's own
extraction the clock pins of the outer slices (0, 3, 4 and 7) arrive 13 ps
after those of the middle ones (316.6 to 330.2 ps at SS), and the tree
builder leaves that skew, which lies well within its default limit of 10%
of the period. Two more attempts were made from the clock tree on:

* A skew limit of 20 ps on the tree builder. The tree came out with
  latencies of 635 to 870 ps, against 330 to 547 ps, and the AXI tree was
  delayed to match. That costs more than it gains and was not kept.
* Evening the built tree before hold repair with a 25 ps limit. Its one
  round made the estimated skew worse (89.8 ps against 87.6 ps) and was
  undone, so the tree stayed as built.

The offset therefore stays over the 15 ps target and is listed in
``signoff/pending``.

Repair buffers
--------------

The reassembled top has 19,144 repair buffers (19,400 in engine-22), by the
same causes as in ``engine-22-repair-buffers.rst``. One more run from the
clock tree on (engine-23b) left out the repair on global-route estimates,
which buffers nets that the global routes take over or into the slices and
spends hold buffers on an end it cannot mend, and left slew, load, setup and
hold to the repair on extracted wires:

.. list-table::
   :header-rows: 1

   * - Run
     - Slew and load
     - Setup
     - Hold
     - Setup, hold (flow extraction)
   * - engine-23
     - 8,856
     - 4,224
     - 5,975
     - +31.2 ps, +13.8 ps
   * - engine-23b
     - 3,415
     - 4,490
     - 4,369
     - +6.2 ps, +11.5 ps

It saves 6,785 buffers, a third of them, but leaves the top with 6 ps of
setup slack on the flow's extraction, and flat timing reads the top's worst
path about 14 ps worse than the top alone, so it was not taken into the
release without a flat run of its own. It is the next step for the buffer
count.
