slice-40, engine-40 and engine-41: first layouts of release 1.4's RTL
=====================================================================

Release 1.4 is a new run from RTL. The counter loads and the ``MASKED``
condition of release 1.3 now stand in ``rtl/`` and ``tb/`` themselves, and
four faults are mended: stale refill data after 16 core resets, merges
counted for ADDs that were never applied, four update credits a slice, and
memory setup and hold checks without their 10% derate. slice-40 and
engine-40 were laid out in the working tree, the slice from the RTL of
a15415c and the top from that of a805d59, to see whether the layouts close
before the bench was finished.

Layouts
-------

Both levels closed at the first run with the flow settings of release 1.3.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis cells
     - setup at SS (ps)
     - hold at FF (ps)
     - sign-off
   * - slice-40
     - 20,016
     - +21.2
     - +12.9
     - whole run: 26 checks pass; ``coverage`` and ``gatesim`` fail on the
       ``order`` run, whose stalled-port test still looked for a stall of
       ``upd0``; ``record`` fails on the wire length, which moved 3.2%
   * - engine-40
     - 34,739
     - +17.8
     - +12.8
     - ``--only slack,electrical`` passes; the whole run, stopped after
       ``routing``: 24 checks pass, ``gatesim`` fails (below)

The slice's setup margin at SS is 21.2 ps with the memories' setup check
now 55 ps (release 1.3: 12.3 ps with 50 ps, release 1.2: 23.1 ps). The
worst path is the ADD stage's forward flag through the adder to
``wd_in[51]`` of a data memory. The top grew by 10,834 cells, nearly all in
the request queues, which now hold eight entries a slice.

Generation check from random starts
-----------------------------------

engine-40's gate-level bench failed the ``reset`` run on both netlists,
from every start that sign-off tries (three random seeds and all ones):

::

    fail final/test=reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: 50 mismatches in test reset,
    after: MISMATCH 5100.163 ns cycle 4233 port rfq_id: expected an id unique among outstanding refills,
    got 260 again, for 0030e4c0050b

The generation's owed counts have no reset. From a random start every
value that the engine had not yet used showed a count above zero, and the
first version of the mend, when it found every other value owed, took the
value after the current one and forgot its count. That value was the one
left at the reset before, so the generation moved between two values and
forgot answers that the host still held after two resets. The bench log
shows the generation going 3, 4, 3 over the first resets. The RTL runs of
the bench start every register at zero and passed. The simulator's run from
a random two-state start of the generation showed the same failure in the
``reset`` run.

The fallback now takes the value that has gone longest without being
current. Each value keeps its age in core resets since it was last left,
and a value never left since power-up ages from power-up on, so it is
taken before any value that holds real requests. Ages saturate at 255, so
the order holds for values held back over fewer core resets than that. The
``reset`` run then passed from random starts of the generation in four
states (seeds 1 to 4) and from a random two-state start of the whole
engine (seeds 1 and 2). The release build's gate-level bench is in
``runs/release-1.4.rst``.

AXI clock entry (engine-41)
---------------------------

A first release build of commit 581cad3, with the generation's fallback
mended, signed off both levels, but flat timing failed the clock arrival
limit at FF in both modes:

::

    FLAT FAIL func FF: clock arrival: core_clk in u_slice_1 -15.4 ps, axi_clk in top +40.3 ps
    FLAT FAIL shift FF: clock arrival: core_clk in u_slice_1 -15.4 ps

The AXI registers stand in the spine's centre, and the AXI clock pin on the
north edge over the channel between slices 1 and 2. No cell is placed in
that channel, so the tree builder took the clock east round the upper row
of slices and back along the spine: a tree of 527 ps on 1,074 um of wire
for 104 registers. Wire delay changes little between the corners, so the
AXI registers came 13.9 ps early at SS and 40.3 ps late at FF, and the
root chain of the clock alignment, which adds cells, could only trade one
corner against the other (two buffers, four faster steps). Building the
trees without one waiting for another (the tree builder's own option)
changed nothing, since the detour comes from the legal places of the
tree's cells.

engine-41 places one buffer in the spine straight below the pin before the
tree is built (``CTS_SPINE_ENTRY`` in ``flow/pws_engine/config.mk``,
``flow/scripts/cts_prepare.tcl``). The pin's wire runs down the channel
unbuffered, and the tree starts in the spine.

.. list-table:: AXI tree and clock arrival offsets from the top's core registers (ps)
   :header-rows: 1

   * - run
     - AXI tree
     - root chain
     - AXI at SS
     - AXI at FF
     - slices at SS
     - slices at FF
   * - release build of 581cad3
     - 527 ps, 1,074 um
     - 2 buffers, 4 faster steps
     - -13.9
     - +40.3
     - -12.4 to +0.7
     - -15.4 to +7.5
   * - engine-41
     - 194 ps, 415 um
     - 13 buffers, 11 faster steps
     - -2.2
     - +1.1
     - -12.3 to -5.4
     - -5.5 to +9.2

engine-41's flat timing, on its own ``--only slack,electrical`` sign-off run
and slice-40's sign-off run, passed in all four sessions with largest
offsets of -12.2 ps at SS and +9.3 ps at FF; its sign-off setup and hold
slacks were +17.0 ps and +15.6 ps. The release build of 0846bb4 repeats it
(``runs/release-1.4.rst``).
