Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who got only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading
of the plan and the requirements added cases S1 to S6, and the protocol and
pipeline models (``model.rst``) added M1 and M2. Each row gives the
failing case, its severity, the fix now in the plan and the specification,
and the test or run that covers it. Cases S4 to S6 were worked through the
specification and the RTL and are already handled, so their severity is
none and the fix column gives the reason. Testbench runs are named by their
``+test`` argument, and the protocol models by their file in ``model/``.
Rows E1 to E8 work the ``MASKED`` condition on any bit of the operand and
the saturating, loadable counters through the plan and the specification.
Their tests are in the runs ``masked`` and ``counters``, and both levels'
netlists are proved equal to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Word at 8 with ``GE`` 10 armed, four +1 adds on consecutive cycles.
       Each add reads armed = 1 at tag read, so the adds reaching 10, 11 and
       12 all fire.
     - high
     - Wait control travels with the value, so a fire clears the armed bit
       that every younger operation on the word sees.
     - ``order`` (merged adds across ``GE``, ``NE`` and ``MASKED`` waits); ``pws_pipeline.m``
   * - R2
     - Ways 0, 1 and 3 armed, arms to X and Y on consecutive cycles both take
       way 2. Y overwrites X, X's wait is lost and X's refill can install
       under Y's tag.
     - high
     - An allocating arm holds its set at intake until its tag write lands.
     - ``allocate`` (back-to-back arm misses into one free way); ``pws_pipeline.m``
   * - R3
     - The tag memory has no write mask. An arm's write from its stale copy
       brings back a line that a snoop invalidated, and a snoop's write from
       its copy re-arms a wait that just fired.
     - high
     - Snoop state changes update the copies of operations in flight, and
       pipeline writes update the snoop's copy, by set and way.
     - ``snoop`` (a snoop at each gap from 0 to 6 cycles after an arm and after a fire); ``pws_pipeline.m``
   * - R4
     - Refill R1 (value 3) is in flight when the host writes 7 and snoops.
       R1 installs 3 as valid and a ``GE`` 5 wait never fires.
     - high
     - A snoop on a ``FILLING`` line marks its refill entry raced and adds no
       second entry.
     - ``snoop`` (a snoop overtaking refill data); ``pws_message.m``
   * - R5
     - With one register per column on a shared arbitrated chain, a snoop
       response from column 0 leaves at cycle 10 or 11, and a collision
       pushes it to 13.
     - high
     - Responses have a path of fixed latency with no arbitration: cycle 7
       for every column. Snoops write two cycles after they read, with a
       bypass to the next snoop.
     - Assertion on every snoop in every run; ``gating`` (snoops every two cycles to slice 0, gated and busy); flat timing of
       the response path
   * - R6
     - The registered ``idle`` still reads idle after the edge that captures
       a lone snoop, so the gate closes with the snoop inside. With a
       synchronous reset the gate never lets the reset in.
     - high
     - The gate is enabled during reset and sweep, while not idle, and for
       three cycles after every transfer.
     - ``gating`` (a lone snoop, refill and last update to a gated slice); four-state check from reset (``make xcheck``)
   * - R7
     - A core reset clears no SRAM and no outstanding refill. A stale armed
       row fires an old index, random rows look fully armed, and a refill
       returned after reset installs another word's value.
     - high
     - A sweep of 256 cycles after reset with every ready low, and refill ids
       carry a reset generation.
     - ``reset`` (core reset in mid-traffic, old refill data after it); gate-level runs of the bench from random memory
       contents
   * - R8
     - Eight armed words take every refill entry, and ``snp_ready`` then
       stays low for a host round trip. At depth 4 the reserve leaves arms
       no entry.
     - high
     - Snoops on armed lines set a refetch-pending bit and a pending vector,
       and refetches issue as entries free.
     - ``gating`` (snoop storm with refill data and notifications stalled)
   * - R9
     - An update accepted one cycle before refill data waits in the column
       queue, the data installs the value that already includes it, and the
       update is added a second time.
     - high
     - Refill data reaches tag compare in port-acceptance order with the
       slice's updates.
     - ``order`` (updates and refill data in the same and adjacent cycles); ``pws_message.m``
   * - R10
     - With the set taken from raw address bits, signals at a 64-byte stride
       used 32 of 256 sets, and at a 4 KB stride one set a slice.
     - medium
     - The set is bits [7:0] XOR the tag folded into eight bits.
     - ``allocate`` (arms at 64-byte and 4 KB strides)
   * - R11
     - With a slice side of 150 um the die is 720 x 360 um and the slice's
       utilization 51.2%, not 53%.
     - medium
     - Slice side 147.4 um (546 rows), die about 710 x 355 um, set again
       from the first synthesis.
     - Floorplan check in CI (``scripts/check_floorplan``)
   * - R12
     - Request queues for three writers come to about 11,500 cells, so the
       top is about 18,000 cells against 14,000.
     - low
     - The top is counted at first synthesis and its planned size corrected.
     - First synthesis cell count in ``runs/runs.csv``
   * - S1
     - The slice is the 45-bit address folded to three bits, so its parity
       is the parity of the address, and so is the set's. Slice 0 reaches
       only the 128 even sets, and holds 512 words.
     - high
     - Every fifth address bit also enters a second slice bit. The map from
       any 11 consecutive address bits to slice and set then has full rank,
       so 64-byte and 4 KB strides reach every set. (Leaving bit 9 out of
       the fold was tried first: 2,048 words at a 64-byte stride still fell
       on 1,024 sets.)
     - ``allocate`` (strides), and the reference model, which checks that 2,048 words at every power-of-two stride reach 2,048 slice and set pairs
   * - S2
     - Eight arms take every entry, a ninth arm misses and waits for an
       entry, an update queues behind it, and refill data for the first arm
       must follow that update. The slice hangs.
     - high
     - An arm that misses with no free entry marks its way ``FILLING`` with
       the refetch pending, as a snoop does, and leaves the pipeline.
     - ``allocate`` (nine arm misses with eight entries, an update and refill data behind them); ``pws_message.m``
   * - S3
     - An arm's refill reads X = 1 after the receive pipeline wrote an
       ``ADD`` of 1 that is still waiting for ``upd0_ready``. The data is
       accepted first, so no race is seen, and the update is then added
       again.
     - high
     - Refill data is presented only after every update that it includes
       has been accepted. This is a rule of the host side.
     - ``order`` (refill data held behind an update that waits for ``upd0_ready``); ``pws_message.m``
   * - S4
     - A second arm of a word that holds an armed wait. If the second arm
       read the line before the first arm was evaluated, it would store
       its wait over the first with no ``REPLACED``, and on a ``FILLING``
       line it could allocate a second refill entry for the word.
     - none
     - None needed. An arm holds its set at the intake, so the second arm
       issues only after the first has been evaluated and reads the line
       as the first left it. On an armed ``VALID`` line it sends
       ``REPLACED`` with the stored index and then evaluates its own wait.
       On a ``FILLING`` line it sends ``REPLACED`` and stores its wait in
       the line, and the refill entry, whether its request is out or still
       in the slice, or the pending refetch is left as it is, so the
       refill's value is evaluated against the new wait.
     - ``allocate``: ``test_replaced`` (armed ``VALID`` word, an arm that
       fires at once, ``FILLING`` word with its refill out, two arms five
       cycles apart) and ``test_second_arm_before_refill`` (refetch pending
       with every entry busy, request held in the slice with ``rfq_ready``
       low), also run alone as ``second_arm``. A temporary probe saw both
       of the new cases in every slice.
   * - S5
     - ``upd0`` and ``upd1`` carry updates of one word in the same cycle,
       for example a ``SET`` and an ``ADD``. Taken in the other order, or
       both applied to one copy of the line, the word would end with the
       wrong value and an ``EQ`` wait on the value between them would not
       fire.
     - none
     - None needed. ``Interface``, section Order, puts ``upd0`` first.
       The column writes ``upd0`` into the slice's request queue ahead
       of ``upd1``, and ``upd1_ready`` needs one more free
       place in every slice than ``upd0_ready``, so an update on ``upd1``
       is never accepted ahead of one presented with it on ``upd0``. The
       slice takes one request a cycle, and the second update forwards from
       the first or waits for it, so the wait is evaluated on both values.
     - ``order``: ``test_same_cycle_updates`` (``SET`` and ``ADD``, ``ADD``
       and ``SET``, two ``ADD``\ s of different size, two ``SET``\ s, each
       checked on the value between and the final value), also run alone
       as ``same_cycle_updates``. The pairs of ``ADD`` 1 in
       ``test_merged_adds`` do not show the order.
   * - S6
     - Snoops two cycles apart to one set. The first snoop's tag write
       falls in the cycle of the second snoop's tag read, so the second
       reads the set as it was before the first. A second snoop of the same
       word would then answer hit and not filling for a line the first
       snoop had left ``INVALID`` or ``FILLING``, and write its stale copy
       back.
     - none
     - None needed. A snoop never writes the tag memory itself. Its change
       enters a tag write slot at the end of its decision cycle, which is
       the second snoop's read cycle. In the next cycle the second snoop
       compares, and it takes a waiting slot's line in place of the memory
       word. A slot that lands in that cycle is still read, because a
       landing clears it only at the end of the cycle. An evaluation-stage
       write of the same cycle enters the compare at its last multiplexer.
     - ``snoop``: ``test_snoop_pair_one_word`` (one word snooped twice two
       cycles apart, unarmed and armed, both responses checked) and
       ``test_snoop_pending_pair`` at a gap of 2 (two armed words of one
       set). A run of ``snoop`` with a temporary probe in the tag lookup
       saw three such pairs in every slice. In the armed pair on one word
       the second snoop took the first one's line from the slot, and in
       the unarmed pair it answered a miss, which the test checks.
   * - M1
     - An arm of X refills and the host reads X = 0. A processor writes
       X = 2, and before its snoop arrives the receive pipeline writes
       ``ADD`` 1 and presents it. The data installs 0, the ``ADD`` makes the
       line 1, and a ``GE`` 1 wait fires on a value that X never held.
     - high
     - A host-side rule: an update written after a processor's write to the
       word is presented only once that write's snoop has been accepted. An
       update accepted after a snoop never overtakes it.
     - ``pws_message.m``; ``snoop`` (a snoop one cycle before an ``ADD`` of
       its word, and in the same cycle)
   * - M2
     - Ways all armed, ``SET`` X fires X's wait in cycle 6, and an arm of Y
       that arrived in cycle 1 reads four armed ways in cycle 2 and answers
       ``SET_FULL`` although the way is free in port order.
     - medium
     - An arm issues only into a set with no earlier operation in flight.
     - ``pws_pipeline.m``; ``allocate`` (a fire followed by arm misses into
       the set in each of the next six cycles)
   * - E1
     - Word 0x0F with a ``MASKED`` wait on 0x10, then four ``ADD`` 1 that
       merge. The values are 0x10, 0x11, 0x12 and 0x13, and every one has
       bit 4 set. Evaluated only on the last value, or with the armed bit
       read before the first fire, the wait would fire late with 0x13, or
       four times.
     - none
     - None needed. Each value of a merged run is evaluated and the first
       fire clears the armed bit that the rest see (R1), whatever the
       condition computes. The wait fires once, with 0x10.
     - ``masked``: a merged run that passes through a firing value
   * - E2
     - A ``MASKED`` wait armed on a ``VALID`` word that already has a bit of
       the operand set (word 0x5, operand 0x4) must fire at the arm; with
       operand 0x8 it must stay armed. Release 1.2 fired only when every
       bit was set (0x5 with 0x6 stayed armed, and now fires).
     - none
     - The arm evaluates the same met term as an update, so the change of
       the term covers it.
     - ``masked``: arm on a ``VALID`` word, with and without a common bit
   * - E3
     - A ``MASKED`` wait armed on a missing word fills; the refill installs
       a value with one operand bit set. Evaluated on the refill only with
       the old term, the wait would stay armed and the word never notify.
     - none
     - The refill install uses the same met term.
     - ``masked``: refill of a value with and without an operand bit
   * - E4
     - A ``MASKED`` wait with a zero operand. Release 1.2 met it at once,
       since (v AND 0) = 0. Now it is never met, so the wait holds its way
       until a later arm of the word replaces it, a raced refill runs out
       of retries or the core is reset, and software that arms it by
       mistake loses the way until then.
     - low
     - Specified as never met (``Interface``, Conditions). No hardware
       change: a zero operand is a software error, and the way is freed as
       for any armed wait (``REPLACED``, ``RETRY`` or a reset).
     - ``masked``: zero operand at arm and under updates, no notification
   * - E5
     - ``UPDATES`` at 0xFFFF_FFFE takes two updates in one cycle, and a
       slice counter at 0xFFFF_FFF9 takes eight events in one cycle. A
       test of the carry of a single increment would miss both, and the
       counters would wrap to 0 and 1.
     - medium
     - A counter stops at 0xFFFF_FFFF whenever the 33-bit sum of the count
       and the cycle's events carries out, for every increment.
     - ``counters``: presets near the top with one and with several events
       a cycle; equivalence of the top
   * - E6
     - A write to ``UPDATES`` in the cycle that an update is counted. The
       counter could take the written value plus one, or the old count
       plus one in the bytes not written.
     - none
     - Specified: the event of the write's cycle is lost, and the bytes not
       written keep the value from before that cycle.
     - ``counters``: a load and an event in one cycle
   * - E7
     - A write of 0x0000_00AB with ``wstrb`` 0001 to a counter at
       0x1234_5678 must give 0x1234_56AB. Release 1.2 stored only the write
       data bits that ``CTRL`` reads, so the other 29 bits had no register
       to load from.
     - medium
     - The AXI port keeps all 32 write data bits in registers of the AXI
       domain, loaded on the write data handshake. They reach the core
       domain only while the request is pending and held, as the other
       request fields do.
     - ``counters``: partial ``wstrb`` loads and a clear by writing 0;
       ``crossings`` and ``equiv`` of the top
   * - E8
     - A read of a counter presented with a write to it. Served in the
       other order, or in one cycle, the read would return the count from
       before the write.
     - none
     - Requests are served one at a time and a write goes first, so the
       read returns the loaded value and any events counted after it.
     - ``counters``: a write and a read presented together
