Protocol and pipeline models
============================

Two Murphi models check the engine's protocol before the intake and the
refill queue are written. ``model/pws_message.m`` follows the messages
between the receive pipeline, host memory, the host's snoop agent, the
host's refill side and one slice. ``model/pws_pipeline.m`` follows the slice
pipeline cycle by cycle, with the tag memories, the copies that operations
carry and the stalls and bypasses that close the hazards of a tag memory
without a write mask. Both run at the smallest size at which requests
collide. rumur turns each model into a C checker, which searches every
reachable state.

Running the models
------------------

``make model`` at the top (``make -C model``) runs the checked models,
outside CI. Every checker is generated with two threads (``--threads 2``),
compiled with ``cc -O2 -mcx16 -lpthread`` and run in ``build/model/``, where
its log stays. A run fails on any error,
including a missing tool.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - what it runs
   * - ``all``
     - the message model, the pipeline model with two ways, and the
       pipeline model with one way and the drain proof
   * - ``broken``
     - one copy of a model per deliberate fault, each of which must fail
       with its own message
   * - ``deep``
     - the message model at three values and the pipeline model with three
       requests, too slow for every change
   * - ``clean``
     - removes ``build/model/``

The faults are constants at the top of each model, false in the checked
model. ``broken`` makes a copy with one of them set and fails if the copy
passes or fails for another reason, so every check is seen to fail once.

Message model
-------------

Each rule is one message step. The receive pipeline writes an update
(``SET`` or ``ADD`` 1) to host memory and presents it afterwards. The host
arms waits, a processor writes a word and the snoop agent later delivers
the snoop, and the host's refill side reads memory for a request and returns
the data. On the engine side, updates and arms wait in the column's request
FIFO, refill data waits on its own path, and the slice takes them in port
order. A snoop acts on the line in the step in which it is accepted, so it
overtakes queued requests. Notifications go straight to the checker.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - size
     - value
     - reason
   * - words, one set
     - 2 (symmetric)
     - two words contend for the set
   * - ways
     - 2
     - an arm miss with the only entry busy still finds a way
   * - refill entries
     - 1
     - the fewest at which the old arm rule deadlocks
   * - request FIFO, updates written and not accepted
     - 1, 1
     - enough for an arm ahead of refill data and an update behind it
   * - wait indices
     - 3 (symmetric)
     - two stored waits and one arm in flight
   * - word values
     - 2 (3 in ``deep``)
     - a doubled ``ADD`` shows at two values
   * - condition
     - ``EQ``
     - the condition only decides whether a wait fires
   * - ``RETRY_LIMIT``
     - 2
     - the reset value, so a raced return is reissued once

A refill entry steps through queued in the slice, sent, read by the host and
returned. Only a sent entry is marked raced, because a request that has not
left reads host memory after whatever reached the line. The host reads
memory at any time after the request arrives and presents the data only once
every update that it had written to memory by then has been accepted.

The checks are:

* Ownership. A word is held in at most one way. A ``FILLING`` line holds an
  armed wait and an ``INVALID`` line none. Every busy entry belongs to its
  ``FILLING`` line, every sent or queued refill has exactly one entry, a
  refetch pending has none, and the pending vector marks exactly the sets
  with a refetch pending. Every live wait is in exactly one place (the FIFO
  or one line), on its own word.
* Data. Once nothing about a word is in flight (no update written or
  queued, no snoop due, no refill), a ``VALID`` line holds the word's value
  in host memory. An ``ADD`` is never applied to a line whose value already
  includes it, and never to a line made stale by a processor write whose
  snoop has not arrived.
* Order. Updates, arms and refill data reach the cache in port order.
* Waits. A notification names a live wait, so a wait fires at most once,
  and a ``FIRED`` value meets the condition.
* Progress. From every state the engine can drain with the host answering:
  no update, request, refill or snoop in flight and no ``FILLING`` line.

Pipeline model
--------------

The model is the slice from its intake to the tag and data memories, one
clock cycle per rule. Each cycle may bring one request or refill data to the
intake and one snoop, and the host's memory changes with them. A request
presented in cycle 0 can issue in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - cycle
     - stage
     - work
   * - 0
     - I
     - intake FIFO (two places), hazard check
   * - 1
     - T1
     - tag read of every way, through the snoop write buffer; this is the
       issue cycle
   * - 2
     - T2
     - compare and way select: hit way, victim of an arm miss, or set full
   * - 3
     - D1
     - data read of the selected way (hits and refill data only)
   * - 4
     - D2
     - registered data
   * - 5
     - A
     - add, with the A result of the op ahead for a merged update
   * - 6
     - W
     - evaluate and write back: notifications, tag and data writes, raced
       marks, entry allocation

A snoop reads every way through the write buffer in the cycle it arrives,
and decides in the next cycle from its registered copy. The decision forms
the response, marks a sent refill raced, and puts the new tag word of a
``VALID`` line into the buffer. The buffer writes the tag memory in the first
cycle without a snoop read. Snoops arrive at least two cycles apart.

The tag memory of each way is single-ported. A lookup reads all ways and a
write touches one. The port goes to the snoop read, then the buffered snoop
write, then the W write, then a lookup. A W write that loses its way freezes
the whole pipeline for the cycle, and a lookup that loses waits at intake.
The data memory of a way serves one read or one write a cycle, and a D1 read
of the way that W writes waits one cycle, with a bubble into D2.

The stalls and bypasses that the model holds:

* An op waits at intake while another op on its word is in flight, unless
  it is an update right behind an update on the same word. Such a merged
  update takes the value from the A register of the op ahead and the wait
  control (armed bit, index, operand) from the op ahead at W. Only the last
  op of a merged run writes the data memory.
* An arm holds its set from issue until it leaves W, and issues only when
  nothing is in flight in its set.
* A snoop decision updates the tag copy of every op in flight on that way,
  the op issued in the same cycle included.
* A W tag write in the cycle of a snoop's decision is taken into the
  snoop's copy before it decides.
* Later lookups and the next snoop read through the buffered snoop write.

Every run starts from any legal contents of the set (each way empty,
``VALID`` with or without a wait, or ``FILLING``), so the hazards are reached
without spending requests on filling it. A run then presents at most two
requests and two snoops (three requests and one snoop in ``deep``), with
refill data whenever the entry has a request out.

The checks are:

* Tag writes. A tag write rebuilds the whole word from the op's copy, so
  the copy must equal the memory when the write lands. A write other than a
  refill install never turns a line ``VALID`` (no resurrected line), never
  stores a wait that has ended (no re-armed wait), and an allocation never
  takes a way that holds another arm's wait. The buffered snoop write is
  checked the same way, and the buffer never holds two writes.
* Waits. A notification names a live wait and a ``FIRED`` value meets
  ``GE``. ``SET_FULL`` is sent only when every way is armed once the older
  ops have written.
* Ownership and data, as in the message model, and the snoop response
  (hit, armed, filling) equals the line at the snoop's read.
* Progress, in the one-way run only. From every state the intake, the
  pipeline and the snoop path can drain. The proof takes twice the search
  time, so the two-way run leaves it out.

What the models leave out
-------------------------

The message model leaves out:

* the reset, the sweep and the reset generation;
* the second update port, the column's cycle timing and the same-cycle order
  of ``upd0``, ``upd1``, ``arm`` and ``rfd``;
* conditions other than ``EQ``, more than one set, and ``CTRL`` changes;
* two refill entries, whose run did not end within 15 minutes;
* processor writes that leave a word unchanged.

The pipeline model leaves out:

* the column, the top and the clock gate, and the response latency;
* stalls on the notification and refill-request outputs, which are always
  ready, and the cycles before a refill request leaves the slice (the
  message model holds them);
* conditions other than ``GE``, values beyond 0 and 1, more than two wait
  indices, one entry with ``RETRY_LIMIT`` 1, and a victim choice other than
  the lowest ``INVALID`` way, else the lowest unarmed one;
* the tag access of a pending refetch, which takes a free entry at the end
  of a cycle;
* processor writes that leave a word unchanged.

What we had to decide
---------------------

The interface specification and the implementation plan leave these open.
The models take them as the design, so the intake and refill-queue RTL must
follow them or the models must change.

* A request accepted after a snoop sees the snoop's effect. The host
  presents an update only once the snoop of every processor write to its
  word that came before the update in host memory has been accepted (see
  the faults below).
* The host holds refill data until every update that it wrote to memory
  before the read has been accepted, for any word.
* The tag read is made in the cycle in which an op leaves the intake (T1).
  A W write that loses the tag port freezes the whole pipeline for that
  cycle, and a lookup that loses it stays at intake.
* An op waits at intake while another op on its word is in flight, except
  for an update right behind an update on the same word, which merges.
* Every arm holds its set from issue to W, since a miss is only known at
  T2, and an arm issues only into an empty set. The implementation plan
  (Slice) holds only younger ops behind an allocating arm, which lets an
  arm read armed bits that an older update is about to clear.
* W acts on its copy as snoops left it. An arm whose hit line a snoop
  invalidated allocates the way and asks for a refill, the outcome of the
  snoop before the arm. An update whose line is no longer ``VALID`` is
  dropped and marks the entry raced if the line is ``FILLING`` and its
  refill was sent.
* Updates mark an entry raced at W, snoops at their decision, and refill
  data decides between install, reissue and ``RETRY`` at W. A mark made in
  the cycle in which W frees the entry is lost, and is not needed, because
  the install reaches the snoop's copy in the same cycle.
* The data memory writes the word and the wait operand with separate
  enables, so an update does not rewrite the operand.
* A ``FILLING`` line counts as sent or pending by the refill queue's
  entries, not by a tag state, so issuing a pending refetch writes no tag.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 10 12

   * - run
     - size
     - states
     - time
     - result
   * - message
     - 2 values, 1 entry
     - 1,324,825
     - 51 s
     - no error
   * - pipeline
     - 2 ways, 2 requests, 2 snoops
     - 1,683,340
     - 72 s
     - no error
   * - pipeline, one way
     - 1 way, 2 requests, 2 snoops, drain proof
     - 182,756
     - 22 s
     - no error
   * - message, ``deep``
     - 3 values, 1 entry
     - 15,996,942
     - 675 s
     - no error
   * - pipeline, ``deep``
     - 2 ways, 3 requests, 1 snoop
     - 3,688,354
     - 160 s
     - no error

Times are on two threads. Generating and compiling the checkers adds about
two minutes, so ``make all`` takes 4 min 20 s. The message model at three
values takes over five minutes, which is why ``all`` runs it at two. Every
broken run still fails at two values, but there a wrong value can coincide
with one that the word held, so ``deep`` repeats the search at three. The
broken runs take up to 65 s each on one thread, the progress proof of the
old arm rule being the longest.

Counterexamples
---------------

Each entry gives the check that failed, the trace in short and the directed
test that the testbench carries for it, named by its run. Words are X and Y,
and cycles count from the first request of the trace.

Update ahead of an older snoop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the first run of the message model, at three values with a ``GE``
wait. An arm of X (``GE`` 1) allocates a way and the host reads X = 0 for
it. A processor writes X = 2, and its snoop is not yet delivered. The
receive pipeline writes ``ADD`` 1, so memory holds 0. The refill data (0) is
accepted, then the ``ADD``, which makes the line 1, and the wait fires on 1,
a value that X never held (0, 2, 0). The checked model carries the host rule
that an update written after a processor write waits for that write's snoop.
``UPDATE_PASSES_SNOOP`` removes it and fails with "ADD applied to a line made
stale by an unsnooped processor write". In its trace an arm of X takes a way
and the host reads X = 0. A processor writes X = 1, the receive pipeline
writes ``ADD`` 1 (memory 0, at two values), and the ``ADD`` is accepted
before the snoop. The data installs 0 and the ``ADD`` makes the line 1, while
host memory holds 0.

Directed test, run ``snoop``: a ``VALID`` X with an armed ``GE`` wait, a
snoop of X accepted one cycle before an ``ADD`` to X, and the same with the
two in one cycle. The ``ADD`` must reach X only after the snoop, so no
notification carries the stale value plus the ``ADD``.

Refill data ahead of the updates it includes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``HOST_PRESENTS_EARLY`` fails with "ADD counted twice". The receive
pipeline writes an ``ADD`` to X, which then waits to be accepted. An arm of
X takes a way, the request leaves, and the host reads X, the ``ADD``
included, and returns the data at once. The data is accepted ahead of the
``ADD`` and installs, and the ``ADD`` is then added a second time.

Directed test, run ``order``: refill data held behind an update that waits
for ``upd0_ready``, as the host rule requires, and the final value of X
checked.

Refill data overtaking an update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DATA_OVERTAKES`` lets the column pass refill data ahead of queued requests
and fails with "refill data overtook a request accepted before it". An arm
of X takes a way and a second arm of X waits in the FIFO. The refill data,
accepted after the second arm, reaches the cache first and is evaluated
against the first arm's wait, which in port order the second arm had
already replaced.

Directed test, run ``order``: an update and refill data of its word accepted
in the same cycle and in adjacent cycles, each order.

Arm waiting for an entry
~~~~~~~~~~~~~~~~~~~~~~~~

``ARM_WAITS_FOR_ENTRY`` restores the old rule and fails the progress proof
("the engine drains with the host answering"). An arm of X takes the only
entry, its request leaves and the host reads X. An arm of Y then misses with
the entry busy and waits at the head of the FIFO. The refill data of X can
only be accepted behind the arm, and the arm waits for the entry that the
data would free, so the engine never drains. With the checked rule the arm
marks its way ``FILLING`` with the refetch pending and leaves the FIFO.

Directed test, run ``allocate``: every entry taken by arm misses, one more
arm miss, an update and the refill data of the first arm behind it, with
every notification and ``SET_FULL`` counted.

Merged run without forwarded wait control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NO_WAIT_FORWARDING`` fails with "notification for a wait that has already
ended". X is ``VALID`` at 0 with ``GE`` 1 armed. ``SET`` X = 1 arrives in
cycles 0 and 1 and the second merges. The first fires at W in cycle 6 and
clears the armed bit. The second reaches W in cycle 7 with the armed bit of
its own tag read and fires again.

Directed test, run ``order``: merged adds crossing ``GE``, ``NE`` and
``MASKED`` waits, exactly one ``FIRED`` each.

Two arms in one way
~~~~~~~~~~~~~~~~~~~

``NO_ARM_HOLD`` fails with "two arms take the same way". The set is empty
and arms of X and Y arrive in cycles 0 and 1. Both read the tags before
either writes, both choose way 0, and Y's allocation in cycle 7 overwrites
X's wait.

Directed test, run ``allocate``: back-to-back arm misses into one free way,
expect one armed and one ``SET_FULL``.

Arm behind a firing update
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ARM_HOLD_AS_PLANNED`` holds only the ops behind an arm and fails, in the
one-way run, with "SET_FULL while a way of the set is unarmed". The only way
holds X at 0 with ``GE`` 1 armed. ``SET`` X = 1 arrives in cycle 0 and an
arm of Y in cycle 1. The arm reads the tag in cycle 2, before the ``SET``
fires and clears the armed bit in cycle 6, and sends ``SET_FULL`` in cycle
7. In port order the way was unarmed when the arm arrived, so Y should have
taken it.

Directed test, run ``allocate``: a set with every way armed, an update that
fires one of them, and an arm miss to the set in each of the next six
cycles. Each arm must take the freed way or, once it is taken, get
``SET_FULL``.

Snoop between an arm's read and write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NO_SNOOP_TO_COPIES`` fails with "stale tag write resurrects an invalidated
line". X is ``VALID`` and unarmed. An arm of X arrives in cycle 0 and reads
the tag in cycle 1. A snoop of X reads in cycle 3 and decides in cycle 4 to
invalidate the line. The arm writes ``VALID`` and armed in cycle 6 from its
copy.

Directed test, run ``snoop``: a snoop at each gap from 0 to 6 cycles after
an arm of a ``VALID`` unarmed word.

Refill install in the cycle of a snoop's decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NO_WRITE_TO_SNOOP`` lets the snoop decide without the W write of its own
cycle and fails with "a VALID word equals host memory". X is ``FILLING``
with its refill out, and the refill data (the old value) arrives in cycle 0
and installs at W in cycle 6. A snoop of X arrives in cycle 5 after a
processor write and decides in cycle 6 from its copy, which still shows
``FILLING``. It marks the entry that W frees in the same cycle and buffers no
write, so X stays ``VALID`` with the value that the processor write
replaced.

Directed test, run ``snoop``: refill data whose install falls two cycles
before to two cycles after a snoop's decision on the word, and a snoop at
each gap from 0 to 6 cycles after an update that fires a wait and after an
arm that stores one. The line must end as the later of the two leaves it.

Read past the snoop buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~

``NO_READ_THROUGH`` fails with "snoop response differs from the line at the
snoop's read". X is ``VALID`` and unarmed. A snoop of X reads in cycle 0 and
decides in cycle 1 to invalidate the line, and its write waits in the
buffer because a second snoop of X reads in cycle 2. The second read misses
the buffer, and in cycle 3 its response reports a hit on a line that is
``INVALID``. Ops that issue while the buffer is full would in the same way
write back a line that the snoop changed.

Directed test, run ``snoop``: two snoops of one ``VALID`` word two cycles
apart, armed and unarmed. The second response must show the first one's
effect (not hit, or hit, armed and filling).

Earlier snoop arrangements
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two counterexamples came from a first version of the pipeline model, in
which a snoop wrote the tag memory in a fixed slot, three cycles after its
read, instead of through a buffer.

* Snoops exactly three cycles apart put the second snoop's read in the
  first snoop's write slot ("snoop read and snoop write on the tag port in
  one cycle"). A fixed slot *d* cycles after the read collides with snoops
  *d* cycles apart, so a slot two cycles after the read collides with
  snoops at the closest spacing allowed. The buffer, which
  waits for a cycle without a snoop read, removes the collision, and the
  model checks that one slot is enough.
* With the entry marked raced in the write slot, refill data at W in that
  same cycle read the mark clear and installed the value that the snooped
  processor write had made stale ("a VALID word equals host memory"). The
  mark is now made at the decision, which also sees a W write of its cycle
  (the case above).

Directed test, runs ``snoop`` and ``gating``: snoops to one slice at gaps of
2, 3 and 4 cycles on ``VALID`` lines, armed and unarmed.

Faults in the specification
---------------------------

* Processor writes and updates. The specification orders refill data behind
  the updates it includes but says nothing about an update written to host
  memory after a processor write to the same word. If the update reaches
  the line before that write's snoop, an ``ADD`` is applied to the stale
  value and a wait can fire on a value the word never held. The Snoops or
  Order section should say that the host presents such an update only after
  the snoop of the processor write has been accepted, and that an update
  never overtakes a snoop accepted before it.
* ``VALID``. The line "equals host memory once every update accepted for it
  has been applied" ignores updates already written to host memory but not
  yet accepted. It should read: equals host memory once every update
  written to host memory for it has been accepted and applied.
* ``SET_FULL``. The arm table sends ``SET_FULL`` when all four ways are
  armed. With the hold as planned, an arm can read armed bits that an older
  update is about to clear and send ``SET_FULL`` although a way is free in
  port order. Either the intake keeps an arm until its set is empty, as the
  model does, or the specification allows ``SET_FULL`` while an older
  operation frees a way.
