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

Notification and refill-request handshakes
------------------------------------------

Two handshakes do not fit the rule above. The column's notification and
refill-request stages take ``ntf_ready`` and ``rfq_ready`` of a slice from
its own ``ntf_valid`` and ``rfq_valid`` in the same cycle, so the top's path
runs from a register inside the slice out through the column arbiter and
back into the slice. On the first views from the routed slice the top
missed that path by 318 ps (``u_slice_1/ntf_valid`` to
``u_slice_1/ntf_ready``), because the slice had spent both of its 450 ps
budgets.

.. list-table:: ``u_slice_1`` notification loop at SS, before the rebudget
   :header-rows: 1

   * - Part of the path
     - ps
   * - Clock to ``ntf_valid`` at the slice pin, after the slice's clock tree
     - 373
   * - Column arbiter and wires, out and back
     - 521
   * - ``ntf_ready`` pin to the notification queue's registers, with setup
     - 570

We therefore give these four ports tighter budgets, so that the slice
hands the top the time that the arbiter and its wires need.

.. list-table:: Tighter budgets, functional mode
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left inside the slice (ps)
   * - ``ntf_valid``, ``rfq_valid`` (outputs)
     - 950
     - 218.8
   * - ``ntf_ready``, ``rfq_ready`` (inputs)
     - 800
     - 368.8

The routed slice meets them with 120 ps from its clock to ``ntf_valid`` and
275 ps from ``ntf_ready`` to its registers, against 373 ps and 540 ps before.

Shift mode
----------

In shift mode every clock runs at 10 ns and every slice port gets 40% of the
period (4,000 ps), as at the top.

Rebudget
--------

The budget is set once more after the first assembly, from the worst of the
eight placements in flat timing with extracted parasitics across both
levels. The table above is the budget before that rebudget.
