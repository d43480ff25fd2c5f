Register names for the comparison with the RTL (run names)
==========================================================

Run names is synthesis and floorplan of the frozen RTL (``d8f3376``) with
the flow of commit ``543dacb``. It decided two synthesis settings.

Cause
-----

The sign-off's rtl check on freeze1 found 3,224 of 5,183 registers
different from the RTL while equiv (final netlist against synthesis)
passed. Its list of points showed two causes.

- Yosys joins the two words of a two-word array into one word of twice the
  width before it maps the memory to flip-flops, so element 1 of
  ``pend_occ`` came out as ``pend_occ[0][20]`` to ``[0][39]``. The check
  matches registers by their RTL names, so 172 registers in the replay
  buffers and the scan engine had no partner, and every register that they
  feed could not be proved.
- FSM recoding made the scan engine's 2-bit ``mode`` a 4-bit one-hot
  register, whose bits 0 and 1 then matched the RTL's by name and differed
  (18 registers in ``u_scan``).

::

    differs registers g_lane[0].u_scan.mode[0]
    only in the final netlist: g_lane[0].u_replay.pend_occ[0][20]
    only in the RTL: g_lane[1].u_replay.pend_occ[1][18]

Fix
---

- ``SYNTH_ARGS`` gains ``-nofsm``, so state registers keep the RTL's
  encoding.
- After Yosys writes the netlist, ``flow/name_memory_words.py`` renames the
  registers of each joined memory by the word width that the canonical
  RTLIL gives (172 registers). It stops with an error if a memory cannot be
  traced to one array shape or has no registers; the case in
  ``tests/cases/name_memory_words_bad`` shows both.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - freeze1 (final layout)
     - names (floorplan)
   * - registers proved equal to the RTL
     - 1,959 of 5,183
     - 5,350 of 5,358 (8 rest on random runs)
   * - macro inputs proved equal
     - 1,374 of 1,460
     - 1,460 of 1,460
   * - random runs
     - not reached
     - 0 differences in 64 runs of 20,000 cycles
   * - check time
     - 1,021 s
     - 311 s
   * - cells after synthesis
     - 64,937
     - 64,894

The names figures come from ``signoff run --only rtl`` with the floorplan
database standing in for the final one (out folder ``build/signoff/x_rtl``),
so they show the synthesis naming and not a layout. The rtl check of the
full run on freeze2 is the one that counts.
