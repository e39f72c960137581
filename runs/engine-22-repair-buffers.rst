engine-22: repair buffers of the top, by cause
==============================================

The routed top of engine-22 holds 47,645 placed logic cells, of which
19,400 are buffers that the repair steps put in (40.7%): 8,899 for slew,
capacitance and fanout, 6,208 for hold, 4,203 for setup and 90 for long
wires. Port buffers (703) and the clock tree (484) are counted apart. The
counts come from ``scripts/buffer_causes.py`` on the sign-off netlist
(``build/signoff/pws_engine/layout/final.v``), which classes each buffer by
the step that named it and by what it serves.

By stage
--------

The flow's logs and the databases after each stage give where they came
in:

.. list-table::
   :header-rows: 1

   * - Stage
     - Slew and load
     - Setup
     - Hold
   * - global placement (timing-driven repair)
     - 0
     - 7,055
     - 0
   * - placement repair (estimate from placement)
     - 3,270
     - 4,457 (6,777 taken out, 726 put in)
     - 0
   * - clock tree (hold on the placement estimate)
     - 3,219
     - 4,509
     - 2,326
   * - global route (estimate from the global routes)
     - 6,812 put in
     - 12
     - 3,220 put in
   * - routed repair (extracted wires), final
     - 8,899
     - 4,203
     - 6,208

Two steps put in most of them. After global routing, the repair of slew and
load finds 6,745 nets "into or over blocks that need sharper edges" and
buffers 6,638 of them. In the same stage the hold repair starts with 552
ends that miss, by 15.7 ps at worst. By its ninth pass every end meets hold,
the worst at +8.4 ps, with 1,392 buffers. The repair then spends 1,828 more
in 18 passes while that end (``u_host_if.snp_wake[4]``, whose data comes
from the snoop address ports and which also ends the top's worst setup
path) stays at 8.4 ps, under its 10 ps aim.

By what they serve
------------------

.. list-table:: Hold buffers
   :header-rows: 1

   * - Served
     - Buffers
     - Chains
     - Cause
   * - scan shift paths, flop to the next flop's scan input
     - 2,628
     - 1,873
     - hold in shift mode between neighbours of a chain on different
       branches of the clock tree, with 5% derates on the part of the tree
       that they do not share
   * - register data within three gates of an input port
     - 2,120
     - 591
     - the top's least input delay is 0 ps, from the register nearest the
       mean arrival, and the port registers of ``eng_host_if`` and
       ``eng_update_dist`` are clocked up to 55 ps later at FF
   * - other register data
     - 1,246
     - 456
     - short paths between the top's registers across the tree
   * - other
     - 214
     - 159
     - logic and unloaded ends

.. list-table:: Slew, load and setup buffers, by the net they repair
   :header-rows: 1

   * - Net
     - Buffers
     - Nets
   * - within the top, from logic (spine buses between the request queues,
       chain stages and columns)
     - 7,974
     - 2,289
   * - within the top, fanout over 16, from logic (broadcast enables and
       selects)
     - 2,311
     - 270
   * - within the top, from a register
     - 1,632
     - 593
   * - from the top's input ports
     - 440
     - 266
   * - into the slices (one of them the reset and test fanout of 706)
     - 835
     - 100

Settings tried
--------------

Two runs from the clock tree on, with the engine-22 views of the slice,
tested whether the hold margin drives the hold count. Neither did:

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin before routing
     - Hold buffers at clock tree / global route / final
     - Setup, hold after routed repair (flow extraction)
   * - engine-22
     - 10 ps
     - 2,326 / 3,220 / 6,208
     - +33.7 ps, +16.3 ps
   * - engine-22a
     - 4 ps
     - 2,278 / 3,280 / 6,258
     - +40.4 ps, +15.6 ps
   * - engine-22c
     - 0 ps (10 ps in the routed repair)
     - 2,280 / 3,240 / 6,215
     - +30.2 ps, +16.3 ps

With a margin of 0 ps the global-route repair met hold at every end but one
by its ninth pass, with 1,096 buffers, and spent 2,144 more on an end it
could not mend (``u_host_if.snp_port_addr[36]``, -1.2 ps). The buffers
follow from where the repair gets stuck, not from the margin, so the
margin stays at 10 ps.

What is left open
-----------------

The count is not brought down by these runs. The larger causes are the
buffering of nets that the global routes take over the slices, the hold
repair's passes on an end it cannot mend, the scan order's neighbours on
different branches of the tree, and the port registers' late clock
against the 0 ps least input delay, which the locked port limits fix. The
top's standard-cell power in the sign-off workload of engine-22p is
11.39 mW (TT), of which the repair buffers take 1.05 mW (load and slew
0.60, setup 0.36, hold 0.09) and the clock tree 3.64 mW.

After the reassembly
--------------------

Release 1.0 (engine-23) has 19,144 repair buffers in 47,379 placed logic
cells (40.4%): 8,856 for slew and load, 5,975 for hold, 4,224 for setup and
89 for long wires. Its top's standard-cell power in the sign-off workload is
11.35 mW (TT), the repair buffers 1.03 mW of it (load and slew 0.56, setup
0.40, hold 0.07), against 11.39 mW and 1.05 mW in engine-22p. The one run
that brought the count down by a third, without the repair on global-route
estimates, is described in ``engine-23-reassembly.rst``.

After the clock alignment
-------------------------

Release 1.1 (engine-29, rebuilt byte for byte by the release build) leaves
out the flow's repair on global-route estimates and lets the routed repair,
on extracted wires, aim setup 15 ps above zero
(``runs/engine-24-clock-alignment.rst``). It has 12,403 repair buffers in
40,642 placed logic cells (30.5%): 3,404 for slew and load, 4,490 for
setup, 4,424 for hold and 85 for long wires, against 19,144 in release 1.0.
Of the hold buffers, 2,162 pad scan neighbours (QN to SI) and 1,637 pad
paths within three gates of an input port, two of the causes named
above, which these runs do not change. The top's
standard-cell power in the sign-off workload is 11.15 mW (TT), the repair
buffers 0.83 mW of it (load and slew 0.24, setup 0.56, hold 0.03), against
11.35 mW and 1.03 mW in release 1.0; the clock tree takes 3.60 mW. The
counts and the power come from ``scripts/buffer_causes.py`` on the release
build's sign-off netlist with ``--power`` on its power check's
instance table (``power/instances.tsv``).
