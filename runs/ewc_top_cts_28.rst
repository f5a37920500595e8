Global route without overflow, setup repair on its wires, and a first detailed route
===================================================================================

Runs 28 and 29 start from the tree stage's database of run 26 (record
``ewc_top_cts_25``: RTL of commit ``f4f2f26``, flow of ``3d02d9f``), whose
synthesis, placement and tree are unchanged since, and repeat only the global
route, at 8 threads.

Run 28 (commit ``ef6a6ee``) routes with a layer adjustment of 0.22 on M2 to M6.
Run 26 had left 38 overflow at 0.25, one track over in a few cells of the row
channel beside the pin blocks, with 23% of the die's tracks used, and the router
itself asked for 0.22 (GRT-0704). Run 29 (commit ``330d10a``) adds a setup repair
on the global route's wires in the same session, at the slow corner alone,
followed by an incremental route of the changed nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 28
     - run 29
   * - overflow after ten rounds
     - 38
     - 2, both in cells cut by slice 2's west edge
     - the same; none after the repair's routes
   * - setup at SS on the global route (TNS)
     - -181.5 ps (-41,015 ps, 876 endpoints)
     - -161.9 ps (-19,590 ps, 453 endpoints)
     - -144.2 ps (-2,648 ps) after the repair's routes
   * - hold on the global route
     - -49.1 ps (both corners)
     - -18.2 ps at SS, -17.0 ps at FF
     - -35.3 ps at SS
   * - design area
     - 113,577 um2
     - 113,577 um2
     - 113,590 um2
   * - stage time
     - about 15 minutes
     - 1,127 s
     - 1,492 s

The two overflows of run 28 are sketch nets (``slice_sk_data_166`` and ``179``
of column 2) that turn in the cell at x = 243.39 to 243.96 um, which slice 2's
west edge (243.648 um) cuts. The router gives such a cell no horizontal track,
although its part outside the slice keeps its tracks::

    violation type: Horizontal congestion
        srcs: net:slice_sk_data_166__column22033
        comment: capacity:0 usage:1 overflow:1
        bbox = (243.3900, 175.5600) - (243.9600, 176.1300) on Layer -

The flow's gate now counts cells of zero capacity that a slice's edge cuts
apart, and stops on every other overflow (commit ``7d92ead``, with a self-test
that sees it fail on made-up reports). Run 26's report reads 35 counted and 3
at an edge with the new gate.

The repair of run 29 removed 12 buffers, inserted 113, resized 119 cells and
cloned 6. It ended at -134.9 ps with 8 endpoints failing, the worst the enable
of a counter's clock gate (``u_counters.g_counter[4].u_high_gate``), and the
incremental route took it to -144.2 ps:

::

    grt: overflow 0, and 2 in cells cut by a slice edge
    grt: setup -161.9 ps, hold -18.2 ps
    grt: overflow 0 after the repair's routes, and 0 in cells cut by a slice edge
    grt: after repair, setup -144.2 ps, hold -35.3 ps

.. image:: ewc_top_cts_29_maps.png

Where the global route loses against placement
----------------------------------------------

On run 26's global route the failing endpoints were mostly the tile control's:
197 from ``hit2`` into the slot counts and 98 into the directory slots' clock
gates, against none of them at placement. The worst such path, ``hit2[36]`` to
the enable of slot 63's gate, reads +11.0 ps at placement and -148.1 ps on the
global route. Its register drives 26.6 fF at 348 ps of slew on the route, and
the gate's clock arrives 244 ps before the register's (603 against 847 ps),
since a gate stands a level above its registers in the tree.

Trials not kept
---------------

* A region adjustment of 0.1 over the row channel alone broke the router's
  capacity count (46 million tracks on M4 and M6) and left 3,474 overflow.
* The repair in a session of its own on run 28's saved route stopped with the
  same GRT-0228 as on run 26's, after GRT-0304 warnings that the saved guides
  did not reach some wire buffers' pins.
* Two attempts of run 29 stopped after the repair, one on a report per corner
  with one corner loaded, one because its script changed while the session read
  it. Both were repeated with the stage unchanged otherwise.

Detailed route of run 28
------------------------

Run 28's database was routed in detail with the committed route script (20
rounds at most, 8 threads), to see what the router makes of the present
placement. Round 0 took 53.5 minutes at a peak of 23.4 GB and left 26,717
violations, most of them end-of-line keep-outs on M2 (8,856), M2 shorts
(2,396) and spacing on M3 (1,316).
