Slice port budget
=================

Every port of ``pws_slice`` but two handshakes is registered at the slice
boundary. The top drives each slice input from a register near the slice's
pins, or from a long broadcast wire along the spine, and captures each slice
output in a register of its column. The ``ntf_valid``/``ntf_ready`` and
``rfq_valid``/``rfq_ready`` handshakes are not registered on the ready
side: the column's arbiter answers a slice's valid with its ready in the
same cycle, so each forms one path from a register in the slice, out
through the top and back in.

A budget is the delay outside the slice, counted from the mean clock
arrival at the slice's registers. One budget set serves all eight
placements, the mirrored row included, and stands in
``constraints/pws_slice.sdc`` with the same figures in
``signoff/pws_slice.toml``.

Before the rebudget
-------------------

The plan gave the outside of the slice 450 ps on every input and output,
with a least delay of 0 ps, from an estimate of the floorplan:

.. list-table:: Outside the slice, plan estimate at SS with 5% derates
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

The two handshakes had 950 ps on the valid outputs and 800 ps on the ready
inputs, set after the first views of the routed slice showed the top
missing the notification loop by 318 ps. In shift mode every port had 40%
of the 10 ns period.

Rebudget from the first assembly
--------------------------------

The first assembly (run engine-22, signed off as engine-22p) was timed flat
across both levels with the sign-off extraction of each level
(``make port-context``, ``scripts/port_context.tcl``). For every port bit of
every placement the script gives the outside delay as the slice's own
constraints count it. For an input it is the latest arrival at the slice's
port buffer at SS (the earliest at FF), less the slice's mean register clock
arrival. For an output it is what the required time at the slice's output
driver leaves of the period, with the setup uncertainty, so that a budget
at least that large covers the context. Ports are grouped by interface, and
each interface takes its worst bit over the eight placements: the latest at
SS for the maximum delay and the least at FF for the minimum.

Each new budget is that worst context plus a margin, rounded to 10 ps (5 ps
for the least delays):

* 50 ps on the maximum delays. The budgets count from the slice's own mean
  arrival, and in the first assembly the slices' registers arrived up to
  25.4 ps after the top's, which the reassembly moves. The top's flow also
  closes on its own extraction, which gave the slice 10 to 20 ps less
  clock insertion than sign-off's. 25 ps for the arrival and 20 ps for the
  extraction, rounded up, give 50 ps.
* 20 ps off the least delays, for the same two effects at FF, where the
  insertion difference is smaller and the arrival offset was 22.4 ps.

Many of the new maximum delays are larger than 450 ps. The request inputs
arrive up to 804 ps after the slice's clock, because they come from the
column's broadcast registers over the spine, so the slice now has 309 ps
inside for them instead of 719 ps. Outputs whose least delay is negative
are read by top registers whose clock arrives after the slice's mean, so
the slice must hold them a little longer. The table below is written by
``scripts/budget_table.py`` from the port context of engine-22.

.. list-table:: Functional mode, after the rebudget (ps)
   :header-rows: 1

   * - Interface
     - Ports
     - Before, max
     - Worst at SS
     - Placement
     - After, max
     - Before, min
     - Least at FF
     - Placement
     - After, min
   * - request
     - ``req_valid``, ``req_kind``, ``req_addr``, ``req_operand``, ``req_cond``, ``req_index``
     - 450
     - 803.9
     - u_slice_3
     - 860
     - 0
     - 41.6
     - u_slice_7
     - 20
   * - request ready
     - ``req_ready``
     - 450
     - 491.8
     - u_slice_2
     - 550
     - 0
     - 12.7
     - u_slice_0
     - -10
   * - snoop in
     - ``snp_valid``, ``snp_addr``, ``snp_id``
     - 450
     - 322.6
     - u_slice_4
     - 380
     - 0
     - 37.7
     - u_slice_1
     - 15
   * - snoop response
     - ``snp_rsp_valid``, ``snp_rsp_id``, ``snp_rsp_hit``, ``snp_rsp_armed``, ``snp_rsp_filling``
     - 450
     - 626.1
     - u_slice_4
     - 680
     - 0
     - -2.9
     - u_slice_0
     - -25
   * - refill request
     - ``rfq_entry``, ``rfq_addr``
     - 450
     - 533.9
     - u_slice_4
     - 590
     - 0
     - -0.1
     - u_slice_1
     - -25
   * - refill request valid
     - ``rfq_valid``
     - 950
     - 836.3
     - u_slice_5
     - 980
     - 0
     - 16.2
     - u_slice_6
     - -5
   * - refill request ready
     - ``rfq_ready``
     - 800
     - 628.5
     - u_slice_1
     - 740
     - 0
     - 57.1
     - u_slice_0
     - 35
   * - refill data
     - ``rfd_valid``, ``rfd_entry``, ``rfd_data``
     - 450
     - 381.5
     - u_slice_2
     - 440
     - 0
     - 41.3
     - u_slice_3
     - 20
   * - refill data ready
     - ``rfd_ready``
     - 450
     - 294.8
     - u_slice_4
     - 350
     - 0
     - -0.4
     - u_slice_5
     - -25
   * - notification
     - ``ntf_index``, ``ntf_status``, ``ntf_value``
     - 450
     - 461.7
     - u_slice_0
     - 520
     - 0
     - -5.0
     - u_slice_6
     - -25
   * - notification valid
     - ``ntf_valid``
     - 950
     - 809.9
     - u_slice_1
     - 990
     - 0
     - 43.8
     - u_slice_7
     - 20
   * - notification ready
     - ``ntf_ready``
     - 800
     - 590.4
     - u_slice_2
     - 670
     - 0
     - 70.9
     - u_slice_4
     - 50
   * - configuration
     - ``cfg_retry_limit``
     - 450
     - 699.5
     - u_slice_4
     - 750
     - 0
     - 134.5
     - u_slice_2
     - 110
   * - status
     - ``stat_update_hit``, ``stat_update_miss``, ``stat_merge``, ``stat_fire``, ``stat_set_full``, ``stat_retry``, ``stat_refill``, ``stat_snoop_hit``
     - 450
     - 262.4
     - u_slice_0
     - 320
     - 0
     - -6.5
     - u_slice_6
     - -30
   * - idle
     - ``idle``
     - 450
     - 596.2
     - u_slice_7
     - 650
     - 0
     - 15.6
     - u_slice_6
     - -5
   * - reset
     - ``rst_n``
     - 450
     - 267.8
     - u_slice_3
     - 320
     - 0
     - 62.0
     - u_slice_2
     - 40
   * - test
     - ``test_mode``, ``scan_en``
     - 450
     - no path
     - -
     - -
     - 0
     - no path
     - -
     - -
   * - scan in
     - ``scan_in``
     - 450
     - 740.7
     - u_slice_1
     - 800
     - 0
     - 95.2
     - u_slice_6
     - 75
   * - scan out
     - ``scan_out``
     - 450
     - 932.3
     - u_slice_4
     - 990
     - 0
     - 71.7
     - u_slice_6
     - 50


The test inputs (``test_mode``, ``scan_en``) are held constant by case
analysis in both modes, so they have no timed path and keep their former
budget of 450 ps (4,000 ps in shift mode) and 0 ps.

Handshake loops
---------------

A budget from the context of a loop port counts the other port's inside
part too, so the two loop ports are budgeted from the loop's parts instead.
On the worst path of each placement the script splits the loop at the two
port buffers: the slice's launch from its register to the valid pin, the
top's arbiter and wires from the valid pin to the ready pin, and the
slice's capture from the ready pin to its register, with setup.

.. list-table:: Handshake loops at SS, first assembly (ps)
   :header-rows: 1

   * - Placement
     - Loop
     - Slice to valid pin
     - Top, valid to ready pin
     - Ready pin to register
     - Slack
   * - u_slice_0
     - ``ntf_valid`` to ``ntf_ready``
     - 122.5
     - 260.5
     - 290.1
     - 495.6
   * - u_slice_0
     - ``rfq_valid`` to ``rfq_ready``
     - 131.0
     - 234.2
     - 311.0
     - 492.5
   * - u_slice_1
     - ``ntf_valid`` to ``ntf_ready``
     - 122.5
     - 436.3
     - 289.2
     - 320.8
   * - u_slice_1
     - ``rfq_valid`` to ``rfq_ready``
     - 131.0
     - 496.4
     - 316.8
     - 224.7
   * - u_slice_2
     - ``ntf_valid`` to ``ntf_ready``
     - 127.8
     - 406.3
     - 289.0
     - 345.8
   * - u_slice_2
     - ``rfq_valid`` to ``rfq_ready``
     - 130.9
     - 325.3
     - 311.0
     - 401.5
   * - u_slice_3
     - ``ntf_valid`` to ``ntf_ready``
     - 120.9
     - 405.5
     - 289.4
     - 353.0
   * - u_slice_3
     - ``rfq_valid`` to ``rfq_ready``
     - 130.9
     - 392.3
     - 312.9
     - 332.6
   * - u_slice_4
     - ``ntf_valid`` to ``ntf_ready``
     - 126.1
     - 253.5
     - 290.2
     - 499.0
   * - u_slice_4
     - ``rfq_valid`` to ``rfq_ready``
     - 131.0
     - 205.6
     - 314.8
     - 517.4
   * - u_slice_5
     - ``ntf_valid`` to ``ntf_ready``
     - 121.4
     - 424.5
     - 287.7
     - 335.3
   * - u_slice_5
     - ``rfq_valid`` to ``rfq_ready``
     - 131.9
     - 411.2
     - 309.1
     - 316.6
   * - u_slice_6
     - ``ntf_valid`` to ``ntf_ready``
     - 124.7
     - 424.7
     - 287.6
     - 331.7
   * - u_slice_6
     - ``rfq_valid`` to ``rfq_ready``
     - 131.4
     - 304.9
     - 315.8
     - 416.7
   * - u_slice_7
     - ``ntf_valid`` to ``ntf_ready``
     - 124.8
     - 364.0
     - 288.0
     - 392.0
   * - u_slice_7
     - ``rfq_valid`` to ``rfq_ready``
     - 131.0
     - 340.3
     - 315.4
     - 382.0


The slice's launch part gets its worst figure (127.8 ps for the notification
loop, 131.9 ps for the refill request) plus the 50 ps
margin, the top gets its worst part plus the margin, and the capture side
gets the rest of the period less the 36 ps uncertainty:

.. list-table:: Loop budgets, functional mode (ps)
   :header-rows: 1

   * - Loop
     - Valid output delay
     - Ready input delay
     - Left to the slice's launch
     - Left to the top
     - Left to the slice's capture
   * - notification
     - 990
     - 670
     - 178.8
     - 491.2 (worst 436.3, ``u_slice_1``)
     - 498.8
   * - refill request
     - 980
     - 740
     - 188.8
     - 551.2 (worst 496.4, ``u_slice_1``)
     - 428.8

Each loop closed with at least 224.7 ps of slack in the first assembly.
The least delays of the loop ports come from the FF context as for the
other ports.

Shift mode
----------

Every clock runs at 10 ns in shift mode. Every port keeps 40% of the period
(4,000 ps) as its latest delay, except the scan ports, whose context is
longer: a scan input comes from the top through a lockup latch that opens
at the falling edge, and a slice's last scan output goes back through the
top to the next chain. Least delays are those of functional mode.

.. list-table:: Shift mode, interfaces whose latest delay is not 40% of the period (ps)
   :header-rows: 1

   * - Interface
     - Worst at SS
     - Placement
     - After, max
     - Least at FF
     - Placement
     - After, min
   * - scan in
     - 5138.3
     - u_slice_1
     - 5190
     - 95.2
     - u_slice_6
     - 75
   * - scan out
     - 4450.4
     - u_slice_4
     - 4510
     - 71.7
     - u_slice_6
     - 50


After the reassembly
--------------------

The slice was closed again on these budgets and the top rebuilt on its new
views (run engine-23). The same port context, read from the reassembled
engine, shows where the top now stands against each budget. The table is
written by ``scripts/budget_table.py --against constraints/pws_slice.sdc``.

.. list-table:: Functional budgets against the context of engine-23 (ps)
   :header-rows: 1

   * - Ports
     - Budget, max
     - Worst at SS
     - Placement
     - Left
     - Budget, min
     - Least at FF
     - Placement
     - Left
   * - ``req_valid`` ``req_kind*`` ``req_addr*`` ``req_operand*`` ``req_cond*`` ``req_index*``
     - 860
     - 864.3
     - u_slice_2
     - -4.3
     - 20
     - 39.9
     - u_slice_6
     - 19.9
   * - ``req_ready``
     - 550
     - 510.1
     - u_slice_0
     - 39.9
     - -10
     - 21.2
     - u_slice_5
     - 31.2
   * - ``snp_valid`` ``snp_addr*`` ``snp_id*``
     - 380
     - 316.3
     - u_slice_4
     - 63.7
     - 15
     - 37.9
     - u_slice_0
     - 22.9
   * - ``snp_rsp_*``
     - 680
     - 590.9
     - u_slice_4
     - 89.1
     - -25
     - -9.6
     - u_slice_1
     - 15.4
   * - ``rfq_entry*`` ``rfq_addr*``
     - 590
     - 477.0
     - u_slice_7
     - 113.0
     - -25
     - 2.6
     - u_slice_1
     - 27.6
   * - ``rfd_ready``
     - 350
     - 237.3
     - u_slice_0
     - 112.7
     - -25
     - -10.7
     - u_slice_1
     - 14.3
   * - ``rfd_valid`` ``rfd_entry*`` ``rfd_data*``
     - 440
     - 350.2
     - u_slice_5
     - 89.8
     - 20
     - 45.5
     - u_slice_2
     - 25.5
   * - ``ntf_index*`` ``ntf_status*`` ``ntf_value*``
     - 520
     - 403.8
     - u_slice_2
     - 116.2
     - -25
     - -2.6
     - u_slice_5
     - 22.4
   * - ``cfg_retry_limit*``
     - 750
     - 768.7
     - u_slice_0
     - -18.7
     - 110
     - 131.4
     - u_slice_2
     - 21.4
   * - ``stat_*``
     - 320
     - 286.8
     - u_slice_4
     - 33.2
     - -30
     - -5.6
     - u_slice_2
     - 24.4
   * - ``idle``
     - 650
     - 590.7
     - u_slice_3
     - 59.3
     - -5
     - -3.1
     - u_slice_2
     - 1.9
   * - ``rst_n``
     - 320
     - 260.5
     - u_slice_2
     - 59.5
     - 40
     - 59.4
     - u_slice_6
     - 19.4
   * - test_mode scan_en
     - 450
     - no path
     - -
     - -
     - 0
     - no path
     - -
     - -
   * - ``scan_in*``
     - 800
     - 720.5
     - u_slice_6
     - 79.5
     - 75
     - 48.5
     - u_slice_1
     - -26.5
   * - ``scan_out*``
     - 990
     - 854.5
     - u_slice_0
     - 135.5
     - 50
     - -4.3
     - u_slice_0
     - -54.3
   * - ``ntf_valid``
     - 990
     - 787.6
     - u_slice_3
     - 202.4
     - 20
     - 27.0
     - u_slice_4
     - 7.0
   * - ``ntf_ready``
     - 670
     - 542.8
     - u_slice_6
     - 127.2
     - 50
     - 59.6
     - u_slice_5
     - 9.6
   * - ``rfq_valid``
     - 980
     - 742.5
     - u_slice_5
     - 237.5
     - -5
     - 18.8
     - u_slice_2
     - 23.8
   * - ``rfq_ready``
     - 740
     - 604.0
     - u_slice_7
     - 136.0
     - 35
     - 56.5
     - u_slice_7
     - 21.5

Four rows are exceeded by the reassembled top: the request inputs arrive
4.3 ps after their budget at ``u_slice_2``, ``cfg_retry_limit`` 18.7 ps
after it at ``u_slice_0``, and the scan ports' least delays fall 26.5 ps
(``scan_in``) and 54.3 ps (``scan_out``) under theirs. The budgets were set
once, as the requirements ask, and are not set again. Flat timing, which
times the real paths, passes at every placement (``runs/engine-23-reassembly.rst``):
the slice's own paths behind these ports have more slack than the excess.

.. list-table:: Handshake loops at SS, engine-23 (ps)
   :header-rows: 1

   * - Placement
     - Loop
     - Slice to valid pin
     - Top, valid to ready pin
     - Ready pin to register
     - Slack
   * - u_slice_0
     - ``ntf_valid`` to ``ntf_ready``
     - 105.9
     - 240.6
     - 418.9
     - 403.4
   * - u_slice_0
     - ``rfq_valid`` to ``rfq_ready``
     - 119.8
     - 227.0
     - 283.3
     - 538.7
   * - u_slice_1
     - ``ntf_valid`` to ``ntf_ready``
     - 98.5
     - 334.6
     - 405.5
     - 330.2
   * - u_slice_1
     - ``rfq_valid`` to ``rfq_ready``
     - 105.0
     - 284.7
     - 289.6
     - 489.6
   * - u_slice_2
     - ``ntf_valid`` to ``ntf_ready``
     - 105.0
     - 323.0
     - 417.9
     - 322.9
   * - u_slice_2
     - ``rfq_valid`` to ``rfq_ready``
     - 122.2
     - 233.3
     - 283.7
     - 529.5
   * - u_slice_3
     - ``ntf_valid`` to ``ntf_ready``
     - 94.4
     - 369.4
     - 418.2
     - 286.8
   * - u_slice_3
     - ``rfq_valid`` to ``rfq_ready``
     - 124.5
     - 229.7
     - 284.3
     - 530.3
   * - u_slice_4
     - ``ntf_valid`` to ``ntf_ready``
     - 103.5
     - 225.6
     - 417.4
     - 422.2
   * - u_slice_4
     - ``rfq_valid`` to ``rfq_ready``
     - 127.4
     - 250.5
     - 284.9
     - 506.1
   * - u_slice_5
     - ``ntf_valid`` to ``ntf_ready``
     - 93.1
     - 267.8
     - 413.2
     - 394.7
   * - u_slice_5
     - ``rfq_valid`` to ``rfq_ready``
     - 116.2
     - 367.9
     - 296.1
     - 388.5
   * - u_slice_6
     - ``ntf_valid`` to ``ntf_ready``
     - 96.9
     - 345.6
     - 417.5
     - 308.8
   * - u_slice_6
     - ``rfq_valid`` to ``rfq_ready``
     - 121.9
     - 249.5
     - 299.5
     - 497.8
   * - u_slice_7
     - ``ntf_valid`` to ``ntf_ready``
     - 106.3
     - 239.9
     - 417.7
     - 404.9
   * - u_slice_7
     - ``rfq_valid`` to ``rfq_ready``
     - 127.4
     - 427.9
     - 283.6
     - 329.9

Every loop keeps at least 286.8 ps of slack, and each part stays within its
share: the slice's launch at most 127.4 ps (178.8 and 188.8 ps allowed),
the top at most 427.9 ps (491.2 and 551.2 ps), and the slice's capture at
most 418.9 ps (498.8 and 428.8 ps).

Flat slack by placement
-----------------------

Flat timing of both levels with sign-off's extraction, for the first
assembly (engine-22) and the reassembly (engine-23, the release 1.0 build),
side by side. "In" is a path through a slice input, "out" through a slice
output, "inside" a path that stays in the slice, and "arrival" the offset
of the slice's median register clock arrival from the top's core_clk
registers. The text below is written by ``scripts/flat_compare.py`` from
``runs/flat-timing-engine-22.txt`` and ``runs/flat-timing-engine-23.txt``
(``runs/flat-compare-engine-22-23.txt``).

.. code-block:: text

   mode func, corner FF: slack in ps, engine-22 / engine-23
   placement  orient         setup in             out          inside         hold in             out          inside         arrival
   u_slice_0  N         406.2 / 435.3   311.3 / 354.0   540.3 / 525.5     53.6 / 37.9     45.2 / 60.4     11.3 / 13.1   +17.6 / +15.5
   u_slice_1  N         410.0 / 432.6   382.7 / 428.8   540.3 / 525.5     52.4 / 44.9     53.2 / 54.9     11.3 / 13.1     +6.4 / +2.3
   u_slice_2  N         409.4 / 442.7   368.1 / 425.5   540.3 / 525.5     59.5 / 43.8     50.6 / 58.2     11.3 / 13.1     +5.7 / +4.0
   u_slice_3  N         403.3 / 448.6   319.1 / 394.8   540.3 / 525.5     65.0 / 34.6     68.4 / 60.3     11.3 / 13.1   +22.3 / +19.1
   u_slice_4  FS        414.0 / 460.0   299.7 / 386.2   540.3 / 525.5     57.6 / 50.3     60.1 / 60.3     11.3 / 13.1   +18.3 / +15.1
   u_slice_5  FS        414.4 / 448.6   345.1 / 408.3   540.3 / 525.5     67.2 / 43.5     55.5 / 58.1     11.3 / 13.1     +5.7 / +1.6
   u_slice_6  FS        402.9 / 438.6   390.0 / 455.5   540.3 / 525.5     61.9 / 40.1     49.9 / 60.3     11.3 / 13.1     +6.7 / +4.5
   u_slice_7  FS        406.5 / 433.8   323.0 / 384.6   540.3 / 525.5     66.5 / 35.5     64.6 / 60.3     11.3 / 13.1   +18.8 / +18.9
   axi_clk registers against the top's core_clk registers: -7.0 / -6.6

   mode func, corner SS: slack in ps, engine-22 / engine-23
   placement  orient         setup in             out          inside         hold in             out          inside         arrival
   u_slice_0  N         212.7 / 190.1    67.6 / 180.8     76.8 / 35.1   146.3 / 111.6   106.3 / 133.9     30.5 / 34.5   +19.8 / +13.0
   u_slice_1  N         199.5 / 218.3   174.4 / 256.6     76.8 / 35.1   137.1 / 117.8   120.8 / 133.7     30.5 / 34.5     +7.8 / -0.3
   u_slice_2  N         213.8 / 119.0   149.7 / 263.4     76.8 / 35.1   147.3 / 121.0   116.8 / 113.2     30.5 / 34.5    +11.9 / +4.8
   u_slice_3  N         188.1 / 198.5    95.8 / 249.4     76.8 / 35.1   171.9 / 127.4   149.9 / 133.8     30.5 / 34.5   +25.4 / +16.6
   u_slice_4  FS        229.8 / 187.7    65.7 / 234.2     76.8 / 35.1   162.5 / 133.9   134.7 / 118.7     30.5 / 34.5   +20.0 / +12.2
   u_slice_5  FS        205.8 / 183.0   112.3 / 225.9     76.8 / 35.1   157.2 / 120.0   124.0 / 131.1     30.5 / 34.5     +6.9 / -1.2
   u_slice_6  FS        216.0 / 174.7   185.1 / 308.8     76.8 / 35.1   154.0 / 119.6   119.0 / 125.0     30.5 / 34.5    +12.9 / +5.6
   u_slice_7  FS        206.4 / 187.6    69.0 / 219.2     76.8 / 35.1   171.4 / 129.8   148.8 / 133.8     30.5 / 34.5   +21.5 / +15.8
   axi_clk registers against the top's core_clk registers: +18.1 / +13.6

   mode shift, corner FF: slack in ps, engine-22 / engine-23
   placement  orient         setup in             out          inside         hold in             out          inside         arrival
   u_slice_0  N       4803.8 / 4833.1 5588.4 / 5631.1 9335.5 / 9320.7     53.6 / 37.9     45.2 / 60.4     11.3 / 13.1   +17.6 / +15.5
   u_slice_1  N       4807.6 / 4830.2 5659.9 / 5705.9 9335.5 / 9320.7     52.4 / 44.9     53.2 / 54.9     11.3 / 13.1     +6.4 / +2.3
   u_slice_2  N       4807.2 / 4840.3 5645.2 / 5702.6 9335.5 / 9320.7     59.5 / 43.8     50.6 / 58.2     11.3 / 13.1     +5.7 / +4.0
   u_slice_3  N       4800.9 / 4846.2 5596.2 / 5672.0 9335.5 / 9320.7     65.0 / 34.6     68.4 / 60.3     11.3 / 13.1   +22.3 / +19.1
   u_slice_4  FS      4811.7 / 4857.6 5576.8 / 5663.3 9335.5 / 9320.7     57.6 / 50.3     60.1 / 60.3     11.3 / 13.1   +18.3 / +15.1
   u_slice_5  FS      4812.0 / 4846.2 5622.2 / 5685.4 9335.5 / 9320.7     67.2 / 43.5     55.5 / 58.1     11.3 / 13.1     +5.7 / +1.6
   u_slice_6  FS      4800.5 / 4836.2 5667.2 / 5732.6 9335.5 / 9320.7     61.9 / 40.1     49.9 / 60.3     11.3 / 13.1     +6.7 / +4.5
   u_slice_7  FS      4804.1 / 4831.6 5600.1 / 5661.8 9335.5 / 9320.7     66.5 / 35.5     64.6 / 60.3     11.3 / 13.1   +18.8 / +18.9

   mode shift, corner SS: slack in ps, engine-22 / engine-23
   placement  orient         setup in             out          inside         hold in             out          inside         arrival
   u_slice_0  N       4642.7 / 4701.9 5344.7 / 5457.9 8872.0 / 8830.3   146.3 / 111.6   106.3 / 133.9     30.5 / 34.5   +19.8 / +13.0
   u_slice_1  N       4634.6 / 4681.4 5451.5 / 5533.7 8872.0 / 8830.3   137.1 / 117.8   120.8 / 133.7     30.5 / 34.5     +7.8 / -0.3
   u_slice_2  N       4659.9 / 4696.6 5426.8 / 5540.5 8872.0 / 8830.3   147.3 / 121.0   116.8 / 113.2     30.5 / 34.5    +11.9 / +4.8
   u_slice_3  N       4633.7 / 4700.1 5372.9 / 5526.5 8872.0 / 8830.3   171.9 / 127.4   149.9 / 133.8     30.5 / 34.5   +25.4 / +16.6
   u_slice_4  FS      4648.7 / 4739.0 5342.8 / 5511.3 8872.0 / 8830.3   162.5 / 133.9   134.7 / 118.7     30.5 / 34.5   +20.0 / +12.2
   u_slice_5  FS      4640.9 / 4718.8 5389.4 / 5503.0 8872.0 / 8830.3   157.2 / 120.0   124.0 / 131.1     30.5 / 34.5     +6.9 / -1.2
   u_slice_6  FS      4636.0 / 4681.9 5462.3 / 5592.0 8872.0 / 8830.3   154.0 / 119.6   119.0 / 125.0     30.5 / 34.5    +12.9 / +5.6
   u_slice_7  FS      4650.7 / 4698.6 5346.1 / 5496.4 8872.0 / 8830.3   171.4 / 129.8   148.8 / 133.8     30.5 / 34.5   +21.5 / +15.8

Every placement meets setup and hold in both modes at both corners, and the
slice-internal setup slack at SS falls from 76.8 to 35.1 ps because the
slice now has less time behind its ports. The clock arrival of the outer
slices (0, 3, 4 and 7) stays over the 15 ps target at FF and, for slices 3
and 7, at SS. The clock alignment of engine-29, below, brings every slice
within it.


After the clock alignment
-------------------------

The top was then rebuilt with the slices' and the AXI registers' clocks
aligned in the tree stage and without the repair on global-route estimates
(run engine-29, ``runs/engine-24-clock-alignment.rst``); the slice and its
budgets are unchanged. The same table and the loop table, read from that
engine's port context:

.. list-table:: Functional budgets against the context of engine-29 (ps)
   :header-rows: 1

   * - Ports
     - Budget, max
     - Worst at SS
     - Placement
     - Left
     - Budget, min
     - Least at FF
     - Placement
     - Left
   * - ``req_valid`` ``req_kind*`` ``req_addr*`` ``req_operand*`` ``req_cond*`` ``req_index*``
     - 860
     - 800.4
     - u_slice_3
     - 59.6
     - 20
     - 41.4
     - u_slice_6
     - 21.4
   * - ``req_ready``
     - 550
     - 420.3
     - u_slice_0
     - 129.7
     - -10
     - 0.8
     - u_slice_1
     - 10.8
   * - ``snp_valid`` ``snp_addr*`` ``snp_id*``
     - 380
     - 286.6
     - u_slice_7
     - 93.4
     - 15
     - 42.8
     - u_slice_2
     - 27.8
   * - ``snp_rsp_*``
     - 680
     - 456.8
     - u_slice_4
     - 223.2
     - -25
     - -8.3
     - u_slice_1
     - 16.7
   * - ``rfq_entry*`` ``rfq_addr*``
     - 590
     - 438.8
     - u_slice_7
     - 151.2
     - -25
     - 2.1
     - u_slice_5
     - 27.1
   * - ``rfd_ready``
     - 350
     - 213.3
     - u_slice_0
     - 136.7
     - -25
     - -9.7
     - u_slice_1
     - 15.3
   * - ``rfd_valid`` ``rfd_entry*`` ``rfd_data*``
     - 440
     - 350.6
     - u_slice_6
     - 89.4
     - 20
     - 47.1
     - u_slice_2
     - 27.1
   * - ``ntf_index*`` ``ntf_status*`` ``ntf_value*``
     - 520
     - 423.8
     - u_slice_2
     - 96.2
     - -25
     - -4.4
     - u_slice_5
     - 20.6
   * - ``cfg_retry_limit*``
     - 750
     - 835.2
     - u_slice_4
     - -85.2
     - 110
     - 142.4
     - u_slice_2
     - 32.4
   * - ``stat_*``
     - 320
     - 225.5
     - u_slice_0
     - 94.5
     - -30
     - -7.6
     - u_slice_2
     - 22.4
   * - ``idle``
     - 650
     - 569.0
     - u_slice_6
     - 81.0
     - -5
     - -1.2
     - u_slice_5
     - 3.8
   * - ``rst_n``
     - 320
     - 268.8
     - u_slice_2
     - 51.2
     - 40
     - 60.4
     - u_slice_6
     - 20.4
   * - test_mode scan_en
     - 450
     - no path
     - -
     - -
     - 0
     - no path
     - -
     - -
   * - ``scan_in*``
     - 800
     - 729.1
     - u_slice_7
     - 70.9
     - 75
     - 48.5
     - u_slice_0
     - -26.5
   * - ``scan_out*``
     - 990
     - 884.3
     - u_slice_4
     - 105.7
     - 50
     - -4.3
     - u_slice_0
     - -54.3
   * - ``ntf_valid``
     - 990
     - 797.3
     - u_slice_3
     - 192.7
     - 20
     - 22.3
     - u_slice_4
     - 2.3
   * - ``ntf_ready``
     - 670
     - 567.3
     - u_slice_3
     - 102.7
     - 50
     - 60.3
     - u_slice_5
     - 10.3
   * - ``rfq_valid``
     - 980
     - 709.9
     - u_slice_5
     - 270.1
     - -5
     - 14.0
     - u_slice_0
     - 19.0
   * - ``rfq_ready``
     - 740
     - 604.6
     - u_slice_7
     - 135.4
     - 35
     - 68.5
     - u_slice_7
     - 33.5

Three rows are exceeded: ``cfg_retry_limit`` arrives 85.2 ps after its
budget at ``u_slice_4`` (18.7 ps in engine-23, which still had the repair
on global-route estimates). Traced in flat timing at SS, the bit runs from
the top's configuration register through eight small slew, length and setup
buffers (``BUFx2`` to ``BUFx4`` and ``HB1xp67``, 652 ps) to the slice's
input buffer and register, with 193.6 ps of slack; the routed repair
leaves it so because it meets setup. The scan
ports' least delays stay 26.5 ps (``scan_in``) and 54.3 ps (``scan_out``)
under theirs. The request inputs now meet theirs with 59.6 ps left. The
budgets are not set again. Flat timing of engine-29, which times the real
paths, passes at every placement in both modes at SS and FF
(``runs/flat-timing-engine-29.txt``; beside the first assembly, per
placement, in ``runs/flat-compare-engine-22-29.txt``, written by
``scripts/flat_compare.py``).

.. list-table:: Handshake loops at SS, engine-29 (ps)
   :header-rows: 1

   * - Placement
     - Loop
     - Slice to valid pin
     - Top, valid to ready pin
     - Ready pin to register
     - Slack
   * - u_slice_0
     - ``ntf_valid`` to ``ntf_ready``
     - 106.0
     - 234.2
     - 418.0
     - 410.6
   * - u_slice_0
     - ``rfq_valid`` to ``rfq_ready``
     - 119.9
     - 221.2
     - 283.1
     - 544.6
   * - u_slice_1
     - ``ntf_valid`` to ``ntf_ready``
     - 99.4
     - 286.4
     - 415.8
     - 367.2
   * - u_slice_1
     - ``rfq_valid`` to ``rfq_ready``
     - 106.6
     - 361.3
     - 289.5
     - 411.4
   * - u_slice_2
     - ``ntf_valid`` to ``ntf_ready``
     - 102.0
     - 285.3
     - 406.0
     - 375.5
   * - u_slice_2
     - ``rfq_valid`` to ``rfq_ready``
     - 117.4
     - 227.0
     - 300.0
     - 524.4
   * - u_slice_3
     - ``ntf_valid`` to ``ntf_ready``
     - 94.7
     - 382.2
     - 415.1
     - 276.8
   * - u_slice_3
     - ``rfq_valid`` to ``rfq_ready``
     - 117.1
     - 220.1
     - 300.0
     - 531.6
   * - u_slice_4
     - ``ntf_valid`` to ``ntf_ready``
     - 104.5
     - 239.8
     - 417.4
     - 407.1
   * - u_slice_4
     - ``rfq_valid`` to ``rfq_ready``
     - 126.1
     - 248.7
     - 284.2
     - 509.8
   * - u_slice_5
     - ``ntf_valid`` to ``ntf_ready``
     - 93.4
     - 244.0
     - 413.6
     - 417.8
   * - u_slice_5
     - ``rfq_valid`` to ``rfq_ready``
     - 113.5
     - 326.1
     - 296.3
     - 432.9
   * - u_slice_6
     - ``ntf_valid`` to ``ntf_ready``
     - 95.2
     - 260.0
     - 414.7
     - 398.9
   * - u_slice_6
     - ``rfq_valid`` to ``rfq_ready``
     - 121.8
     - 323.5
     - 295.9
     - 427.7
   * - u_slice_7
     - ``ntf_valid`` to ``ntf_ready``
     - 109.4
     - 321.3
     - 415.7
     - 322.3
   * - u_slice_7
     - ``rfq_valid`` to ``rfq_ready``
     - 126.7
     - 415.4
     - 282.4
     - 344.3

Against release 1.2
-------------------

Release 1.2 gates the registers of both levels and builds the top's spine
nets on M4 to M7 without global placement's buffers
(``runs/engine-30-repair-buffers.rst``). The port context of engine-38,
measured as before and written by ``scripts/budget_table.py --against
constraints/pws_slice.sdc``, shows the budgets against the new top:

.. list-table:: Functional budgets against the context of engine-38 (ps)
   :header-rows: 1

   * - Ports
     - Budget, max
     - Worst at SS
     - Placement
     - Left
     - Budget, min
     - Least at FF
     - Placement
     - Left
   * - ``req_valid`` ``req_kind*`` ``req_addr*`` ``req_operand*`` ``req_cond*`` ``req_index*``
     - 860
     - 851.7
     - u_slice_2
     - 8.3
     - 20
     - 49.2
     - u_slice_6
     - 29.2
   * - ``req_ready``
     - 550
     - 427.0
     - u_slice_6
     - 123.0
     - -10
     - -4.3
     - u_slice_0
     - 5.7
   * - ``snp_valid`` ``snp_addr*`` ``snp_id*``
     - 380
     - 350.4
     - u_slice_6
     - 29.6
     - 15
     - 40.2
     - u_slice_1
     - 25.2
   * - ``snp_rsp_*``
     - 680
     - 610.7
     - u_slice_6
     - 69.3
     - -25
     - -17.2
     - u_slice_0
     - 7.8
   * - ``rfq_entry*`` ``rfq_addr*``
     - 590
     - 327.2
     - u_slice_4
     - 262.8
     - -25
     - -23.1
     - u_slice_2
     - 1.9
   * - ``rfd_ready``
     - 350
     - 232.2
     - u_slice_2
     - 117.8
     - -25
     - -19.1
     - u_slice_6
     - 5.9
   * - ``rfd_valid`` ``rfd_entry*`` ``rfd_data*``
     - 440
     - 382.3
     - u_slice_2
     - 57.7
     - 20
     - 38.7
     - u_slice_0
     - 18.7
   * - ``ntf_index*`` ``ntf_status*`` ``ntf_value*``
     - 520
     - 287.0
     - u_slice_3
     - 233.0
     - -25
     - -29.9
     - u_slice_2
     - -4.9
   * - ``cfg_retry_limit*``
     - 750
     - 667.0
     - u_slice_4
     - 83.0
     - 110
     - 124.2
     - u_slice_2
     - 14.2
   * - ``stat_*``
     - 320
     - 232.9
     - u_slice_4
     - 87.1
     - -30
     - -12.8
     - u_slice_5
     - 17.2
   * - ``idle``
     - 650
     - 526.3
     - u_slice_2
     - 123.7
     - -5
     - -15.6
     - u_slice_6
     - -10.6
   * - ``rst_n``
     - 320
     - 210.3
     - u_slice_6
     - 109.7
     - 40
     - 49.7
     - u_slice_1
     - 9.7
   * - test_mode scan_en
     - 450
     - no path
     - -
     - -
     - 0
     - no path
     - -
     - -
   * - ``scan_in*``
     - 800
     - 739.2
     - u_slice_6
     - 60.8
     - 75
     - 49.2
     - u_slice_0
     - -25.8
   * - ``scan_out*``
     - 990
     - 802.2
     - u_slice_0
     - 187.8
     - 50
     - -20.8
     - u_slice_0
     - -70.8
   * - ``ntf_valid``
     - 990
     - 911.9
     - u_slice_5
     - 78.1
     - 20
     - 1.0
     - u_slice_6
     - -19.0
   * - ``ntf_ready``
     - 670
     - 636.9
     - u_slice_3
     - 33.1
     - 50
     - 86.6
     - u_slice_0
     - 36.6
   * - ``rfq_valid``
     - 980
     - 859.8
     - u_slice_1
     - 120.2
     - -5
     - -9.1
     - u_slice_2
     - -4.1
   * - ``rfq_ready``
     - 740
     - 698.7
     - u_slice_1
     - 41.3
     - 35
     - 69.9
     - u_slice_0
     - 34.9

``cfg_retry_limit`` now keeps 83.0 ps of its budget: the chain of small
placement buffers that took it 85.2 ps over in release 1.1 went with global
placement's buffers, and the net runs on the upper layers.

Six least delays are exceeded, all on the early side of paths that the top
captures or passes on: ``ntf_*`` by 4.9 ps, ``idle`` by 10.6 ps,
``ntf_valid`` by 19.0 ps, ``rfq_valid`` by 4.1 ps, and the scan ports by
25.8 ps (``scan_in``) and 70.8 ps (``scan_out``). The notification,
refill-request and idle outputs go to registers in the columns. The scan
outputs go through a top net, without a register, into the same slice's
next chain, and the first chain's input comes from a lockup latch beside the
top's last flop. The top's hold repair pads all of these paths to the slice
views' own output timing, not to the slice's budgets, which the top's SDC
does not carry, so nothing in the top's flow holds them to the rows. We
leave them so in this release: flat timing of engine-38 passes hold at every
placement in both modes with at least 11.5 ps at FF
(``runs/flat-timing-engine-38.txt``), and meeting the rows would take hold
buffers for slack that flat timing already shows. The budgets were set once
and are not set again.

.. list-table:: Handshake loops at SS, engine-38 (ps)
   :header-rows: 1

   * - Placement
     - Loop
     - Slice to valid pin
     - Top, valid to ready pin
     - Ready pin to register
     - Slack
   * - u_slice_0
     - ``ntf_valid`` to ``ntf_ready``
     - 108.4
     - 221.3
     - 379.0
     - 460.1
   * - u_slice_0
     - ``rfq_valid`` to ``rfq_ready``
     - 131.6
     - 186.6
     - 285.4
     - 565.2
   * - u_slice_1
     - ``ntf_valid`` to ``ntf_ready``
     - 125.5
     - 447.5
     - 381.0
     - 214.8
   * - u_slice_1
     - ``rfq_valid`` to ``rfq_ready``
     - 114.4
     - 578.5
     - 281.4
     - 194.5
   * - u_slice_2
     - ``ntf_valid`` to ``ntf_ready``
     - 107.8
     - 295.1
     - 394.4
     - 371.5
   * - u_slice_2
     - ``rfq_valid`` to ``rfq_ready``
     - 134.8
     - 359.5
     - 272.4
     - 402.1
   * - u_slice_3
     - ``ntf_valid`` to ``ntf_ready``
     - 110.7
     - 424.4
     - 397.4
     - 236.3
   * - u_slice_3
     - ``rfq_valid`` to ``rfq_ready``
     - 129.3
     - 359.0
     - 289.7
     - 390.7
   * - u_slice_4
     - ``ntf_valid`` to ``ntf_ready``
     - 109.7
     - 300.2
     - 393.6
     - 365.3
   * - u_slice_4
     - ``rfq_valid`` to ``rfq_ready``
     - 136.0
     - 250.3
     - 288.2
     - 494.4
   * - u_slice_5
     - ``ntf_valid`` to ``ntf_ready``
     - 88.9
     - 507.1
     - 379.4
     - 193.3
   * - u_slice_5
     - ``rfq_valid`` to ``rfq_ready``
     - 135.8
     - 430.5
     - 289.3
     - 313.1
   * - u_slice_6
     - ``ntf_valid`` to ``ntf_ready``
     - 109.4
     - 309.2
     - 382.1
     - 368.1
   * - u_slice_6
     - ``rfq_valid`` to ``rfq_ready``
     - 153.0
     - 371.9
     - 272.3
     - 371.6
   * - u_slice_7
     - ``ntf_valid`` to ``ntf_ready``
     - 105.2
     - 354.1
     - 382.8
     - 326.7
   * - u_slice_7
     - ``rfq_valid`` to ``rfq_ready``
     - 148.9
     - 347.3
     - 271.9
     - 400.8
