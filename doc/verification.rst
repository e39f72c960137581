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
response order, the snoop latency bound). Three classes stand beside it:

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
and all nine runs together take under 6 s.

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
     - 0.19
   * - ``order``
     - merged ADD runs crossing each condition, updates behind refills, a
       stalled update port, floods of ADDs, arm and refill order, words
       sharing a tag, and updates stalled behind held notifications (every
       slice)
     - 44767
     - 0.55
   * - ``allocate``
     - full sets, arm after fire, ``REPLACED``, busy refill entries, every
       set, address strides
     - 46708
     - 1.07
   * - ``snoop``
     - snoops around arms, fires, refills and updates, snoop pairs on one
       word, races up to ``RETRY``
     - 117074
     - 1.35
   * - ``gating``
     - gated slices woken by a single transfer, snoop streams and storms,
       the same with ``test_mode`` high
     - 27848
     - 0.51
   * - ``reset``
     - a refill request held at a core reset, core reset in mid-traffic,
       AXI transactions cut by either reset
     - 10690
     - 0.42
   * - ``axi``
     - register access, counters with and without gating, hit and merge
       counters, ``RETRY_LIMIT`` values, AXI reset alone
     - 10362
     - 0.23
   * - ``random`` seed 1
     - eight phases of random mixed traffic with random host stalls
     - 7754
     - 0.46
   * - ``random`` seed 2
     - as seed 1, with snoop responses held back and a core reset in the
       fourth phase
     - 8028
     - 0.33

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

Mutation results
----------------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic at each level, and the bars are 85 % and 70 %. The figures
before this round come from the last full sign-off of each level. The
figures after it come from
``signoff run signoff/pws_engine.toml --only lock,design,bench,mutants`` and
the same for ``pws_slice``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level and draw
     - before
     - after
   * - ``pws_engine``, all
     - 26 of 30 (86.7 %)
     - 26 of 30 (86.7 %)
   * - ``pws_engine``, control
     - 15 of 20 (75 %)
     - 16 of 20 (80 %)
   * - ``pws_slice``, all
     - 26 of 30 (86.7 %)
     - 26 of 30 (86.7 %)
   * - ``pws_slice``, control
     - 16 of 20 (80 %)
     - 16 of 20 (80 %)

Mutants are named below by their level and their number in the last
draw. The numbers can shift between draws while the text stays, so each is
also named by its change. The mutant below was applied by hand to a copy of
the RTL and the bench was run on it. The test named kills it and passes on
the real RTL.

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

Survivors
---------

These mutants change nothing that the specification constrains at the
engine's ports, or are hidden from the engine bench by design.

* Engine 17, the reset generation stepping by 9 instead of 1
  (``eng_generation``). The mutant still changes the generation at every
  core reset and still cycles through all 16 values, so refill data from any
  of the last 15 generations is dropped as before. ``rfq_id`` carries a
  different generation, but ``Interface``, section Resets, only requires that
  it changes, and the power-up value is free.
* Engine 28, ``!core_ready`` stuck at 0 when a read is taken in the idle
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
* Engine 96 and 103, ``chosen_state == LINE_VALID`` stuck at 1 in the write
  and read enables of the data memory (``slice_tag_lookup``). Both add a
  data access for an update or arm that hits a ``FILLING`` line. The
  refill that ends the fill reads the wait operand and writes the word, so
  the extra write is overwritten and the extra read is not used. What
  remains is a possible one-cycle wait of a later read in the same way,
  which no port rule constrains.

No test or argument was made for these in this round, and they stay
survivors:

* Engine 4, bit 43 (index bit 1) of the landing tag write stuck at 1
  (``slice_tag_lookup``).
* Engine 95, the arm-first flag inverted in the column's request queue
  (``eng_request_queue``): the order of an arm and refill data queued at the
  same position.
* Engine 101, ``refetch_ready`` stuck at 0 in the choice of
  ``issue_forward`` (``slice_intake``): a refetch issued with the forward
  flag of the queue's head.
* Slice 1, bit 42 (index bit 0) of the line that a snoop takes from a
  waiting tag write stuck at 0 (``slice_tag_lookup``).
* Slice 12, ``patch_set == compare_set`` stuck at 0 in ``out_more``
  (``slice_tag_lookup``).
* Slice 95, the reset of ``req_ready`` and ``rfd_ready`` lost
  (``slice_intake``). The column does not present transfers to a slice during
  reset, which probably hides it from the engine bench.
* Slice 106, ``tag_fits_push`` inverted (``slice_tag_lookup``).
* Slice 110, ``patch_way == way`` stuck at 0 in the snoop patch of the
  compare stage (``slice_tag_lookup``). A first version of
  ``test_stalled_lookup`` snooped words whose arms waited behind held
  notifications and did not kill it, so the snoop probably reached those
  arms before the compare stage.
