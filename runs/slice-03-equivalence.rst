Slice, equivalence of the placed netlist with the RTL
=====================================================

The first equivalence job compared the placed netlist with the RTL in one
step, the way a synthesized netlist is usually proved. On the slice it ended
without an answer after 22 minutes, and a shorter job against the
synthesized netlist alone reported a difference:

::

    Found difference for PO: rfq_addr[10] (index 0)
    diagnosis: suspect: u_intake.req_held_kind[0]$_DFFE_PP_ (DFFHQNx1_ASAP7_75t_R) net at its data
    Verdict: NOT-EQUIVALENT (exit 1)

Cause
-----

Synthesis chose values that the language leaves open (reads past the end
of an array of five entries, for instance) for the smallest netlist, while
the reference keeps them unknown. Held to the reference, these choices read
as differences. A netlist written again by the layout tool also lost the
relation to the synthesis stages, which the proof uses as hints, so a
one-step proof from the RTL to the layout found no relation between the
registers.

Fix
---

- Synthesis fixes those values as the design is read, so the netlist does
  what the RTL text does.
- The proof runs in two steps: the RTL against the synthesized netlist,
  with registers free and the stages as hints, then the synthesized netlist
  against the placed one, register by register, with ``scan_en`` held at 0.
- Synthesis reads a copy of the RTL, which the proof reads too, because the
  RTL changed between one synthesis and its proof and failed it on
  ``u_tag_lookup.tag_room``.

.. list-table::
   :header-rows: 1

   * - Job
     - Before
     - After
   * - RTL against the placed netlist, one step
     - no answer after 22 min
     -
   * - RTL against the synthesized netlist
     - not equivalent (52 s)
     - equivalent (8 s)
   * - Synthesized against placed netlist
     -
     - equivalent (7 s)

The cell count went from 22,836 to 24,952 between the two syntheses, but
the RTL changed between them too, so the cost of fixed values was not
separated. The second step runs with the glitch rule off, because repair
buffers the synchronous reset input, and timing rather than logic rules out
pulses there.
