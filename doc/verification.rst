Verification
============

The engine is verified by one self-checking testbench, ``pws_engine_tb``,
which drives every port of ``pws_engine`` and judges every output against a
reference model. The same bench serves the slice: the slice's mutation check
runs it with the mutant placed in ``dut.u_slice_0``.

Bench structure
---------------

The top module ``tb/pws_engine_tb.sv`` makes the clocks, samples every port
at each rising edge of ``clk`` and drives the inputs that the bench chose for
that edge. The AXI ports change only at edges where ``axi_aclk`` rises too.
Resets and ``test_mode`` change while ``clk`` is low.

The bench itself is a class in ``tb/pws_bench.sv``. It holds the queues of
updates, arms and snoops to send, the directed tests, the traffic generators
and the protocol checks (readies and valids during and after a reset,
response order, the snoop latency bound, and the generation that each core
reset moves to, against the refill requests still owed, with no request
while every value is owed). Three classes stand beside it:

* ``tb/pws_ref_model.sv``: the reference model. It keeps host memory, the
  value history of every word, the waits, the outstanding refills and the
  snoops, and it judges every notification, refill request and snoop
  response against the outcomes that ``Interface`` allows. Where the
  specification allows more than one order (a snoop that overtakes an
  update, for example) the model accepts each legal outcome. At the end of a
  run it checks that no wait is left unanswered.
* ``tb/pws_host.sv``: the host model. It answers refill requests out of
  order after a random delay, never with data that includes an update not
  yet accepted, and drives ``rfq_ready``, ``rfd_valid`` and ``ntf_ready``
  from ready patterns with random stall phases. A directed test can hold any
  of them.
* ``tb/axi_lite_master.sv``: the AXI4-Lite master used for the registers and
  for transactions cut by either reset.

A run passes when its last line is ``BENCH PASS``. Every disagreement with the
model is printed as a ``MISMATCH`` line with the port, the time and what was
expected, and any mismatch makes the run end with ``BENCH FAIL``.

Runs
----

Each run is one ``+test`` argument. Times are for Verilator on one thread,
and all eleven runs together take about 7 s. The directed tests added for
design review rows S4 and S5 and for slice mutants 12 and 106 also run
alone, for every slice, as ``same_cycle_updates``, ``second_arm``,
``refetch_beside_snoop`` and ``tag_writes_crowd``. The cycles and times
below are those of the bench at commit 13f7a72, and for ``reset`` at
commit fc6a6ae.

.. list-table::
   :header-rows: 1
   :widths: 18 62 10 10

   * - run
     - what it covers
     - cycles
     - time (s)
   * - ``workload``
     - the measured load: both update ports at full rate over a working set
       of 48 words a slice, waits armed before the load, then an idle window
     - 5165
     - 0.15
   * - ``order``
     - merged ADD runs crossing each condition, updates of one word on both
       ports in one cycle, updates behind refills, a stalled update port,
       floods of ADDs, arm and refill order, words sharing a tag, updates
       stalled behind held notifications and snooped there, refill data
       and an arm held at one place of the column queue (every slice), and
       update rates: a hot word's ADDs, random words, words spread over the
       slices and words in one way of a lightly filled cache
     - 101158
     - 1.64
   * - ``allocate``
     - full sets, arm after fire, ``REPLACED``, a second arm before the
       refill has left the slice, busy refill entries, every set, address
       strides
     - 51904
     - 1.00
   * - ``snoop``
     - snoops around arms, fires, refills and updates, snoop pairs on one
       word, races up to ``RETRY``, snoops among the tag writes of firing
       updates, refetches inside runs of ADDs and SETs, snoops just after
       an arm stored in way 2, a refetch leaving the compare stage beside a
       second snoop of its set, tag writes of one way crowding the slots
     - 214724
     - 1.81
   * - ``gating``
     - gated slices woken by a single transfer, snoop streams and storms,
       the same with ``test_mode`` high
     - 27841
     - 0.36
   * - ``reset``
     - a refill request held at a core reset, core reset in mid-traffic,
       AXI transactions cut by either reset, an answer held through sixteen
       core resets beside a new request of its slice, answers of five
       earlier generations held through twenty resets, a request held after
       every reset until all 16 generations are owed, then one more core
       reset with the held answer of the reused id given first, a hold ended
       by the third value after the one left, and a power-up reset with
       sixteen answers held
     - 45986
     - 0.87
   * - ``axi``
     - register access, counters with and without gating, hit and merge
       counters, ``RETRY_LIMIT`` values, AXI reset alone
     - 10238
     - 0.16
   * - ``masked``
     - ``MASKED`` at an arm on a ``VALID`` word, at updates and at refills,
       a zero operand (never met, ended by ``REPLACED``), values with only
       other bits set, a merged run of ADDs that passes through the first
       value that meets the wait, and each of the 64 bits alone (every
       slice)
     - 41158
     - 0.48
   * - ``counters``
     - loads of every counter by byte lane and a write with no strobe, a
       clear by writing 0, a read presented with a write, saturation of
       counters preset near the top under one and two events a cycle and
       of all ten at once, and a load in the cycle of an event, swept over
       32 cycles from a fixed phase of ``axi_aclk``, and runs of ADDs to
       words that are not cached or are ``FILLING``, which count no merge
     - 18176
     - 0.21
   * - ``random`` seed 1
     - eight phases of random mixed traffic with random host stalls
     - 7712
     - 0.18
   * - ``random`` seed 2
     - as seed 1, with snoop responses held back and a core reset in the
       fourth phase
     - 8042
     - 0.29

Figures
-------

The ``workload`` run prints the figures that the sign-off record keeps. Its
stimulus must stay as it is, or the recorded figures no longer apply.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - figure
     - value
     - meaning
   * - ``update_gups``
     - 1.66
     - updates accepted per ns over the load window
   * - ``load_start_ns``, ``load_end_ns``
     - 1347.19, 4239.19
     - the load window
   * - ``idle_start_ns``, ``idle_end_ns``
     - 4776.62, 6222.62
     - the idle window used for idle power
   * - ``cycles``
     - 5165
     - clock cycles of the run (every run prints its own)

The ``order`` run prints the update rates below, each the updates accepted
a cycle over its window with every output ready, and fails below its
threshold. Sign-off records them with the workload's figures.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - figure
     - value
     - threshold
     - stream
   * - ``hot_word_updates_per_cycle``
     - 1.0000
     - 0.99
     - ADD 1 to one ``VALID`` word on ``upd0`` at every edge, worst of the
       eight slices
   * - ``random_updates_per_cycle``
     - 2.0000
     - 1.72
     - both ports at random words that are not cached
   * - ``random_hit_updates_per_cycle``
     - 1.9999
     - 1.72
     - both ports at random ``VALID`` words, sixteen in each slice
   * - ``spread_updates_per_cycle``
     - 2.0000
     - 1.99
     - both ports, the slices in turn
   * - ``one_way_updates_per_cycle``
     - 0.5045
     - 0.49
     - SETs on ``upd0`` to sixteen ``VALID`` words of one slice, all in
       way 0 of sets that held nothing

Mutation results
----------------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic at each level, and the bars are 85 % and 70 %. The figures
below come from the sign-off runs of release 1.5's build
(``runs/release-1.5.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level and draw
     - release 1.4
     - release 1.5
   * - ``pws_engine``, all
     - 29 of 30 (96.7 %)
     - 29 of 30 (96.7 %)
   * - ``pws_engine``, control
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)
   * - ``pws_slice``, all
     - 28 of 30 (93.3 %)
     - 28 of 30 (93.3 %)
   * - ``pws_slice``, control
     - 18 of 20 (90 %)
     - 18 of 20 (90 %)

Mutants are named below by their level and their number in the draw in
which they survived, and by their change, since the numbers shift between
draws. The mutants below survived the draws of releases 1.0 to 1.2. Each was
applied by hand to a copy of the RTL and the bench was run on it, and each
test named kills its mutant and passes on the real RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - test or reason
   * - engine 98
     - ``read_moves`` stuck at 1 as the load enable of the compare
       stage's ADD flag (``slice_tag_lookup``)
     - killed by ``test_stalled_lookup`` in ``order``. Twelve words carry
       ``EQ`` waits, and with ``ntf_ready`` held a SET and an ADD that fire
       alternate on them. An update then waits in the compare stage for
       notification credit with one of the other kind loaded behind it. The
       mutant loads the ADD flag of the compare stage in every cycle, so
       the waiting update takes the kind of the one behind it and its wait
       does not fire.
   * - engine 3
     - bit 43 (index bit 1) of the tag write landing from slot 2 of way 0
       stuck at 1 (``slice_tag_lookup``, ``land_line``)
     - killed by ``test_writes_under_snoops`` in ``snoop``. SETs fire the
       waits of eight VALID words in consecutive cycles, and a snoop after
       a processor write reaches an armed word of way 0 among their tag
       writes, at 16 offsets. At some offsets the snoop's own tag write
       waits in slot 2. The wait's index has bit 1 clear, so the refetched
       line fires with a wrong index under the mutant.
   * - engine 95
     - the arm-first flag inverted when an arm is written alone
       (``eng_request_queue``, ``arm_first``)
     - killed by ``test_arm_and_refill_at_one_fence`` in ``order``. Held
       notifications and fired waits stop a slice until both update ports
       stall. Refill data for a word is then accepted, and 1 to 3 cycles
       later a new arm of the word, so both wait at the same fence. The
       mutant sends the arm first, and the old wait ends with ``REPLACED``
       instead of firing on the refill's value.
   * - engine 101
     - ``refetch_ready`` stuck at 0 in the choice of ``issue_forward``
       (``slice_intake``)
     - killed by ``test_refetch_in_add_run`` in ``snoop``. A snoop of an
       armed word in way 0 lands during 24 ADDs to a word in way 1 of
       another set. The refetch is issued between two ADDs that forward,
       takes the forward flag under the mutant and with it the way of the
       ADDs, and requests the wrong word.
   * - slice 1
     - bit 42 (index bit 0) of the snoop's bypass of a tag write waiting in
       slot 0 of way 2 stuck at 0 (``slice_tag_lookup``,
       ``snoop_bypass_line``)
     - killed by ``test_snoop_after_way_write`` in ``snoop``. A wait with
       index bit 0 set is stored on a VALID word in way 2 and snooped after
       a processor write 0 to 12 cycles later. When the snoop reads the set
       while the arm's tag write still waits, the mutant clears the index
       bit in the line that the snoop writes back, and the refetched wait
       fires with a wrong index.
   * - slice 110
     - ``patch_way == way`` stuck at 0 for way 2 in the snoop patch of the
       compare stage (``slice_tag_lookup``, ``compare_line``)
     - killed by ``test_snoop_of_stalled_update`` in ``order``. With
       notifications held, SETs fire the waits of 14 words in way 2 until
       one waits in the compare stage for credit, and every word is then
       snooped after a processor write. The mutant leaves the waiting SET's
       copy of its line VALID, so the SET writes it back VALID over the
       snoop's change and the processor's value is lost. A new ``EQ`` wait
       on that value does not fire. A first version with the words in way 0
       killed a copy that drops the patch for every way, but not the drawn
       mutant, which drops it for way 2 alone.
   * - slice 12
     - ``patch_set == compare_set`` stuck at 0 in ``out_more``
       (``slice_tag_lookup``)
     - killed by ``test_refetch_beside_snoop`` in ``snoop``. Two armed
       words of one set, in ways 0 and 1, are snooped after processor
       writes 5 and 6 cycles apart, at 8 offsets, while SETs to eight VALID
       words in way 0 of eight other sets make every other data read wait
       for a write-back. At two offsets of each gap the refetch of the
       first word waits a cycle in the compare stage and leaves it in the
       cycle in which the second snoop makes the other word ``FILLING``.
       The mutant then clears the set's pending bit with that refetch, the
       second word is never refetched and its wait does not fire. In
       ``test_snoop_pair_in_stream`` the SETs cycle over four words, so
       each word comes back while its last SET is still in flight and the
       stalls fall differently.
   * - slice 106
     - ``tag_fits_push`` inverted (``slice_tag_lookup``)
     - killed by ``test_tag_writes_crowd`` in ``snoop``. Two refills, an
       arm that allocates and three SETs that fire write tags of way 0.
       Snoops of three VALID words of way 0, three and two cycles apart,
       with snoops of an uncached word before and after them, hold the tag
       port so that way 0 lands a write only every other cycle. A notification
       of the slice waits at its port behind ten of the other slice of its
       column, so the compare stage is short of notification credit until
       the host takes them. In a cycle with a tag write and no room left,
       the mutant grants room, and a SET that fires leaves the compare
       stage while all six slots are claimed. Its tag write finds no free
       slot and is lost, so the wait it fired stays armed and fires a
       second time when the word is set to the same value again. The
       stages line up only when the held notifications are let go at one
       cycle, which depends on the column (7 to 10 cycles after the start),
       so the test lets them go at that cycle and at one either side.

Survivors
---------

These mutants change nothing that the specification constrains at the
engine's ports, or are hidden from the engine bench by design. The numbers
are those of release 1.5's draw (engine 30, 97 and 104, slice 5, 22, 95 and
96); engine 2 survived earlier draws and was not drawn this time.

* Engine 30, ``!core_ready`` stuck at 0 when a read is taken in the idle
  state (``eng_axi``). The read then passes through the request state, which
  sees the core not ready and answers at once. The response is the same
  ``SLVERR`` with zero data, one ``axi_aclk`` cycle later. ``Interface``,
  section Resets, sets no response latency, so the bench does not pin it.
* Slice 96, ``stat_update_miss`` inverted (``pws_slice``). The engine leaves
  this output of every slice open, since no register counts misses, so the
  engine bench can never see it. Only a bench of the slice alone could.
* Slice 5, ``eval_forward`` stuck at 0 in the choice of the line's condition
  (``slice_wait_eval``). Only an arm changes a line's condition. An arm is
  exclusive in the intake and is neither forwarded nor forwarded from
  (``Interface``, section Order, and ``Implementation plan``, section
  Slice), so for every forwarded operation the condition left by the
  operation before equals the stored one.
* Slice 22, ``data_valid`` stuck at 1 in the load of ``stored_value``
  (``slice_atomic``). The register is then also loaded while the data stage
  is empty, but the add stage reads it only in the cycle after a valid data
  stage, and the atomic pipeline does not stall, so the extra load is never
  used.
* Engine 2, the deferred-write flag ``add_owed`` never set
  (``slice_atomic``). The flag matters only when an operation that forwards
  from a writer is not a writer itself. Forwarded operations are updates
  and refill data. Refill data always writes, and a forwarded update writes
  whenever it hits. If a snoop has invalidated the word in between, the lost
  write is of a word that is no longer cached, and a later refill writes the
  value again. We know of no order of ports that shows the difference, but
  this is an argument, not a proof.
* Engine 97 and 104, ``chosen_state == LINE_VALID`` stuck at 1 in the write
  and read enables of the data memory (``slice_tag_lookup``). Both add a
  data access for an update or arm that hits a ``FILLING`` line. The
  refill that ends the fill reads the wait operand and writes the word, so
  the extra write is overwritten and the extra read is not used. What
  remains is a possible one-cycle wait of a later read in the same way,
  which no port rule constrains.
* Slice 95, the reset of ``req_ready`` and ``rfd_ready`` lost
  (``slice_intake``). The readies are then loaded from ``ready_next``
  during reset too, and ``ready_next`` is low once ``sweep_active`` is set,
  which the first reset edge does. So the mutant differs only in the
  slice's second reset cycle, where a ready can be high. The column drives
  the slice's ``rst_n`` from a register of its own reset, so by then its
  request queue, arm place and refill place are already empty and no
  transfer is presented. Only the column reads the two readies, so
  nothing reaches a port. We hold this argument to be firm.

Slice 12 and 106 had neither a killing test nor a firm argument before
the tests above were added. The attempts made then were these, as they
stood:

* Slice 12, ``patch_set == compare_set`` stuck at 0 in ``out_more``
  (``slice_tag_lookup``). The term matters only when a snoop leaves a
  second line of a set ``FILLING`` in the very cycle in which the refetch
  of that set leaves the compare stage. A refetch needs no credit, and the
  snoop's tag read blocks the issue two cycles before its change, so the
  two meet only if the refetch has waited in the compare stage behind a
  data read that collides with a write-back. ``test_snoop_pair_in_stream``
  in ``snoop`` aims at this with SETs of way 0 around two snoops 5 and 6
  cycles apart at 12 offsets. Refetches did wait in the compare stage
  there, but never in the cycle of the second snoop's change, and the
  mutant survives it.
* Slice 106, ``tag_fits_push`` inverted (``slice_tag_lookup``). After a
  cycle with a tag write the mutant refuses room when there is room, which
  only delays the compare stage, and grants it when there is none. A
  wrong grant shows only if more than six tag writes wait at once, so that
  one finds no slot. Lookups stop while any write waits, the snoops read
  the port at most every other cycle and every other cycle lands one write
  of each way, so we doubt it can happen. ``test_writes_under_snoops``
  puts a write into slot 2 while two others wait, and does not kill it.

Gaps
----

These cases of the reset rules are not exercised by the bench:

* During a generation hold each test makes one arm that misses. A request
  that waits as a pending refetch during a hold, once its slice has no
  entry free, is not tested.
* The bench tracks a core reset only if ``rst_n`` stays low for five cycles
  or more, so no core reset in the bench is as short as the four cycles
  that ``Interface`` allows.
* An AXI transaction in flight during a power-up reset in mid-run is not
  tested.
* No test places the two resets near the limits that ``Interface`` sets on
  them (the overlap of four AXI cycles, and the earliest fall of ``rst_n``
  after ``axi_aresetn`` rises), and the bench does not flag a sequence
  outside those limits.
* The interface does not fix the edge between the fall of ``rst_n`` and
  the reset acting at which the generation is chosen, so the check accepts
  the nearest free value of any of those edges. The entry that a request
  uses is not checked either.
