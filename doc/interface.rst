Interface
=========

The engine keeps shadow copies of signal words in host memory. The receive
pipeline presents every update that it has written to host memory, the host
arms waits on words, and the engine sends a notification when a word meets
the condition of its wait. The host side also snoops words that a processor
wrote, and answers the engine's refill requests. This note gives what is seen
at the ports and registers of ``pws_engine`` and of its partition
``pws_slice``, in enough detail to verify either from it.

Conventions
-----------

* Every port is synchronous to ``clk`` (``core_clk``, 830 MHz) except the
  ``s_axi_`` ports, which are synchronous to ``axi_aclk`` (``axi_clk``,
  415 MHz, divided by two from the same source and rising with every other
  rising edge of ``clk``).
* A transfer takes place on a rising edge at which ``valid`` and ``ready``
  are both high. Once ``valid`` is high it stays high, with its payload
  unchanged, until the transfer. ``ready`` may depend on ``valid``. A sender
  never waits for ``ready`` before raising ``valid``.
* Addresses are word addresses: bits [47:3] of the 48-bit byte address of an
  8-byte signal word.
* All values are unsigned 64-bit integers, and ``ADD`` wraps modulo 2^64.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``axi_aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low, asynchronous
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     - scan chains, eight on ``core_clk`` and chain 8 on ``axi_clk``
   * - ``upd0_valid``, ``upd0_ready``
     - in, out
     - 1
     - update port 0 handshake (west)
   * - ``upd0_op``
     - in
     - 1
     - 0 ``SET``, 1 ``ADD``
   * - ``upd0_addr``
     - in
     - 45
     - word address
   * - ``upd0_operand``
     - in
     - 64
     - value to set or to add
   * - ``upd1_*``
     - 
     - 
     - update port 1, as port 0
   * - ``arm_valid``, ``arm_ready``
     - in, out
     - 1
     - wait-arm handshake (east)
   * - ``arm_addr``
     - in
     - 45
     - word address
   * - ``arm_cond``
     - in
     - 2
     - 0 ``EQ``, 1 ``GE``, 2 ``NE``, 3 ``MASKED``
   * - ``arm_operand``
     - in
     - 64
     - wait operand
   * - ``arm_index``
     - in
     - 16
     - notification index, returned in the notification
   * - ``ntf_valid``, ``ntf_ready``
     - out, in
     - 1
     - notification handshake (east)
   * - ``ntf_index``
     - out
     - 16
     - index of the wait
   * - ``ntf_status``
     - out
     - 2
     - 0 ``FIRED``, 1 ``SET_FULL``, 2 ``RETRY``, 3 ``REPLACED``
   * - ``ntf_value``
     - out
     - 46
     - bits [45:0] of the word's value for ``FIRED``, zero otherwise
   * - ``snp_valid``, ``snp_ready``
     - in, out
     - 1
     - snoop handshake (east)
   * - ``snp_addr``, ``snp_id``
     - in
     - 45, 12
     - snooped word and the snoop's id
   * - ``snp_rsp_valid``, ``snp_rsp_ready``
     - out, in
     - 1
     - snoop response handshake
   * - ``snp_rsp_id``
     - out
     - 12
     - id of the snoop answered
   * - ``snp_rsp_hit``, ``snp_rsp_armed``, ``snp_rsp_filling``
     - out
     - 1
     - the word was cached, held an armed wait, was being refilled
   * - ``rfq_valid``, ``rfq_ready``
     - out, in
     - 1
     - refill request handshake (east)
   * - ``rfq_id``
     - out
     - 11
     - {generation [10:7], slice [6:4], entry [3:0]}
   * - ``rfq_addr``
     - out
     - 45
     - word to read from host memory
   * - ``rfd_valid``, ``rfd_ready``
     - in, out
     - 1
     - refill data handshake (east)
   * - ``rfd_id``
     - in
     - 11
     - the ``rfq_id`` of the request answered
   * - ``rfd_data``
     - in
     - 64
     - the word read from host memory
   * - ``s_axi_*``
     - 
     - 
     - AXI4-Lite target, 12-bit address, 32-bit data, no ``prot`` signals
       (north)

Address hash
------------

The slice of a word is a three-bit XOR fold of its word address: address
bit *i* goes into slice bit *i* mod 3, and every fifth bit (*i* mod 5 = 0)
goes also into slice bit (*i* + 1) mod 3. The tag is address bits [44:8], and
the set is bits [7:0] XOR the tag folded into eight bits (set bit *k* is bit
*k* XOR every bit *i* >= 8 with (*i* - 8) mod 8 = *k*). Any 11 consecutive
address bits map one to one onto the 11 bits of slice and set, so 2,048
words at any power-of-two stride, 64 bytes and 4 KB among them, land on
2,048 different sets.
``rtl/pws_pkg.sv`` holds the functions ``slice_of``, ``set_of`` and
``tag_of``.

Cache and waits
---------------

Each slice caches up to 1,024 words in 256 sets of four ways. A way holds one
word, its line state, and at most one wait (condition, operand, index and an
armed bit).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - ``INVALID``
     - the way holds nothing
   * - ``VALID``
     - the word's value is held and equals host memory once every update
       written to host memory for it has been accepted and applied
   * - ``FILLING``
     - the word's value is being read from host memory; the way always
       holds an armed wait. Either a refill entry is outstanding for it, or
       its refetch is pending and will be issued when an entry frees

Conditions, with *v* the word's value and *w* the wait operand:

.. list-table::
   :header-rows: 1

   * - condition
     - met when
   * - ``EQ``
     - *v* = *w*
   * - ``GE``
     - *v* >= *w*, unsigned
   * - ``NE``
     - *v* != *w*
   * - ``MASKED``
     - (*v* AND *w*) != 0, so *v* has at least one bit of *w* set; with *w*
       = 0 it is never met

A wait is evaluated against every value that its word takes while the way is
``VALID`` (after each update, so a run of ``ADD``\ s is evaluated at every
intermediate value), when it is armed on a ``VALID`` way, and on the value
that a refill installs. Values that the word takes in host memory while its
way is ``FILLING`` are not seen, so an ``EQ`` wait on a value that is passed
during a refill may never fire. ``GE`` and ``MASKED`` suit counters and
flags that only grow. A wait fires at most once: the armed bit is cleared and
one ``FIRED`` notification carries its index and the value that met it.

Updates
-------

``upd0`` and ``upd1`` take ``SET`` and ``ADD``. The receive pipeline writes
each update to host memory itself and presents it only once that write is
ordered ahead of any later read of the word.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - the word's way is
     - outcome
   * - ``VALID``
     - the value is set or added to, and an armed wait is evaluated on the
       new value
   * - ``FILLING``, refill outstanding
     - the update is dropped and the refill entry is marked raced
   * - ``FILLING``, refill not yet sent
     - the update is dropped (the request, sent later, reads a value that
       includes it)
   * - not cached
     - the update is dropped; updates never allocate

Both ports sustain one transfer a cycle each when the addresses spread over
the slices. Each slice has eight update entries in its column, all of them
credits of the two ports. The readies are registered and count the free
entries of every slice, so a port stalls (``ready`` low) when some slice
could not take the worst case of the next cycle, not only when its own
word's slice is full. Random addresses sustain nearly two updates a cycle.
A slice takes one update a cycle from either port or both, and so do the
``ADD``\ s of one hot word, each of which takes the value left by the one
before. An update that reads a way whose data memory is being written in
that cycle waits one cycle, though, so updates that all fall in one way of
a lightly filled cache take about two cycles each.

Wait-arm
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - the word's way is
     - outcome
   * - ``VALID``, no armed wait
     - the wait is evaluated at once on the cached value. If it is met,
       ``FIRED`` is sent and nothing is stored; otherwise it is stored armed
   * - ``VALID``, armed
     - the old wait is dropped with ``REPLACED`` (its own index), then the
       new one is handled as above
   * - ``FILLING``
     - the old wait is dropped with ``REPLACED`` and the new one is stored,
       to be evaluated on the refill's value
   * - not cached, a way of the set unarmed
     - a way is chosen: the lowest ``INVALID`` way, else the pseudo-LRU way
       among the unarmed ``VALID`` ways. It becomes ``FILLING`` with the
       wait stored. If a refill entry is free, a refill request is issued;
       otherwise the refetch is marked pending, as after a snoop
   * - not cached, all four ways armed
     - ``SET_FULL`` is sent at once with the arm's index, and nothing is
       stored

Only ``REPLACED`` comes ahead of ``FIRED`` for one arm. An arm whose wait
fired at once leaves nothing armed, so a later arm of the word replaces
nothing. The pseudo-LRU is a
three-bit tree for each set, updated on every hit and allocation. The choice
of way is visible only in which words later miss, so a testbench need not
predict it.

Snoops
------

A snoop invalidates a word that a processor wrote in host memory. The top
accepts at most one snoop every two cycles, and ``snp_ready`` depends on
nothing but reset, that pacing, and room for the responses (it falls only
while ``snp_rsp_ready`` is low). It never waits for refill entries, refill
data or notifications.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - the word's way is
     - outcome
   * - ``VALID``, no armed wait
     - the way becomes ``INVALID``
   * - ``VALID``, armed
     - the way becomes ``FILLING`` with its refetch pending; the wait is kept
   * - ``FILLING``, refill outstanding
     - the refill entry is marked raced
   * - ``FILLING``, refill not yet sent
     - nothing changes
   * - not cached
     - nothing changes

The response carries the snoop's id, ``hit`` (the word was ``VALID`` or
``FILLING``), ``armed`` and ``filling`` (both as before the snoop). With
``snp_rsp_ready`` high, the response is transferred at the latest at the
tenth rising edge of ``clk`` after the edge that accepted the snoop,
whichever slice it maps to and whether that slice is idle, clock-gated or
busy. Responses leave in the order in which
the snoops were accepted.

Refills
-------

Each slice has ``REFILL_DEPTH`` refill entries (8). A refill request carries
the word's address and an id made of the reset generation, the slice and the
entry. The host answers every request that it accepted with exactly one
transfer on ``rfd`` with the same id, in any order and after any delay,
unless a power-up reset comes first (see `Resets`_). The host presents refill data only after every update that the data includes has
been accepted on ``upd0`` or ``upd1``. A refill issued after an update was
accepted returns a value that includes that update.

A refill is outstanding from the cycle in which its request leaves the
slice for the column until its data reaches the slice. Updates and snoops
that reach a ``FILLING`` word before its request has left don't mark it
raced, because the request reads host memory after them.

When refill data is accepted:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - id of another generation than the current one, or any id while
       the generation is held (see `Resets`_)
     - the data is dropped. Data owed to a request issued before a core
       reset always falls in this case
   * - entry not raced
     - the way becomes ``VALID`` with the data and the wait is evaluated on
       it; the entry is freed
   * - entry raced, fewer raced returns than the limit
     - the data is dropped and the refill request is issued again from the
       same entry
   * - entry raced, raced returns reach the limit
     - the wait is dropped with ``RETRY``, the way becomes ``INVALID`` and the
       entry is freed

The limit is the ``RETRY_LIMIT`` field of ``CTRL`` (2 after reset; 0 acts
as 1), read at each raced return, so traffic can hold a wait only for a
bounded number of refills. A
pending refetch is issued as soon as an entry is free and its set has no
operation in flight, in any order among the pending sets. With no other
traffic and ``rfq_ready`` high, its request leaves at most 26 cycles after
the refill data that frees the entry is accepted.

Order
-----

* Updates, arms and refill data to one slice reach the cache in the order in
  which they were accepted at the engine's ports. Within one cycle the order
  is ``upd0``, ``upd1``, ``arm``, ``rfd``: an update accepted in the same
  cycle as refill data counts as earlier and marks that refill raced.
* Snoops may overtake updates, arms and refill data accepted before them.
  Either order gives one of the outcomes above, and both are allowed. An
  update or arm accepted after a snoop, or in the same cycle, never
  overtakes it.
* The host side presents an update that the receive pipeline wrote after a
  processor's write to the same word only once that write's snoop has been
  accepted. Otherwise the update could reach a cached value that the
  processor's write has already replaced in host memory.
* ``upd0`` can take an update while ``upd1`` waits, but ``upd1`` is never
  accepted ahead of an update presented on ``upd0`` in the same or an
  earlier cycle. The receive pipeline therefore presents the updates of one
  word in the order in which it wrote them to host memory. A later one may be
  presented on ``upd1`` while an earlier one waits on ``upd0``, but not on
  ``upd0`` while an earlier one waits on ``upd1``.
* An arm waits at the slice's intake until every earlier operation on its set
  has been evaluated, so ``SET_FULL`` reflects the set as every earlier
  update left it.
* Across slices, and across different words of one slice, notifications and
  refill requests leave in any order. Notifications of one word leave in the
  order in which its slice made them. For one wait, ``REPLACED`` or
  ``RETRY`` ends it, and no later notification carries its index unless the
  host arms it again.
* Two arms of one word in flight: the later replaces the earlier, with
  ``REPLACED`` for the earlier.

Resets
------

``rst_n`` and ``axi_aresetn`` are asynchronous inputs, each synchronized in
its own domain and used as a synchronous reset. Each must stay low for at
least four cycles of its own clock.

A core reset alone (``rst_n`` low) clears every line, wait, refill entry,
pending refetch and queue, every notification and refill request not yet
sent, and the control registers, and it holds the reset generation until a
value with nothing owed is chosen. The tag memories are SRAM, so after
``rst_n`` rises every slice sweeps its 256 sets to ``INVALID``. The reset
ends when the sweep ends, at most 270 cycles after ``rst_n`` rises.

The reset acts once its synchronizer has passed it on. Transfers at the
first four rising edges of ``clk`` after ``rst_n`` falls may take place and
may be lost. From the fifth edge until the reset ends, no transfer takes place
on any port: at those edges ``upd0_ready``, ``upd1_ready``, ``arm_ready``,
``snp_ready``, ``rfd_ready``, ``ntf_valid``, ``rfq_valid`` and
``snp_rsp_valid`` are low, and so are ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` at every edge of ``axi_aclk`` after the fifth edge of
``clk``. A transfer presented in the first cycle after the reset ends is
accepted. An AXI transaction in progress when a core reset acts is answered
with ``OKAY`` if its register access was made before the reset acted, and
with ``SLVERR`` and no effect otherwise. Either way the registers hold their
reset values once the reset ends.

The generation in ``rfq_id`` tells refill data owed to an earlier core reset
from current data. For each of its 16 values the engine counts the requests
issued with it that the host has not yet answered. The generation has no
reset, and any power-up value serves. Every core reset holds the generation.
While it is held, no refill request leaves and all refill data is accepted
and dropped. The hold ends at the first rising edge of ``clk`` after the
reset starts at which some value has nothing owed, and the generation then
takes the nearest such value after the one it left, or the one it left if no
other is free. A value is never current while a request issued with it
before a core reset is still owed, so refill data owed to an earlier
generation is dropped after any number of core resets.

Refill requests wait only when a core reset finds requests owed under every
one of the 16 values. They then wait until the host has answered every
request that it owes under one value, and the first such value becomes
current. Arms, updates and snoops are served meanwhile, as while
``rfq_ready`` is low. An arm that misses is stored ``FILLING`` and its
request waits in a refill entry, or as a pending refetch once its slice has
no entry free.

A reset of both domains at once is a power-up reset. Both resets are then
low together for at least four cycles of ``axi_aclk``, which clears the
counts. The host answers none of the requests that it accepted before, and
presents no refill data for them. Both resets must be low together in this
way at power-up, since without it the counts start from any value and a
core reset can hold the generation for good. Resets that are low together
for less time are not allowed, and neither is a fall of ``rst_n`` after
``axi_aresetn`` rises and before the second rising edge of ``axi_aclk``
that follows. Every other sequence of the two resets keeps the counts.

An AXI reset alone (``axi_aresetn`` low) aborts the AXI transaction in
progress, with no response, and leaves the control registers and all traffic
alone. A write whose address and data were both accepted before the reset may
or may not take effect. Transfers at the first three rising edges of
``axi_aclk`` after ``axi_aresetn`` falls may take place. From the fourth
until the second edge after it rises, no ``s_axi_`` transfer takes place,
and a transfer presented after that edge is accepted.

Control registers
-----------------

The registers live in the core domain and are reached over AXI4-Lite. Reads
and writes of unmapped offsets complete with ``OKAY``, reads return zero and
writes are ignored. One transaction is served at a time; when a read and a
write are both presented, the write is served first. ``wstrb`` selects the
bytes written.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 14 53

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5057_5331
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0201
     - [0] ``GATE_EN``: idle slices may have their clock stopped;
       [9:8] ``RETRY_LIMIT``. Other bits read 0 and ignore writes.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``READY``: the core reset has ended; [15:8] ``idle`` of slices 0
       to 7
   * - 0x010
     - ``UPDATES``
     - RW
     - 0
     - updates accepted on both ports
   * - 0x014
     - ``UPDATE_HITS``
     - RW
     - 0
     - updates applied to a ``VALID`` word
   * - 0x018
     - ``MERGES``
     - RW
     - 0
     - ``ADD``\ s applied to a ``VALID`` word that take the value left by
       the slice's previous operation, an update or refill of the same word,
       rather than reading it, back to back or not
   * - 0x01C
     - ``FIRES``
     - RW
     - 0
     - ``FIRED`` notifications
   * - 0x020
     - ``SET_FULLS``
     - RW
     - 0
     - ``SET_FULL`` notifications
   * - 0x024
     - ``RETRIES``
     - RW
     - 0
     - ``RETRY`` notifications
   * - 0x028
     - ``REFILLS``
     - RW
     - 0
     - refill requests issued, reissues included
   * - 0x02C
     - ``SNOOP_HITS``
     - RW
     - 0
     - snoops with ``hit``
   * - 0x030
     - ``ARMS``
     - RW
     - 0
     - arms accepted
   * - 0x034
     - ``SNOOPS``
     - RW
     - 0
     - snoops accepted

Counters are 32 bits and stop at 0xFFFF_FFFF. A cycle whose events would
take a counter past it, whether one event or several (``UPDATES`` takes up to
two a cycle, the slice counters up to eight), leaves it at 0xFFFF_FFFF. A
write loads the bytes that ``wstrb`` selects and keeps the others, so writing
0 clears a counter and any value can be preset. An event in the same cycle as
the write is lost. Requests are served one at a time, and a write and a read
presented together are served write first, so the read returns the loaded
value and any events counted after it. ``MERGES`` depends on timing and is
for performance monitoring only.

Slice partition ports
---------------------

``pws_slice`` is a hardened partition placed eight times. Every port is
registered at its boundary. Its ports lie on one edge, facing the spine.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 64

   * - port
     - dir
     - bits
     - use
   * - ``clk``
     - in
     - 1
     - the slice's gated clock from its column
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from a column register
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 
     - 1, 1, 4, 4
     - scan
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request handshake
   * - ``req_kind``
     - in
     - 2
     - 0 ``SET``, 1 ``ADD``, 2 ``ARM``
   * - ``req_addr``, ``req_operand``
     - in
     - 45, 64
     - word address; update operand or wait operand
   * - ``req_cond``, ``req_index``
     - in
     - 2, 16
     - wait condition and index, for ``ARM``
   * - ``snp_valid``, ``snp_addr``, ``snp_id``
     - in
     - 1, 45, 12
     - snoop, no handshake; at least two cycles apart
   * - ``snp_rsp_valid``, ``_id``, ``_hit``, ``_armed``, ``_filling``
     - out
     - 1, 12, 1, 1, 1
     - response, in the fourth cycle after the snoop's
   * - ``rfq_valid``, ``rfq_ready``, ``rfq_entry``, ``rfq_addr``
     - out, in, out, out
     - 1, 1, 4, 45
     - refill request
   * - ``rfd_valid``, ``rfd_ready``, ``rfd_entry``, ``rfd_data``
     - in, out, in, in
     - 1, 1, 4, 64
     - refill data for the current generation, never while it is held
   * - ``ntf_valid``, ``ntf_ready``, ``ntf_index``, ``ntf_status``, ``ntf_value``
     - out, in, out, out, out
     - 1, 1, 16, 2, 46
     - notification
   * - ``cfg_retry_limit``
     - in
     - 2
     - ``CTRL.RETRY_LIMIT``
   * - ``stat_*``
     - out
     - 1 each
     - one-cycle event pulses: ``update_hit`` (applied to a ``VALID``
       word), ``update_miss`` (any update not applied), ``merge`` (an
       ``ADD`` that ``MERGES`` counts), ``fire``, ``set_full``,
       ``retry``, ``refill`` (a request sent, reissues included),
       ``snoop_hit``
   * - ``idle``
     - out
     - 1
     - the slice needs no clock edge to make progress

The column presents refill data to a slice only after every request accepted
at the engine's ports in the same or an earlier cycle has been accepted by
the slice. Inside the slice, refill data accepted in the same cycle as a
request is therefore the earlier of the two. A snoop is applied before a
request or refill data presented in the same cycle. The generation is
checked at the top, so the slice sees only current refill data.

``idle`` is high when the slice holds no operation in its intake or pipeline,
no notification or refill request waits at its outputs, and no pending
refetch could be issued now. Outstanding refills do not count. It is low
during reset and the sweep. The column stops a slice's clock only while
``idle`` is high, ``CTRL.GATE_EN`` is set and no transfer was presented in
the last three cycles, and it restarts the clock one cycle before it presents
any transfer, snoops included.
