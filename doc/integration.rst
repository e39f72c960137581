Integration notes
=================

The engine is handed over as one hardened block, ``pws_engine``, with the
eight ``pws_slice`` partitions merged into its GDS. These notes give what
chip integration needs beyond the port list in ``interface.rst``.

Views
-----

``make views`` builds the hand-off set under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``pws_engine.gds``, slices merged
   * - abstract
     - ``pws_engine.lef``
   * - timing
     - ``pws_engine_slow.lib``, ``pws_engine_typical.lib``,
       ``pws_engine_fast.lib``, each written with one corner loaded, from
       the sign-off extraction of both levels
   * - netlist
     - ``pws_engine.v`` (top) and ``pws_slice.v``
   * - parasitics
     - ``pws_engine_CORNER.spef`` and ``pws_slice_CORNER.spef``
   * - constraints
     - ``pws_engine_func.sdc`` and ``pws_engine_shift.sdc``

The SDC is in picoseconds and femtofarads, as the ASAP7 libraries are. Each
port budget counts from a reference register inside the block, which the
SDC names with ``-reference_pin``. These references hold only where the
netlists are timed. With the timing views, the budgets count from the clock
ports, and the views' arcs carry the insertion.

``make views`` times each view against the netlists of both levels with
their extracted parasitics, with the budgets taken to the clock ports. At
every port bit and all three corners the view reads within 4.3 ps better
and 6.9 ps worse than the netlists (``runs/view-timing-engine-22.txt``).
The two reset inputs are the exception. Their bound of one clock period to
the first synchronizer stage ignores clock latency, which a view cannot
express, so a view reads them 250 to 480 ps better than the netlists.
``rst_n`` and ``axi_aresetn`` must therefore be timed against the netlists.

Clocks
------

``clk`` carries ``core_clk`` at 830 MHz. ``axi_aclk`` carries ``axi_clk`` at
415 MHz and must come from the same source as ``clk``, divided by two and
rising with every other rising edge of ``clk`` at the block's pins. The two
are timed together and there is no synchronizer between them, so any skew
between the two pins beyond the insertion that the block's views state
comes straight off the crossing paths. In scan shift both pins carry the
same 100 MHz clock in phase.

Resets and test pins
--------------------

``rst_n`` and ``axi_aresetn`` may be driven asynchronously. Each must stay
low for four cycles of its own clock. ``scan_en`` and ``test_mode`` must be
held low in functional use. The scan chains are ``scan_in[8:0]`` to
``scan_out[8:0]``: chains 0 to 7 on ``core_clk``, each through one slice,
and chain 8 on ``axi_clk``. ASAP7's scan flop has only an inverted output,
so a chain may invert. The stitching step writes each chain's order and
length beside the placed database (``scan_chains.txt``).

Port timing
-----------

Every port has a register next to its pin. The budgets of ``plan.rst``
assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load at each pin, and
count from the mean clock arrival at the block's registers.

Power
-----

VDD and VSS enter on M9 straps, which are meant to lie under the package's
bumps. The block's share of static IR drop is 1.7% at the top and 0.8%
inside each slice, so the supply delivered to the M9 straps must hold the
rest of the chip's 2.5% budget.
