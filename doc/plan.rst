Implementation plan
===================

The engine keeps shadow copies of the signal words that an 800G adapter's
receive pipeline updates in host memory, applies the same updates to them,
and tells the host when a word meets the condition of a wait that the host
armed. It is built in ASAP7 at 830 MHz as one top level, ``pws_engine``,
holding eight copies of one hardened partition, ``pws_slice``. Each slice
caches 1,024 words in four ways of 256 sets, so the engine holds 8,192.
What is seen at the ports and registers is specified in ``interface.rst``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - name
     - what
   * - ``pws_engine``
     - top level, 2:1 outline, slices ``u_slice_0`` to ``u_slice_7``
   * - ``pws_slice``
     - partition, one abstract and one constraint set for all eight placements
   * - ``core_clk``
     - 830 MHz (1.2048 ns) on port ``clk``, at both levels
   * - ``axi_clk``
     - 415 MHz (2.4096 ns) on port ``axi_aclk``, top only
   * - ``func``
     - functional mode
   * - ``shift``
     - scan shift, every clock at 100 MHz (10 ns), ``scan_en`` = 1

The core clock is the 850 Gb/s raw line rate over the adapter's 1,024-bit
datapath. ``axi_aclk`` comes from the adapter's clock generator, divided by
two from the same source as ``clk`` and edge-aligned with it at the ports.
The two clocks are timed together, so the AXI port gets its own clock at the
boundary and no synchronizer sits between the domains. Both resets are
asynchronous inputs, synchronized in their own domain and used as
synchronous resets, because no ASAP7 scan flop has an asynchronous reset.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets, 10% on the memories (typical view only), and uncertainty of
36 ps for setup and 8 ps for hold. In ``shift`` the tester drives ``clk`` and
``axi_aclk`` in phase at 10 ns and every port budget is 40% of the period.

Port budgets
------------

Each budget is the external delay on input and output, so the engine keeps
the period less the delay less the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - external delay (ps)
     - inside the engine (ps)
   * - ``upd0_``, ``upd1_``
     - west
     - 480
     - 689
   * - ``arm_``, ``ntf_``
     - east
     - 540
     - 629
   * - ``rfq_``, ``rfd_``
     - east
     - 600
     - 569
   * - ``snp_``, ``snp_rsp_``
     - east
     - 660
     - 509
   * - ``s_axi_``
     - north
     - 1,205 against ``axi_clk``
     - 1,169

Every top port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. Every
port has a register next to its pin, so the budgets hold a register's
clock-to-output plus the wire to the edge.

Every slice port but two is registered at the slice boundary, and the top
drives and captures each one from a register beside the slice pins, so the
same slice budgets hold in all eight placements. The exceptions are
``ntf_ready`` and ``rfq_ready``, which load the slice's output registers
directly and come from the column's arbiter, so the valid of each of these
two ports and its ready form one path through the column. Their budgets are
tighter (950 ps on the valids and 800 ps on the readies). The slice budget table, before and
after the rebudget from flat timing, is in ``budget.rst``.

Address hash
------------

Words are 8 bytes, so a word address has 45 bits. The slice number is the
word address folded into three bits by XOR, with every fifth bit tapped into
a second slice bit. The tag is bits [44:8] and the set is bits [7:0] XOR the
tag folded into eight bits.

A plain three-bit fold won't do. Every address bit enters exactly one slice
bit and exactly one set bit, so the parity of the slice number and the parity
of the set are both the parity of the address, and each slice could reach
only the 128 sets of one parity. Leaving one bit out of the fold repairs
this only for strides whose window of varying bits holds that bit: 2,048
words at a 64-byte stride still fall on 1,024 sets. With bits 0, 5, 10 and
so on also entering the next slice bit, the map from any 11 consecutive
address bits to slice and set has rank 11. So 2,048 words at any
power-of-two stride land on 2,048 different sets, and fewer words on
different sets too.

Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - job
   * - ``slice_intake``
     - request queue, hazard tracking of every word in flight, merge or stall
   * - ``slice_tag_lookup``
     - four tag memories, compare, pseudo-LRU (3 bits a set, in flops), tag
       writes
   * - ``slice_atomic``
     - four data memories, data read, add-and-forward, one write-back per
       merged run
   * - ``slice_wait_eval``
     - the four conditions on every update, arm and refill result
   * - ``slice_refill_queue``
     - snoops, ``REFILL_DEPTH`` refill entries, pending vector, reissue on
       race

The pipeline is intake (I), tag read (T1), tag compare and way select (T2),
data read (D1), data register (D2), add (A), and evaluate and write back
(W). The add-and-forward loop is one cycle from the A register back to its
own input, so back-to-back adds to one word merge at one a cycle. The loop
starts at the registered memory read (D2) or the A register and ends at the A
register and the data memory's write inputs. It holds a 64-bit add and a
two-way select, about 640 ps in SLVT at SS, and is the slice's critical path.
The wait evaluator works on the registered result one stage later.

Per way, a ``fakeram_256x64`` holds tag (37 bits), state (2), condition
(2), armed bit (1) and notification index (16), and a ``fakeram_256x128``
holds the word and its wait operand. The memories are single-port, with a
registered read of about 218 ps from the clock (typical view, derated by
10%). Tag-memory priority is snoop, then pipeline writes, then new lookups.
The tag memory has no write mask, so each tag write rewrites the whole word
from a copy read earlier. The hazards that this opens are closed in the
pipeline and checked by the pipeline model (``model.rst``):

* Wait control travels with the value, so a firing update clears the armed
  bit that every younger operation on that word sees.
* An arm issues only into a set with no earlier operation in flight, and
  holds the set until it has been evaluated. The pipeline model showed that
  holding only the operations behind an arm is not enough: an arm could read
  four armed ways while an older update was about to fire one of them, and
  answer ``SET_FULL`` although a way was free in port order.
* A snoop's state change updates the tag copy of every in-flight operation
  on that set and way, and a pipeline tag write between a snoop's read and
  write updates the snoop's copy.
* A snoop reads the tag memory once, in the cycle after its port register,
  and decides from registers a cycle later. Its state change waits in a
  small buffer of tag writes, which every later lookup and the next snoop
  read through. Snoops come at least two cycles apart, so one slot of the
  buffer is enough for them.

Refills and snoops
~~~~~~~~~~~~~~~~~~

A snoop on an armed line turns it to ``FILLING`` with a refetch pending and
marks its set in a 256-bit pending vector. The refill queue issues refetches
from the vector as entries free. An arm that misses when no entry is free is
handled the same way, so neither a snoop nor an arm ever waits for an entry,
and refill data queued behind an arm can always free one. ``REFILL_DEPTH``
can then be set anywhere from 4 to 16, and it moves the slice's size most.
It was set from the first synthesis to bring the slice nearest 24,000 cells,
and stays at 8. The planned slice size is now 20,000 cells, from release
1.2's synthesis (19,963 cells): there synthesis puts the registers that share
an enable behind clock gates, which take the place of 2,807 AND-OR cells
that held register values, so the slice shrank with no change of function.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - place and job
   * - ``eng_update_dist``
     - west strip: update port registers, hash, broadcast along the spine
   * - ``eng_column`` (4)
     - spine, between the two slices of a column: request queues and their
       fences for refill data, slice clock gates, one stage of the
       notification and refill-request chains, snoop-response register
   * - ``eng_host_if``
     - east strip: wait-arm, snoop routing and wake, notification and
       refill outputs, refill data return and generation check
   * - ``eng_csr``, ``eng_axi``
     - spine centre: control registers (core) and AXI4-Lite (``axi_clk``)
   * - ``eng_clkrst``
     - spine centre: reset synchronizers and the reset state

The two update ports and the arm, snoop and refill-data buses are broadcast
along the spine, and each column takes one copy of them into its own
registers and picks its requests from there. Without those registers each
bus bit fanned out to the request queues of all eight slices, and the
repeater trees put about 4,000 nets across the middle of the spine, against
about 900 bus bits (run engine-13). Every column adds the same cycle, so the
streams keep their port order at every column. Each slice has a request
queue of eight entries in its column that takes both update ports and an
arm in one cycle, so the update ports don't stall on collisions when
addresses spread over the slices. Every entry is a credit of the update
ports, and a credit comes back five cycles after the transfer that used it
(port register, column register, queue write, the slice's acceptance and
the registered return). Four entries would therefore hold a stream into one
slice to four updates in five cycles, and with eight it runs at the slice's
own rate of one a cycle. Notifications and refill requests run
east along a chain of one register stage per column, with round-robin
arbitration at each stage.

Size
~~~~

The top's own logic was first estimated at 14,000 cells, with the request
queues counted far too small (finding R12 of the design review,
``design_review.rst``). With eight update entries a slice the queues have
doubled, and synthesis of the top in release 1.5's build gives 34,881 cells
with 11,864 registers. We plan the top at 37,000 cells. Its sign-off limits
keep the 28,000 cells set from the first estimate, and the size check
allows 1.5 times that, 42,000 cells with buffers and ties left out
(34,861 in release 1.5's sign-off).

The breakdown below comes from ``tools/module_cells.tcl pws_engine
build/pws_slice/views build/module_cells``, run on the RTL of release 1.5
with the slice views of release 1.4's build. It reads the same libraries, constraints and register rules as
the flow's synthesis, but builds every module in its own place with nothing
optimised across module borders, so its total of 44,316 cells is 9,435
above the flat netlist. Cells and registers count every instance, and a
module's submodules are listed on their own rows.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 50

   * - module
     - instances
     - cells
     - registers
     - contents
   * - ``eng_request_queue``
     - 8
     - 28,360
     - 7,216
     - eight update entries of 110 bits, the fences of the arm and refill
       places, write selection for both update ports in one cycle
   * - ``eng_chain_stage``
     - 10
     - 4,768
     - 1,196
     - notification and refill-request stages, two in each column and the
       two output stages of ``eng_host_if``
   * - ``eng_column``
     - 4
     - 4,487
     - 2,096
     - broadcast registers of the two update ports, arm, snoop and refill
       data, slice clock-gate enables, snoop-response register
   * - ``eng_csr``
     - 1
     - 2,341
     - 388
     - control registers and the 32-bit event counters
   * - ``eng_host_if``
     - 1
     - 1,506
     - 448
     - wait-arm, snoop routing and wake, refill data return and generation
       check
   * - ``eng_generation``
     - 1
     - 1,313
     - 133
     - reset generation, its hold, and for each of its 16 values a count
       of owed requests
   * - ``eng_update_dist``
     - 1
     - 1,069
     - 272
     - update port registers, hash, broadcast
   * - ``eng_axi``
     - 1
     - 386
     - 102
     - AXI4-Lite port in ``axi_clk``
   * - ``eng_clkrst``, ``sync_bit``
     - 1
     - 45
     - 13
     - reset synchronizers and the reset state
   * - ``clock_gate``
     - 28
     - 28
     - 0
     - five stream gates and two slice gates in each column
   * - ``pws_engine``
     - 1
     - 13
     - 0
     - tie cells and two inverters
   * - total
     -
     - 44,316
     - 11,864
     -

The request queues are more than half of the top, and with the broadcast
registers and chain stages of the columns they make up more than four
fifths of it.

Snoop bound
~~~~~~~~~~~

A snoop must be answered within 10 cycles of its acceptance at the port, for
the farthest slice, including the wake of a gated slice. Snoop responses have
their own path of fixed latency, so every column takes the same count:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - port register
   * - 1
     - broadcast register in the east strip, target slice's clock gate enabled
   * - 2
     - column register
   * - 3
     - slice port register
   * - 4
     - tag read
   * - 5
     - compare
   * - 6
     - slice response register
   * - 7
     - column response register
   * - 8
     - east output register

The response is valid at the port in cycle 9, one cycle inside the bound
(the bench's worst case over every snoop of run ``snoop`` is 9). The top
accepts at most one snoop every two cycles, and snoops never wait for a
refill entry.

Clocking and power
------------------

Each slice has a clock gate in its column, near the root of the top's tree.
It is enabled while the core reset or the tag sweep is active, while the
slice reports that it is not idle, for three cycles after every transfer
that the column presents (the round trip of the registered ``idle``), and
while ``CTRL.GATE_EN`` is clear. The top raises the enable one cycle before
it presents any transfer to a gated slice. Inside the slice, registers hold
by their enables, with no clock gates of their own. In each column, the data
registers of each broadcast stream have a clock gate that is enabled in the
cycles that bring the column a transfer, so they draw no clock power while
the engine idles. Without those gates, idle standard-cell power was 16.2% of
full load on the first routed top (engine-21).

A slice's registers are clocked through its gate and its own tree, so they
arrive later than the top's flops. The top's tree is built so that slice and
top registers arrive within 15 ps, with the slice gates on the trunk and the
slice's insertion delay taken from its abstract. The AXI tree is delayed at
its root to the core tree's insertion, so that crossings see under 15 ps of
skew. Flat timing checks both, on the median arrival of each slice's
registers and of the top's ``axi_clk`` registers against that of the top's
``core_clk`` registers.

With the clock running, waits armed and no traffic, standard-cell power must
be at most 15% of full load. Idle slices stop their clocks, so what remains
is the top's own tree to the gates, the ports' registers and leakage.

Static IR drop is at most 2.5% per rail. We share it as 0.8% inside a slice
and 1.7% at the top, since the drops add. At 0.7 V that is 5.6 mV and
11.9 mV. Each tag memory counts 1.5 mW and each data memory 2.5 mW, so the
memories of one slice draw 16 mW and those of the engine 128 mW. The top
feeds its grid at bump locations, not along whole straps.

Floorplan
---------

Slice
~~~~~

The eight memories take 8,427 um2 (four of 16.72 x 42.0 um and four of
16.72 x 84.0 um), and 24,000 cells about 3,100 um2. At 53% starting
utilization the core is (8,427 + 3,100) / 0.53 = 21,750 um2, about
147.4 x 147.4 um, or 546 rows of 0.27 um. The side was set from the first
synthesis (22,836 cells, 3,014 um2, 52.6%) and is frozen at 148.5 um. The
slice synthesized to the rebudgeted ports has 25,024 cells of 3,418 um2
and starts at 54.5%, which the floorplan check holds to 52% to 55%.

The memories stand in four columns of one data and one tag memory (126 um
tall), two columns at each side. Their pins are all on the left edge on M4,
so the west columns are mirrored and every column's pins face the centre.
A 12 um channel between the two columns of a side carries the outer
memories' pins. The logic sits in the centre, the atomic pipeline beside the
data memories' pins, and the intake and queues near the ports. All ports are
on the south edge, on M5: about 440 pins against 3,070 tracks. Signals route
on M1 to M6, and the power straps run on M5 and M6, with the supply pins on
M6 for the top's grid.

Top
~~~

Two rows of four slices, the lower row mirrored (MX) about a central
horizontal spine, so every slice's pins face the spine. With slice side *s*,
channel *c* (at most 12 um), spine height *h*, end strips *e* and margin
*m*, the outline is W = 4s + 3c + 2e and H = 2s + h + 2m, with W = 2H, so
e = h + 2m - 1.5c.

The spine carries about 870 horizontal bits (two update ports of 110 bits,
arm 127, snoop 57, refill data 75, the chains and the snoop responses of
four columns). M4 (0.048 um pitch) and M6 (0.064 um) give about 1,820
tracks in 50 um, so *h* = 50 um. With *s* = 147.4, *c* = 12 and *m* = 5,
*e* = 42 um and the die is about 710 x 355 um. Top signals route on M1 to
M7, and over the slices only on M7 (vertical). M8 and M9 carry the power
mesh down to the slices' M6 supply pins.

The first layouts needed a 91 um spine, and even then left router faults
in its middle. The cause was the scan stitch, which ordered flops by their
place along a band before the band, so consecutive flops of a chain sat
far apart. About 1,850 scan connections of the column queues crossed the
middle of the spine, more than all the buses there. With the chains
stitched along their bands, the spine is back to the planned 50 um
(die 713.88 x 356.94 um, end strips of 42 um), and global routing ends with
about ten tracks of overflow at the mouths of the middle channels, which
detailed routing clears (``runs/engine-20-spine.rst``).

During global placement each module's cells are held in their own part of
the spine: each column's between its two slices, the control registers at
the centre (54 um wide), the update distribution in the west strip and the
host ports in the east strip. Unnamed gates join the group of the registers
that they feed, or else of those that feed them, when these lie in one
group. The regions are released after global placement, so that repair
buffers and legalization are free. Without the regions the placer drew
column 3's queues 150 um west towards the update ports.

Scan
----

Flops are replaced with scan flops after the floorplan and stitched by
location after global placement. Once the clock tree is built, the flops of
each chain are regrouped by the clock net that feeds them, each chain's
first and last flop kept, so that few neighbours sit on different branches
of the tree. Each slice has four chains. Top chains 0 to 7 each run through
a segment of the top's ``core_clk`` flops and then through the four chains
of one slice, with a lockup latch at each change of clock tree. Chain 8
holds the ``axi_clk`` flops alone, so no chain crosses between the two
clocks. The columns' clock gates pass the clock while ``scan_en`` or
``test_mode`` is high, and the gates that synthesis adds while ``scan_en``
is high.

Flow
----

Synthesis, scan, floorplan, power grid, placement, clock tree and routing
run as the project's Tcl hooks in OpenROAD-flow-scripts. The slice is
built first, and its abstract (LEF and a Liberty view for each corner, each
written in a session of its own) is placed eight times at the top. The
assembled engine is then timed flat with extracted parasitics across both
levels, the slice ports are rebudgeted once from the worst context, and the
slice is closed again and the engine reassembled.
