engine-30 to engine-38: clock alignment measured within the run
===============================================================

Release 1.1 aligned each slice's registers and the AXI registers with the
top's core registers from five figures measured on earlier runs and typed
into the top's configuration (``runs/engine-24-clock-alignment.rst``). Every
change to the top's tree made them stale, and this job changes the tree at
both levels: the slices' registers now sit behind clock gates (their median
insertion beyond the clock pin, at a 20 ps slew, rose from 203 to 235 ps at
SS), and so do most of the top's.

engine-30 showed it. On the old method's footing (each slice's own clock
buffer and gate given the flavours that align it) the slices came 24 to
29 ps early at SS in the tree stage with both cells already at the slowest
flavour, and 13 to 21 ps early on the routed extraction.

Method
------

* The slice views carry, beside each corner's Liberty file, the median
  clock arrival of the slice's registers beyond its clock pin at clock
  slews of 0 to 80 ps (``pws_slice_CORNER.insertion``, written by
  ``flow/scripts/slice_views.tcl`` from sign-off's extraction of the slice).
* At the top, ``flow/scripts/clock_align.tcl`` takes the arrivals from its
  own tree, one scene at a time with both loaded: the median rising arrival
  at the top's core registers, and at each slice's clock pin with the
  slice's insertion at the slew found there.
* In the tree stage, on the placement estimate: buffers at the AXI root
  until the AXI registers pass the core registers at SS; then the chain's
  buffers made faster step by step, and each slice's clock cells (its
  buffer, its gate and any delay buffer between them and the pin) given the
  threshold flavours, of the same footprint, whose worst offset over SS and
  FF is least. Where even the slowest choice leaves a slice early at both
  corners, a ``BUFx4`` goes before its pin and the choice is made again.
* In the post-route hook, on the routed extraction: the same choice of
  flavours for the chain and every slice's clock cells, before the routed
  repair (``flow/scripts/routed_timing.tcl``). A flavour change keeps the
  footprint, so no wire moves.

``flow/pws_engine/config.mk`` names only the clocks and the insertion files.

Results
-------

Offsets of the medians from the top's core registers (ps, SS / FF):

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Slices
     - AXI registers
   * - engine-30, routed extraction, release 1.1's footing
     - -21.3 to -13.4 / -16.3 to -5.6
     - +0.2 / -3.5
   * - engine-38, tree stage, as built
     - -53.9 to -29.8 / -34.1 to -8.8
     - +13.2 / -10.4
   * - engine-38, tree stage, aligned (1 or 2 delay buffers a slice)
     - -6.3 to +1.6 / -2.0 to +6.0
     - +13.2 / -10.4 (no faster step helped)
   * - engine-38, routed extraction, aligned
     - -6.3 to -0.2 / +1.2 to +8.5
     - +1.8 / -4.7 (5 faster steps)
   * - engine-38, flat timing on sign-off's extraction (first run)
     - -7.3 to -3.5 / -4.2 to +6.6
     - -4.9 / -10.6

Every top build of this job that reached flat timing met the 15 ps limit at
both corners in its first run, with nothing retuned between builds. The
routed figures agree with flat timing within 2.4 ps for six slices and
within 5.4 ps for ``u_slice_1`` and ``u_slice_5``, which have two delay
buffers each; the AXI registers came 6 to 7 ps earlier in flat timing than
on the routed extraction.

What the method still assumes
-----------------------------

* The flow's extraction of the top's clock nets stands in for sign-off's.
  In engine-38 the offsets it gave lay within 5.4 ps of flat timing's for
  the slices and 6.7 ps for the AXI registers.
* The slice's insertion is read at the slew that the top's tree gives at
  its pin, from views timed with an ideal clock source; the top's real
  load on the pin, the slice's pin capacitance in the view, differs from
  the flat netlist's (1 to 2 ps on the driver in release 1.1's build).
* One median stands for each group of registers. The slices' own spread
  (about 40 ps between first and last register) and the top's (45 ps at
  SS) are left to the timing repair.
* The offset can only be set in steps of one flavour on three or four cells
  and of one ``BUFx4`` before the pin, about 3 to 15 ps a step. The slices
  come about 10 ps later against the top at FF than at SS, and a flavour
  step moves SS about twice as far as FF, so the choice splits that
  difference between the corners rather than removing it.
