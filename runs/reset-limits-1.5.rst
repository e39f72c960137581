Reset limits of release 1.5
===========================

Release 1.5 clears the generation's counts of owed requests when the core
reset and the AXI reset act together (``full_reset`` in ``pws_engine.sv``
is ``reset_pending & axi_reset``). Its interface called any moment with both
inputs low a power-up reset and gave no limit on how the two resets meet.
Two sequences that it allowed went wrong in simulation of release 1.5's RTL
(fc6a6ae). Those simulations are not part of the bench and were not
repeated here, so the cycle numbers below come from them. Cycles are rising
edges of ``clk`` from the start of simulation.

.. list-table::
   :header-rows: 1

   * - sequence
     - result on release 1.5
   * - power-up reset, one answer held under each of the 16 values, then
       ``rst_n`` low 4901 to 4912 and ``axi_aresetn`` low 4910 to 4922
       (2 cycles together), host answers none of the held requests
     - counts not cleared, generation held for good: an arm that missed at
       cycle 5189 sent no refill request in 3,000 cycles
   * - the same with 4 or 8 cycles together, in either phase of
       ``axi_aclk``
     - counts cleared, the request leaves about 26 cycles after the reset
   * - ``axi_aresetn`` low 295 to 303, ``rst_n`` falls 125 ps after it
       rises (low to 307), with an answer of generation 7 held, then 16 core
       resets until generation 7 is current again
     - counts cleared by the core reset: the held answer (``rfd_id`` 0x3E0,
       data 0x3E8) was installed at 6212 and ``ntf`` carried ``FIRED`` for
       index 17 with 0x3E8 at 6228, against its ``NE`` 0x7DF
   * - ``rst_n`` falling 1 cycle after ``axi_aresetn`` rises
     - as above in some phases of ``axi_aclk``
   * - ``rst_n`` falling 2, 3 or 5 cycles after ``axi_aresetn`` rises, or
       ``axi_aresetn`` falling 0 to 2 cycles after ``rst_n`` rises
     - counts kept, held answer dropped

Cause
-----

Both inputs pass two-stage synchronizers (``eng_clkrst.sv``), so the clear
acts at a ``clk`` edge only when ``rst_n`` was low two edges earlier and
``axi_aresetn`` was low at the second-last ``axi_aclk`` edge before it,
three or four ``clk`` edges earlier. From this:

* An overlap surely clears the counts once it holds an ``axi_aclk`` edge
  and the ``clk`` edge after it, which any overlap longer than three
  ``clk`` cycles does. Two cycles may be missed, depending on the phase.
* A fall of ``rst_n`` after ``axi_aresetn`` rises can still meet the tail
  of the synchronized AXI reset if the first ``clk`` edge that samples it
  low comes no later than the first ``axi_aclk`` edge that samples
  ``axi_aresetn`` high. A fall after the second ``axi_aclk`` edge leaves
  one AXI cycle of margin beyond that.
* An AXI reset that starts after ``rst_n`` rises is first seen three
  ``clk`` edges after the ``axi_aclk`` edge that samples it, by which time
  ``reset_pending`` has fallen, so it never clears the counts.

Fix
---

The interface (Resets) and the integration notes (Resets) now ask for an
overlap of at least four ``axi_aclk`` cycles at every reset of both domains,
which is more than twice the three ``clk`` cycles needed, and forbid shorter
overlaps and a fall of ``rst_n`` before the second ``axi_aclk`` edge after
``axi_aresetn`` rises. Every other sequence keeps the counts. The RTL, the
constraints, the bench and the layout are unchanged, and no run was made
for this change.

Not checked
-----------

No bench test places the resets at these limits, and the bench does not
flag a sequence outside them (``doc/verification.rst``, Gaps). The margins
above come from reading the synchronizers, not from a simulation sweep of
phases.
