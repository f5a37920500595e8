Top rtl check traced to the merge pair's expert select
======================================================

The rtl check of the first top sign-off run (``ewc_top_signoff_1``) failed on
172 of 8,854 registers in the merge's levels, the prediction outputs and the
victim search, while equiv, bench and gatesim passed. The synthesis inputs
hashed equal to the RTL of that run, so the layout was not older than the RTL.

Cause
-----

``ewc_merge_pair`` selected the expert of each place as an AND-OR of the
place selects over both lists. The upper three bits of an expert are its slice
number, and where every entry being merged shares a bit, the result is an OR of
the selects, which is always 1 for sorted lists but not in general. Synthesis
removed the registers where that reduces to ``ahead | !ahead`` (place 0, for
example ``level2_expert_q[28]``), and ABC tied the inputs of 24 more to
TIEHI. The rtl check compares next states from matching start states and takes
those RTL registers as free, so the registers that read them could not be
proved.

Runs
----

Each run is ``signoff run --only rtl -j 2`` on a scratch configuration equal to
``signoff/ewc_top.toml`` but judging a synthesized netlist, linked into a
database, as the final one. Nothing of it is in the repository.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - check time
   * - synthesis of 752de17
     - FAIL: 169 of 8,854 registers' next states differ, ``level2_expert_q[28]`` without a partner
     - 241 s
   * - flip-flops keeping their RTL names
     - FAIL: 171 differ
     - 228 s
   * - an extra ABC pass and ``opt_dff`` before ``dfflibmap``
     - FAIL: 175 of 8,830 differ, 17 registers without a partner
     - 293 s
   * - priority-chain expert select (commit ``bcd5deb``)
     - PASS: 8,664 of 8,664 registers proved equal to the RTL
     - 283 s

The bench (``--only bench``) passed on the new RTL, 16 of 16 items. The
failure already shows on the synthesized netlist, so placement and scan play
no part. Renaming the flip-flops changed nothing and added 321 port buffers, so
``flow/lib/synth.tcl`` is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 752de17
     - bcd5deb
   * - cells
     - 47,601
     - 47,351
   * - flip-flops
     - 8,624
     - 8,612
   * - area (um2)
     - 59,751.1
     - 59,715.4

Not done
--------

equiv, gatesim, coverage and mutants were not run on the new RTL here (CI runs
coverage and mutants). The rtl check on a final netlist waits for the next
routed top. The victim search keeps 15 ``level16_q`` registers whose input is
tied high, through the same kind of select in its lowest-entry search; the
check proves them and they were left.
