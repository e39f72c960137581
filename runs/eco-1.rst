ECO 1: MASKED on any bit, saturating and loadable counters
===========================================================

Release 1.3 is release 1.2 with two functional changes, made as an ECO on
each level's routed database. The frozen RTL, constraints, bench and layout
scripts rebuild release 1.2; the change to the RTL and the bench is
``eco/eco1.patch``, which ``make`` applies to a copy under the build
folder. ``doc/interface.rst`` gives the new behaviour and what release 1.2
did.

* Slice: ``MASKED`` is met when (v AND w) != 0. In the netlist one net
  carries the old term, (v AND w) = w, and its two loads move to the new
  term, an OR of the 64 bit products.
* Top: the ten event counters stop at 0xFFFF_FFFF, and a write loads the
  bytes that ``wstrb`` selects. Each counter bit's register takes a new
  next value built around its frozen one, and 29 write data registers
  that synthesis had dropped (no register read those bits) are added.

Estimate
--------

Written before the first ECO run of each level. The slice's bounds stood
in ``signoff/pws_slice-eco1.toml`` before its first trial run; this record
was written after that trial and before the top's first run.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - cells added
     - 43 (32 OAI22 over bit pairs and an OR tree of 11), bound 160
       with routed repair
     - 814: 29 write data registers with an OAI22 and an inverter each,
       6 shared inverters, and 75 a counter (a write AND, 8 byte selects,
       the saturation NOR4 and its buffer, an OAI22 and an OR3 a bit);
       up to 4 hold buffers on each new write data path; bound 1,100
   * - cells removed, moved
     - 0, 0
     - 0, 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - about 175: the new nets, the 128 word and operand register outputs
       that gain a load, and the old term's net; bound 400
     - about 1,500: some 810 new nets, the 320 old next-value nets, the
       320 counter outputs, the request fields, strobes, reset, clock and
       write data port nets; bound 2,000

Cut points
----------

Synthesis names no combinational net, so ``scripts/eco_points.py`` finds
each cut point by its function. It reads the frozen routed netlist and the
cells' Liberty functions, sets the registers named in the RTL to 4,096
drawn states (drawn so that each condition, strobe and handshake is true
about half the time), and keeps the nets that equal the wanted function or
its complement and are not a buffered copy of another such net.

* Slice: one net, ``_09876_``, carries met (the selected condition's
  result). One net, ``_09833_``, carries the old MASKED term.
* Top: one net for each counter carries its write strobe joined with the
  core reset (``_16553_`` for ``UPDATES``); no net carries the strobe
  alone. One net, ``_14539_``, carries the write data handshake. Synthesis
  kept write data registers for bits 0, 8 and 9 only.

Each edit script stops with ``ECO ERROR`` when a named register, net, pin
or cell is missing; ``make eco-fails`` runs the slice's edit on a copy of
its cut points with the net renamed and passes only when the edit stops
there and writes no database.

Trials
------

The edits were tried on the rebuilt release 1.2 databases and judged on the
flow's final report (slow corner, its own extraction) and by sign-off's
equivalence check before any full run.

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - change that followed
   * - slice: 32 OAI22 over bit pairs and an OR tree, loads of the old
       MASKED term moved to the new one
     - worst setup -3.5 ps (release 1.2 +5.2): the word register
       ``result_value[0]`` (SDFHx1, QN) went from 0.7 to 1.8 fF and 13 ps
       slower on its path to the data memory
     - a NOR2 of the smallest input for each bit, beside its word register
   * - slice: 64 NOR2 and an OR tree of 21, same cut
     - worst setup +4.0 ps, but equivalence failed on 808 registers:
       synthesis shares terms between the conditions, so the old MASKED
       net is not only MASKED
     - met chosen anew: condition 3 ? new term : old met, with the
       condition decoded from its registers (AO22 and nine cells more)
   * - slice: the same bit products, met chosen anew
     - equivalence passes; worst setup +3.8 ps
     - kept
   * - top: saturation from old bit 31, reset register output loading the
       counters' write terms, the added write data registers on one clock
       leaf
     - worst setup -97.9 ps at the counters (old bit 31 ends the adder's
       carry chain, and the saturation term then drives 32 bits), worst
       hold -39.5 ps at the added registers
     - saturation from bits 31 to 4 and old bit 4; a hold buffer on each
       added write data input
   * - top: those changes
     - worst setup -22.4 ps at ``u_column_0.col_snp_wake[0]``: the core
       reset register's output, which leads the reset tree, lost 125 ps
       under ten new loads
     - one buffer beside the reset register drives the counters
   * - top: that change
     - setup +12.05 ps, hold +3.40 ps at FF at the added register
       ``request_wdata[11]`` behind its HB2 buffer
     - HB3 in place of HB2
   * - top: that change
     - setup +12.05 ps, hold +8.89 ps at the kept register
       ``request_wdata[8]``, whose clock leaf now drove 29 more flops
     - the added registers dealt to the four AXI leaves, seven or eight a
       leaf of some twenty
   * - top: that change
     - setup +12.05 ps, hold +12.81 ps (release 1.2 +12.06, +12.84)
     - kept

Result
------

Both edits as released, from the release 1.3 build (``runs/release-1.3.rst``).
Flow figures are the flow's final report (SS, own extraction); sign-off
figures are sign-off's, with its own extraction and every corner.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, release 1.2
     - slice, ECO 1
     - top, release 1.2
     - top, ECO 1
   * - cells added, removed, resized, moved
     - 
     - 94, 0, 0, 0
     - 
     - 998, 0, 0, 0
   * - nets rerouted
     - 
     - 234
     - 
     - 1,690
   * - fillers taken (their sites refilled around the new cells)
     - 
     - 89
     - 
     - 1,016
   * - placed cells (sign-off)
     - 24,445
     - 24,539
     - 34,808
     - 35,806
   * - setup at SS (sign-off)
     - +23.1 ps
     - +12.3 ps
     - +24.7 ps
     - +21.9 ps
   * - hold, worst corner (sign-off)
     - +12.5 ps
     - +12.5 ps
     - +10.2 ps
     - +10.6 ps
   * - worst setup and hold in the flow's final report
     - +5.2, +12.7 ps
     - +3.8, +12.7 ps
     - +12.1, +12.8 ps
     - +12.1, +12.8 ps
   * - slice power, bench workload (sign-off, memories included)
     - 30.47 mW
     - 30.47 mW
     - 
     - 
   * - engine standard cells, full load and idle (idle-power check)
     - 
     - 
     - 40.80, 4.29 mW
     - 40.86, 4.31 mW

Flat across both levels, the ECO'd design's setup at SS is +11.3 ps
(release 1.2: +22.2 ps), its hold at FF +12.5 ps (+11.5 ps), and each
slice's and the AXI registers' clock arrival stays within the 15 ps limit
(slices -7.4 to -3.4 ps at SS; AXI registers +14.7 ps at SS, +4.0 ps at FF,
against -4.9 and -10.6 ps in release 1.2). The 29 added write data registers
load the AXI clock's leaf nets, and every AXI register now arrives about
19 ps later at SS (median 620.8 ps against 600.9): within the limit by
0.3 ps, and sign-off's clock checks pass. Flat report:
``runs/flat-timing-eco1.txt``.

The hand-off views' timing check fails on the 32 write data inputs: the
top's view reads ``s_axi_wdata`` up to 24.7 ps worse for setup at SS and
up to 19.1 ps better for hold than the netlists (limits 20 and 5 ps;
``runs/view-timing-eco1.txt``). In release 1.2 only three of these bits
were read; now each bit drives a buffer beside each counter's write data
register. The cause in the view writer was not analysed; an integrator
must time ``s_axi_wdata`` against the netlists and SPEF.

The slice gave up 10.9 ps of setup: the bit product of the lowest word bit
is one more load on ``result_value[0]``, whose QN (SDFHx1) starts the carry
chain of the add to the data memory's write data. The new load was kept to
the smallest NOR2 input beside the register; the rest would need a larger
register, which the ECO did not size. The top's counter paths kept their
margin, since saturation is taken from the counter's upper bits and not
from the end of its carry chain.

Pictures
--------

``runs/pws_slice-eco1.png`` and ``runs/pws_engine-eco1.png`` (drawn by
``scripts/eco_image.py`` from each ECO'd DEF) show the placed cells in grey,
the macros in blue and the ECO's cells in red. In the slice they stand in
one column beside the word and operand registers of the atomic stage; in
the top they stand about ``u_csr`` and ``u_axi`` in the middle of the
spine.

What failed or was not run
--------------------------

* The trials above, each as its row says. The first clean-clone build was
  stopped because its commit lacked the write data buffers (see
  ``runs/release-1.3.rst``).
* No routed repair was run: timing met without it at both levels, so the
  edit scripts end after routing and refill.
* The added write data registers are outside the scan chains.
