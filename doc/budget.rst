Slice port budget
=================

Every port of ``pws_slice`` is registered at the slice boundary, and the top
drives each slice input from a register beside the slice pins and captures
each slice output in a register beside them. A port path is therefore one
register-to-register path cut in two at the slice pin, and one budget serves
every interface and all eight placements, the mirrored ones included.

We give the outside of the slice 450 ps on inputs and on outputs, counted
from the mean clock arrival at the slice's registers, with a least delay of
0 ps for hold. The budget stands in ``constraints/pws_slice.sdc``.

Derivation
----------

The period is that of ``core_clk`` (830 MHz). The part outside the slice is
an estimate from the floorplan: the column logic sits on the spine between
the two slices of a column, and the slice pins are spread over about 100 um
of the south edge.

.. list-table:: Outside the slice, at SS with 5% derates
   :header-rows: 1

   * - Part of the path
     - ps
   * - Clock to output of the top's port register
     - 60
   * - Wire and repeaters from the spine to the farthest slice pin (about 150 um)
     - 150
   * - Arrival of the top's registers against the slice's registers
     - 30
   * - Margin kept for the rebudget after flat timing
     - 210
   * - External delay given to the slice
     - 450

.. list-table:: Inside the slice
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 1204.8
   * - Setup uncertainty
     - 36
   * - External delay
     - 450
   * - Left for the path from the pin to the port register, or from the
       output register to the pin
     - 718.8

The inside part holds an input buffer, a wire from the south edge to a
register that placement puts near the pins, and a register's setup time, so
it closes with wide margin. The 210 ps margin on the outside belongs to the
top until flat timing shows the worst context.

Shift mode
----------

In shift mode every clock runs at 10 ns and every slice port gets 40% of the
period (4,000 ps), as at the top.

Rebudget
--------

The budget is set once more after the first assembly, from the worst of the
eight placements in flat timing with extracted parasitics across both
levels. The table above is the budget before that rebudget.
