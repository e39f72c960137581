Engine, first placement on early slice views
============================================

The top was synthesized and placed with the slice as its views from the
slice's clock tree stage (LEF and one Liberty view a corner). Every figure
here rests on those views, which have no routing, so all of them are
estimates.

The floorplan follows the plan: a die of 713.88 x 356.94 um, two rows of
four slices of 148.5 um, the lower row mirrored (MX), channels of 11.77 um
between the slices of a row, a spine of 50.22 um and end strips of 42.34 um
(west) and 42.23 um (east). Slice origins sit on a 0.432 um grid in x and a
2.16 um grid in y, so that the slice pins meet the top's tracks. The
floorplan check passed on the placed top, with nine scan chains (eight on
``clk``, one of 75 flops on ``axi_aclk``).

First run
---------

The first placement missed by 191 ps at seven slice ``scan_en`` pins. The
flow times ``scan_en`` and ``test_mode`` at the functional clock so that
shift paths get hold repair, and a budget of 40% of 1,204.8 ps left too
little for a net that reaches every scan flop and all eight slices. Shift
mode times these inputs at 10 ns in sign-off, so the flow SDC now drops
their setup checks in the flow mode alone and keeps hold. A multicycle
path of eight core periods was tried first (engine-03) and turned hold on
the ``axi_clk`` flops into an 8.4 ns violation, since the multiplier counts
in the capturing clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-02
     - engine-04
   * - Setup WNS at SS (ps)
     - -191.4
     - -80.2
   * - Setup TNS (ps)
     - -2,141
     - -435
   * - Hold WNS, ideal clock (ps)
     - -9.7
     - -10.5
   * - Cells after placement
     -
     - 33,569
   * - SLVT share
     -
     - 3.6%

Remaining misses
----------------

The remaining misses come from logic, not placement, and the RTL has to
change for them:

::

    u_slice_1/ntf_ready (pws_slice)       582.96  663.13  -80.17 (VIOLATED)
    u_update_dist.ready1$_SDFF_PP0_/D     1127.34 1179.54  -52.20 (VIOLATED)
    u_host_if.snp_wake[4]$_SDFF_PP0_/D    1128.58 1148.38  -19.80 (VIOLATED)

- ``ntf_ready`` into a slice comes through the column's notification
  arbitration from other slices' ``ntf_valid`` outputs with no register
  between (``u_slice_2/ntf_valid`` to ``u_slice_6/ntf_ready`` in the first
  run), and inside the slice ``ntf_ready`` feeds the notification queue's
  pop logic (about 430 ps of the slice's input setup in its view). Neither
  side has the boundary register that the slice budget counts on.
- ``u_update_dist.ready0`` and ``ready1`` depend on the update ports'
  addresses before any port register: ``upd1_addr[43]`` passes the slice
  hash (full-adder cells used as XOR3) and the collision logic, 12 cells
  after 480 ps of external delay.
- ``u_host_if.snp_wake`` hashes ``snp_addr`` straight from the port, after
  660 ps of external delay.

Not run: the clock tree, routing and sign-off timing of the top, the top's
scan chains through the slices with lockup latches, and the power grid's
drop.

After the RTL changes
---------------------

With the RTL and the slice views of the later run (engine-05), the top
synthesized to 23,522 cells (6,210 registers) and placed with +67.1 ps of
setup slack at SS and no failing end; the worst ends are the
``u_host_if.snp_wake`` registers. Hold before the clock tree stands at
-10.5 ps and is left to the repair after the tree. These figures rest on
the slice views from the slice's clock tree stage and are estimates.
