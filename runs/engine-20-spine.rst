Engine, the planned spine
=========================

Runs engine-13 to engine-14 left the top at a 91 um spine with router
faults in its middle, and at 50 um global routing overflowed by a sixth of
the die. We counted the nets that cross a vertical line through the middle
of the placed spine, and followed each through its buffers to the cell that
drives it:

.. list-table::
   :header-rows: 1

   * - placed run
     - nets across the middle
     - largest sources
   * - engine-13 (91 um)
     - 3,958
     - buffer chains of the broadcast buses, 8 queue loads a column
   * - engine-15 (91 um, column registers)
     - 4,801
     - column queue registers (1,850), CSR counters (168)
   * - engine-18 (91 um, regions)
     - 4,762
     - column queue registers (1,844)

The plan counts about 870 bus bits there. Following a queue register's
output showed where the rest came from::

    u_column_0.gen_queue[0].u_queue.entry_addr[0][0]  at (98, 201)
      load_slew19635  (130, 201)
      load_slew19636  (222, 201)
      load_slew19637  (330, 201)
      load_slew19638  (421, 201)
      rebuffer34888   (512, 201)
      u_column_3.gen_queue[0].u_queue.entry_addr[1][44]/SI  at (604, 201)

The scan stitch sorted the flops by their place along a band first and by
band second, so a chain ran along a line of equal y across the whole spine,
and every link crossed it. In the slice the same fault made chains jump
across the block between alternate rows.

Changes
-------

* The stitch sorts by band, then by the place along it (``scan_stitch.tcl``).
* Each column registers the broadcast buses once, so that every bus bit is
  one wire along the spine instead of a tree into 32 queue entries
  (``eng_column.sv``). Every stream gains the same cycle.
* During global placement each module is held in its part of the spine
  (``engine_regions.tcl``): a column between its two slices, the control
  registers at the centre, the update distribution and host ports in the
  end strips. Without that, column 3's queues sat 150 um west of their
  slices (engine-15). A region keeps every other cell out, so a region of
  named registers alone pushed 45,000 unnamed gates into the end strips and
  channels and cost 1.6 ns (engine-17). The unnamed gates now join the group
  of the registers in their cone, and the regions are released after global
  placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - engine-14 (50 um)
     - engine-18 (50 um)
     - engine-20 (50 um)
   * - scan order
     - along, then band
     - along, then band
     - band, then along
   * - placed setup slack at SS
     - -87.5 ps
     - +60.2 ps
     - +25.5 ps
   * - overflow of the first global routes
     - (18% of the die)
     - 1,954,823 tracks
     - 56,194 tracks
   * - overflow at the end of global routing
     - not converging
     - stopped
     - 11 tracks
   * - router violations
     - stopped
     - stopped
     - 0

After detailed routing and four rounds of repair on extracted parasitics,
engine-20 reads::

    [INFO RCX-0912] Round 4 undone: ... setup slack 57.812, total 0.000, hold slack 14.157,
      pins at or over limits 104; violations of design rules, antennas, connections 0 0 0.
    [WARNING RCX-0952] 16 pin(s) are past their library's limit of slew or load ...

So the planned 50 um spine routes clean. Sixteen pins remain over their
slew or load limit. engine-20 was built on the slice views of run
slice-11; the slice was then rebuilt with the scan fix (slice-12) and the
top rebuilt on its views as engine-21. No sign-off was run on engine-20.
