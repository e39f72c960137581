Integration notes
=================

``pws_engine`` is handed to chip integration as one hardened block, built in
ASAP7 for an 830 MHz core clock. It is the top level with the eight
``pws_slice`` partitions merged into its GDS. Its ports and what they do are
specified in *Interface*, and these notes give what placing, powering and
timing the block needs beyond that.

Release 1.5 is a new run of both levels from RTL, with the outline, the
pins and the flow of release 1.4. Figures taken from the layout come from
release 1.5's build of commit fc6a6ae (``runs/release-1.5.rst``), unless a
table or sentence names an earlier release.

Hand-off views
--------------

``make views`` builds the hand-off set under ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - file
   * - layout
     - ``pws_engine.gds``, slices merged, and ``pws_engine.def``
   * - abstract
     - ``pws_engine.lef``, and the slice's ``pws_slice.lef``
   * - timing
     - ``pws_engine_slow.lib`` (SS, 0.63 V, 100 C), ``pws_engine_typical.lib``
       (TT, 0.70 V, 25 C) and ``pws_engine_fast.lib`` (FF, 0.77 V, 0 C), each
       written with one corner loaded, from the sign-off extraction of both
       levels, and the slice's ``pws_slice_slow.lib``,
       ``pws_slice_typical.lib`` and ``pws_slice_fast.lib``, on which the
       top was built
   * - netlist
     - ``pws_engine.v`` (top) and ``pws_slice.v``
   * - parasitics
     - ``pws_engine_CORNER.spef`` and ``pws_slice_CORNER.spef`` for SS, TT
       and FF. The three files of a level are identical, because one set of
       RC rules serves all three corners.
   * - constraints
     - ``pws_engine_func.sdc`` and ``pws_engine_shift.sdc``, with the port
       references resolved

The SDC is in picoseconds and femtofarads, as the ASAP7 libraries are. Each
port budget counts from a reference register inside the block, which the
SDC names with ``-reference_pin``. These references hold only where the
netlists are timed. With the timing views, the budgets count from the clock
ports, and the views' arcs carry the insertion.

``make views`` times each view against the netlists of both levels with
their extracted parasitics, with the budgets taken to the clock ports. It
fails when a view reads a port bit more than 5 ps better or 20 ps worse than
the netlists. The clock ports are not compared, and neither are the two
reset inputs, which the views misstate (see `Limits of the views`_).

.. list-table:: View slack less netlist slack over the 748 timed port bits, release 1.5 (``runs/view-timing-release-1.5.txt``)
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - -4.7 to +0.4
     - -1.9 to +3.9
   * - TT
     - -4.3 to +0.8
     - -1.0 to +3.4
   * - FF
     - -3.7 to +0.4
     - -0.8 to +2.9

A positive figure means that the view is optimistic. Every bit is within
the limits at all three corners, so the check passes. The views are at
most 0.8 ps optimistic (setup of ``scan_out[2]`` at TT) and at most 4.7 ps
pessimistic (setup of ``snp_addr[32]`` at SS), and they read
``snp_rsp_ready`` within 0.2 ps of the netlists at every corner.

Outline and pins
----------------

The block is 713.88 x 356.94 um with its origin at 0 0 (``SIZE`` in the
LEF). The eight slices stand in two rows of four about a horizontal spine
50 um high, the lower row mirrored. The update ports come in at the west end
of the spine, the host-side ports at its east end, and the AXI, clock, reset
and test ports at the middle of the north edge. The south edge has no pins.

.. list-table:: Signal pins, release 1.5 (``flow/scripts/engine_pins.tcl``, final DEF ``build/pws_engine/results/asap7/pws_engine/base/6_final.def``)
   :header-rows: 1
   :widths: 9 39 8 10 24 10

   * - edge
     - ports, from the south or west end
     - layer
     - pitch (um)
     - span (um)
     - pins
   * - west
     - ``upd0_*``, ``upd1_*``
     - M4
     - 0.48
     - y = 124.956 to 231.996
     - 224
   * - east
     - ``arm_*``, ``ntf_*``, ``snp_*`` (with ``snp_rsp_*``), ``rfq_*``,
       ``rfd_*``
     - M4
     - 0.384
     - y = 100.716 to 256.236
     - 406
   * - north
     - ``s_axi_*``, then ``clk``, ``axi_aclk``, ``rst_n``, ``axi_aresetn``,
       then ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``
     - M5
     - 0.096
     - x = 350.748 to 363.132
     - 130

Each pin is a 0.024 x 0.084 um shape on a track at the die edge, and the
names within a group are in dictionary order. The west and east groups are
centred on the spine (y = 178.47 um) and the north group on the middle
channel between the slices, which runs down to the spine's centre.

The abstract blocks M1 to M9 over the whole outline, so no chip wire may
cross the block. Signals reach it only at the pins above and the supplies
only at its M9 straps (see `Power`_). Inside, the layers are used as
follows:

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - clocks
     - supply
   * - top
     - M2 to M7, and only M7 over the slices
     - M4 to M7
     - M1 and M2 rails, M7 straps, M8 and M9 mesh
   * - each slice
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6

Clocks
------

``clk`` carries ``core_clk`` at 830 MHz (1,204.8 ps). ``axi_aclk`` carries
``axi_clk`` at 415 MHz (2,409.6 ps) and clocks only the AXI4-Lite target
(``u_axi``) and its reset synchronizer, the 104 flops of scan chain 8. The
two are timed together as related clocks. The control registers (``u_csr``,
on ``core_clk``) and the AXI target exchange data over paths timed in one
cycle of ``clk``, with no synchronizer between them.

The chip's clock generator and tree must therefore provide:

* ``axi_aclk`` from the same source as ``clk``, divided by two, its rising
  edge at the block's pin coinciding with every other rising edge of ``clk``
  at its pin.
* The two pins balanced as sinks of one tree. The block was closed with the
  two edges coincident at the pins and 36 ps of setup and 8 ps of hold
  uncertainty on each clock, and it balances its two trees from the
  pins (the AXI tree is delayed at its root to the core tree's insertion).
  Skew between the pins comes straight off the paths between the two
  domains. These lie inside the block, so no view shows them and chip
  timing with the views cannot check them.
* A duty cycle that keeps the minimum pulse widths below. Every functional
  path runs from a rising edge to a rising edge (the views carry no
  falling-edge arc), so the duty cycle matters for nothing else in
  functional use. Only the scan chains' lockup latches work on the low
  phase.
* In shift, the same 100 MHz clock on both pins, in phase and not divided.
  Each of chains 0 to 7 enters its slice through a lockup latch that is
  open while the clock is low, so that hop has only the low phase of the
  shift clock.

The insertion that the integrator sees is in the timing views, as their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The port budgets
count from the mean arrival at the block's port registers, which sign-off
reports (``build/signoff/pws_engine/report.json``).

.. list-table:: Clock insertion, rising edge, 20 ps input transition at the pin, release 1.5 (ps, tree from the timing views in ``build/handoff/``, means from ``build/signoff/pws_engine/report.json``)
   :header-rows: 1

   * - corner (view)
     - ``clk``, mean at the port registers
     - ``clk``, tree min to max
     - ``axi_aclk``, mean at the port registers
     - ``axi_aclk``, tree min to max
   * - SS (slow)
     - 567.1
     - 478.3 to 600.9
     - 575.3
     - 566.8 to 583.7
   * - TT (typical)
     - 414.1
     - 355.2 to 442.8
     - 417.2
     - 413.2 to 425.9
   * - FF (fast)
     - 325.0
     - 276.6 to 356.3
     - 325.0
     - 322.8 to 332.9

Most registers on ``clk`` sit behind clock gates that synthesis added, so
that tree spreads wider than the tree of ``axi_aclk``.

Two figures are the starting point for the chip's clock plan. The block's
registers sit 478.3 to 600.9 ps of insertion behind the ``clk`` pin at SS
(the table above), and the clock network draws 15.7 of the engine's
40.8 mW at full load and 2.3 of its 4.3 mW idle (``make power-breakdown``
on release 1.2, ``runs/release-1.2.rst``). A chip tree that reaches the
pins late, or whose own power counts against the same budget, should plan
with both. The power breakdown was not measured for releases 1.4 and 1.5.
The idle power check of release 1.5 gives 41.31 mW of standard-cell power
at full load and 5.24 mW idle, 12.7% of full load
(``runs/release-1.5.rst``).

``axi_aclk`` enters the spine through a buffer placed below its pin. The
delay at the root of its tree is a chain of 14 buffers, and the tree ends
in six buffers, the entry buffer and five copies of it, which clock the
104 ``axi_clk`` registers. In flat timing (``runs/flat-timing-release-1.5.txt``)
these registers receive the clock 609.2 to 612.2 ps after the pin at SS
and 342.0 to 346.0 ps at FF, against medians of 613.8 and 351.4 ps at the
top's ``core_clk`` registers.

.. list-table:: Pulse widths and the shift hop, release 1.5
   :header-rows: 1

   * - figure
     - value
     - source
   * - ``clk`` minimum high and low pulse at SS
     - 141.7 ps and 177.7 ps
     - ``pws_engine_slow.lib``, 20 ps transition
   * - ``axi_aclk`` minimum high and low pulse at SS
     - 41.2 ps and 217.4 ps
     - ``pws_engine_slow.lib``, 20 ps transition
   * - lockup latch to slice chain in ``shift`` at 50% duty, setup slack at SS
     - 4.67 ns (``scan_lockup_6`` to ``u_slice_6/scan_in[0]``)
     - sign-off slack check (``build/signoff/pws_engine/timing/shift/SS/setup.rpt``)

Port budgets
------------

Every port has a register next to its pin. A budget is the external delay
allowed outside the pin, on inputs and outputs alike, counted from the mean
clock arrival at the block's port registers, with a least delay of 0 ps for
hold. The block keeps the period less the budget less the 36 ps setup
uncertainty. Each input was timed with a ``BUFx4_ASAP7_75t_R`` driver and
each output with a 5 fF load (``constraints/pws_engine.sdc`` and
``signoff/pws_engine.toml``).

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 22 26 8 11 17 16

   * - interface
     - ports
     - edge
     - clock
     - external delay (ps)
     - inside the block (ps)
   * - updates
     - ``upd0_*``, ``upd1_*``
     - west
     - ``core_clk``
     - 480
     - 689
   * - wait-arm, notification
     - ``arm_*``, ``ntf_*``
     - east
     - ``core_clk``
     - 540
     - 629
   * - refill
     - ``rfq_*``, ``rfd_*``
     - east
     - ``core_clk``
     - 600
     - 569
   * - snoop
     - ``snp_*``, ``snp_rsp_*``
     - east
     - ``core_clk``
     - 660
     - 509
   * - AXI4-Lite
     - ``s_axi_*``
     - north
     - ``axi_clk``
     - 1,205
     - 1,169
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - north
     - ``core_clk``
     - 482 (40%)
     - 687
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - north
     - ``axi_clk``
     - 964 (40%)
     - 1,410

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 and are not timed.
In ``shift`` every data and scan port, ``test_mode`` included, gets 40% of
the 10 ns period (4,000 ps), and ``scan_en`` is held at 1.

Resets
------

``rst_n`` (core) and ``axi_aresetn`` (AXI) are active low and may be
asserted and released asynchronously. Each enters a two-stage synchronizer
of its own clock in the spine's centre (``u_clkrst.u_sync_core`` and
``u_clkrst.u_sync_axi``) and acts as a synchronous reset from there, since
no ASAP7 scan flop has an asynchronous reset. Each must stay low for at
least four cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset alone
     - effect
     - ports not ready
   * - ``rst_n``
     - Clears every line, wait, refill entry, pending refetch and queue,
       every notification and refill request not yet sent, and the control
       registers, and starts a new reset generation once one with nothing
       owed is found. After ``rst_n`` rises
       each slice sweeps its 256 sets to ``INVALID``, and the reset ends
       with the sweep, at most 270 cycles after ``rst_n`` rises.
       ``STATUS.READY`` reads 1 once it has ended.
     - From the fifth rising edge of ``clk`` after ``rst_n`` falls until
       the reset ends: ``upd0_ready``, ``upd1_ready``, ``arm_ready``,
       ``snp_ready``, ``rfd_ready``, ``ntf_valid``, ``rfq_valid`` and
       ``snp_rsp_valid`` low, and ``s_axi_awready``, ``s_axi_wready`` and
       ``s_axi_arready`` low at each edge of ``axi_aclk`` after that fifth
       edge of ``clk``.
   * - ``axi_aresetn``
     - Aborts the AXI transaction in progress with no response. The control
       registers and all traffic are left alone.
     - Transfers at the first three rising edges of ``axi_aclk`` after
       ``axi_aresetn`` falls may take place. From the fourth until the
       second edge after it rises, no ``s_axi_`` transfer takes place.

The bench of release 1.0 saw the core reset end 266 cycles after ``rst_n``
rose. Further points for the integrator:

* Transfers at the first four rising edges of ``clk`` after ``rst_n`` falls
  may take place and may be lost. A transfer presented in the first cycle
  after a core reset ends is accepted, and so is an AXI transfer presented
  after the second ``axi_aclk`` edge that follows the rise of
  ``axi_aresetn``.
* Refill data that answers a request issued before a core reset carries
  another generation than the current one and is accepted and dropped, so
  the host may go on answering such requests across any number of core
  resets. The generation is held after every core reset until one of its 16
  values has no request owed. Requests therefore wait after a core reset
  only when every value has an answer owed, and then only until the host has
  answered every request of one value.
* A reset of both domains at once is a power-up reset. Both resets are low
  together for at least four cycles of ``axi_aclk``, which clears the
  engine's count of owed requests, so the host must answer none of the
  requests that it accepted before it. Shorter overlaps are not allowed, and
  neither is a fall of ``rst_n`` before the second ``axi_aclk`` edge after
  ``axi_aresetn`` rises.
* An AXI transaction in progress when a core reset acts completes with
  ``OKAY`` if its register access came before the reset acted, and with
  ``SLVERR`` and no effect otherwise. The registers hold their reset values
  once the reset ends.
* After an AXI reset alone, a write whose address and data were both
  accepted before it may or may not take effect.
* Inside the block, each reset input is bounded to one period of its
  clock from the pin to the first synchronizer stage, with clock latency
  ignored and no hold check. The views misstate this bound, so both inputs
  must be timed against the netlists (see `Limits of the views`_).

*Interface*, section *Resets*, gives the full behaviour.

Snoop response bound
--------------------

With ``snp_rsp_ready`` high, the response to a snoop is transferred at the
latest at the tenth rising edge of ``clk`` after the edge that accepted the
snoop, whichever slice the word maps to and whether that slice is idle,
clock-gated or busy. Responses leave in the order in which the snoops were
accepted. The response path has the same fixed latency through each column,
so the response leaves at the ninth edge (*Implementation plan*, section
*Snoop bound*). The worst case that the bench of release 1.0 saw was 9
cycles over 1,929 snoops (test ``gating``).

The bound assumes this of the host side:

* ``snp_rsp_ready`` is held high. While it is low the responses wait, and
  ``snp_ready`` falls once they have no more room.
* The count starts at acceptance. The block accepts at most one snoop every
  two cycles, so a snoop presented in the cycle after an accepted one waits
  a cycle for ``snp_ready``.

Nothing else is assumed. ``snp_ready`` never waits for refill entries,
refill data or notifications, so stalls on ``rfd``, ``rfq`` or ``ntf`` do
not delay a snoop or its response.

Host-side ordering rules
------------------------

The cache stays equal to host memory only if the receive pipeline and the
coherence agent keep these rules of *Interface* (section in brackets):

* A sender holds ``valid`` high with its payload unchanged until the
  transfer, and does not wait for ``ready`` before raising ``valid``
  (*Conventions*).
* The receive pipeline presents an update only once its write to host
  memory is ordered ahead of any later read of the word (*Updates*).
* The coherence agent snoops each word that a processor writes in host
  memory (*Snoops*).
* An update that the receive pipeline wrote after a processor's write to the
  same word is presented only once that write's snoop has been accepted
  (*Order*).
* Updates of one word are presented in the order in which they were written
  to host memory. A later one may be presented on ``upd1`` while an earlier
  one waits on ``upd0``, but not on ``upd0`` while an earlier one waits on
  ``upd1`` (*Order*).
* Every accepted refill request is answered by exactly one transfer on
  ``rfd`` with the same id, in any order and after any delay (*Refills*).
* Refill data is presented only after every update that it includes has
  been accepted on ``upd0`` or ``upd1``, and a refill issued after an update
  was accepted returns a value that includes that update (*Refills*).

Findings S3 and M1 of *Design review* show what goes wrong when the last
rule or the one on snoops and later updates is broken.

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``.
Both enter on the block's M9 straps, which run north to south, 2.0 um wide,
on a 10.8 um pitch. There are 66 of each. ``VSS`` straps are centred at
x = 5.08 um + n x 10.8 um and ``VDD`` straps at x = 8.68 um + n x 10.8 um
(n = 0 to 65). The abstract lists the whole grid as pin shapes, but the chip
connects on M9.

The drop was analysed with ideal supplies at bump points over these straps
(``signoff/pws_engine.bumps.toml``, written from the DEF by
``scripts/bump_sources.py`` with ``make bumps``). Each bump is a 16 um pad on
its net's strap, fed at five points 4 um apart along it.

.. list-table:: Bump points
   :header-rows: 1

   * - 
     - ``VDD``
     - ``VSS``
   * - rows
     - seven, at y = 24 um and then 49 um apart up to 318 um
     - the same rows
   * - along a row
     - 43.2 um apart from x = 8.68 um in rows 1, 3, 5 and 7, from 30.28 um
       in rows 2, 4 and 6
     - 43.2 um apart from x = 26.68 um in rows 1, 3, 5 and 7, from 5.08 um
       in rows 2, 4 and 6
   * - bumps
     - 116
     - 115

The chip's bumps must stand at these points, or the chip must count the drop
between its bumps and these points in its share.

The specification allows 2.5% of static drop on each rail. We split it as
1.7% for the top's grid and 0.8% inside each slice, since the drops add. The
split gives the block the whole 2.5% between the bump points and its cells,
so the chip should plan with the figures below rather than with the limits.

.. list-table:: Static IR drop at 0.7 V, typical corner, power of the bench workload, release 1.5 (``report.json`` of each level's sign-off run under ``build/signoff/``)
   :header-rows: 1
   :widths: 34 9 18 18 21

   * - level
     - limit
     - ``VDD``
     - ``VSS``
     - power drawn
   * - top, from the bump points to the slices' M6 pins and the top's cells
     - 1.7%
     - 1.42% (9.9 mV)
     - 1.34% (9.4 mV)
     - 250.3 mW, the whole block
   * - each slice, from its M6 pins
     - 0.8%
     - 0.28% (1.97 mV)
     - 0.30% (2.08 mV)
     - 30.43 mW, 28.0 mW of it in the memories
   * - block, at most the sum
     - 2.5%
     - 1.70%
     - 1.64%
     - 
   * - left for the chip
     - 
     - 0.80% (5.6 mV)
     - 0.86% (6.0 mV)
     - 

The memories' power is an estimate (see `Memory model`_).

Scan and test
-------------

``scan_en`` and ``test_mode`` must be held low in functional use. The
columns' clock gates pass the clock while either is high, and the gates
that synthesis adds to both levels while ``scan_en`` is high, so that in
capture with ``test_mode`` high they gate as in functional use. There are nine chains, from
``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 run on ``core_clk``, each
through a segment of the top's flops and then, after a lockup latch, through
the four chains of slice ``u_slice_n`` in series. Chain 8 holds the
``axi_clk`` flops alone, so no chain crosses between the two clocks.

.. list-table:: Scan chains, release 1.5 (``scan_chains.txt`` of each level's results, written in the clock-tree stage)
   :header-rows: 1

   * - chain
     - clock
     - contents
     - flops
   * - 0 to 7
     - ``core_clk``
     - 1,470 top flops, lockup latch, ``u_slice_n`` (1,203 + 1,204 + 1,203
       + 1,204)
     - 6,284
   * - 8
     - ``axi_clk``
     - the top's 104 ``axi_clk`` flops
     - 104

ASAP7's scan flop has only an inverted output, so a chain may invert. The
chain files are written beside the databases and are not part of the
hand-off set. ``make signoff`` simulates the scan shift through all nine
chains of the routed netlists of both levels.

The hand-off constraints cover two modes. ``func`` holds ``scan_en`` and
``test_mode`` at 0. ``shift`` holds ``scan_en`` at 1 and runs both clocks at
100 MHz in phase, with the port budgets at 40% of the period. Capture with
``test_mode`` high is not a constrained mode.

Limits of the views
-------------------

Reset inputs
~~~~~~~~~~~~

Each reset input's bound of one clock period to the first synchronizer
stage ignores clock latency, which a view cannot express. A view folds the
latency into its arcs, so it reads both inputs several hundred picoseconds
better than the netlists, as the table shows. ``rst_n`` and ``axi_aresetn``
must therefore be timed against the netlists.

.. list-table:: Setup slack of the reset inputs, release 1.5 (``runs/view-timing-release-1.5.txt``, ps)
   :header-rows: 1

   * - corner
     - ``rst_n``, netlists
     - ``rst_n``, view
     - ``axi_aresetn``, netlists
     - ``axi_aresetn``, view
   * - SS
     - 1,070.8
     - 1,588.9 (+518.1)
     - 2,257.0
     - 2,794.7 (+537.7)
   * - TT
     - 1,109.7
     - 1,492.7 (+383.0)
     - 2,302.6
     - 2,693.1 (+390.5)
   * - FF
     - 1,130.7
     - 1,434.1 (+303.4)
     - 2,327.0
     - 2,631.7 (+304.7)

Paths between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~

A view carries each clock pin separately, so skew between ``clk`` and
``axi_aclk`` at the pins is invisible to chip timing with the views (see
`Clocks`_).

Port bits without arcs
~~~~~~~~~~~~~~~~~~~~~~

Six bits have no timing arc, because nothing in the block reads them or
changes them. They are the four AXI address bits below the word
(``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``) and the two response bits
that are always 0 (``s_axi_bresp[0]`` and ``s_axi_rresp[0]``). A counter
write loads every byte that ``wstrb`` selects, so all 32 bits of
``s_axi_wdata`` are read and timed.

Memory model
~~~~~~~~~~~~

The SRAM macros (``fakeram_256x64`` and ``fakeram_256x128``) have one
typical Liberty view, which the slice's constraints
(``constraints/pws_slice.sdc``) derate by 10% at all corners. No port path
of the block passes a memory, since each port has a register next to its
pin, so the port timing of the views does not rest on that model. Two sets
of figures do. The timing of the paths to or from a memory inside the
slices is an estimate, and sign-off reports it as one. The power and the
static drop under `Power`_ are estimates too, because the memories make most
of each slice's power.
