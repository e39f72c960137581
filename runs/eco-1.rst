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
