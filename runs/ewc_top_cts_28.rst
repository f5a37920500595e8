Global route without overflow, setup repair on its wires, and a first detailed route
====================================================================================

Runs 28 to 30 start from the placement of run 26 (record
``ewc_top_cts_25``: RTL of commit ``f4f2f26``, flow of ``3d02d9f``), whose
synthesis and placement are unchanged since. Runs 28 and 29 also keep its tree
and repeat only the global route, at 8 threads.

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
west edge (243.648 um) cuts::

    violation type: Horizontal congestion
        srcs: net:slice_sk_data_166__column22033
        comment: capacity:0 usage:1 overflow:1
        bbox = (243.3900, 175.5600) - (243.9600, 176.1300) on Layer -

For a while the flow's gate set such cells apart, on the reading that the
part of the cell outside the slice keeps its tracks. Run 28's detailed route
showed that reading wrong (below), and the gate counts them again (commit
``33b42d6``). Its parsing stays stricter than before: a line of the report that
does not parse stops the flow, which the self-test shows.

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

Run 30: the present flow to the global route
--------------------------------------------

Run 30 repeats the tree stage and the global route from run 26's placement with
the flow of commit ``10e105f``: the port register balance of run
``ewc_top_clock_2``, the adjustment of 0.22 and the setup repair of run 29. Its
gate still set apart cells cut by a slice edge, but it found none.

.. list-table::
   :header-rows: 1

   * - figure
     - run 30
   * - port registers of ``core_clk`` at SS after the balance
     - -29.9 to +27.4 ps from the mean of 740.6 ps, none beyond 30 ps
   * - setup after the tree's repair; after hold repair (hold)
     - -114.7 ps; -105.0 ps (+0.2 ps)
   * - overflow; after the repair's routes
     - 0; 0
   * - setup on the global route before and after its repair (TNS after)
     - -108.7 ps; -104.0 ps (-975.1 ps)
   * - hold on the global route at SS
     - -4.8 ps before the repair, -10.4 ps after
   * - repair on the global route
     - 9 buffers removed, 145 inserted, 130 cells resized, 3 cloned
   * - stage times at 8 threads
     - tree 496 s, hold repair 585 s, global route 1,286 s

No detailed route of run 30 was started in this session, since one takes about
2.5 hours at 8 threads (run 28).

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
placement. It finished in 8,728 s, with a peak of 25.3 GB:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time
   * - 0
     - 26,717
     - 53.5 min
   * - 1
     - 4,980
     - 55.5 min
   * - 2
     - 3,826
     - 16.1 min
   * - 3
     - 147
     - 7.0 min
   * - 4 to 17
     - 36, 28, 28, then 10 from round 7 on
     - under 3 min each; the router ended after round 17

Round 0's violations were mostly end-of-line keep-outs on M2 (8,856), M2
shorts (2,396) and spacing on M3 (1,316). The 10 that stayed are the two
sketch nets of the overflow above, each shorted to slice 2 on M2 to M6 at its
west edge, where the global route had sent them::

    violation type: Short
        srcs: net:slice_sk_data_179__column22089 inst:u_slice2
        bbox = (243.6850, 176.6880) - (243.9590, 176.7060) on Layer M2

The router keeps to its guides, so an overflow in a cell that a slice cuts
becomes a short into the slice. The ECO stage now tears up every net that the
router's report names, so that the incremental route gives them new guides.

ECO of run 28
-------------

The ECO stage ran on run 28's routed database three times, each stopped:

* Its setup repair on the extracted wires took setup from -156.3 to -46.3 ps
  (TNS -66.6 ps, 3 endpoints, worst the enable of a counter's clock gate) by
  resizing 287 cells (234 of them to a faster threshold voltage), cloning 4 and
  adding 5 buffers. Hold repair added 885 buffers and left -48.7 ps at FF, at a
  merge input register whose data net comes straight from a slice pin.
* The first run then stopped on that register, where the delay cell could not
  be inserted on the floorplan's kept net (RSZ-3017). The script now frees such
  a net for the one insertion; the second run placed 218 delay cells and read
  -46.3 ps of setup and +21.8 and -28.1 ps of hold at SS and FF on estimated new
  nets.
* The second run's router counted 243,891 violations at a tenth of the die with
  18,190 nets torn up (every changed cell's neighbours within 1 um), and the
  third, with only the changed cells' 1,463 nets torn up (commit ``5ac889e``),
  395,365. Both were
  stopped, the third at 29 GB. The cause is that the stage extracted the wires
  in its own session, which drops the router's patches: the slice flow already
  extracts in a session of its own for that reason. The top's ECO now does the
  same (commit ``f35f375``). A fourth run with that change and the 1,463 torn
  nets counted 687 violations at a tenth of the die in its router's first
  round, so the router now works on the changed nets alone. It was stopped
  there, at 4 GB of free memory beside a sign-off run and CI, so its result is
  not known.

A fifth run, with the stage as committed and nothing else large beside it,
repeated the repair exactly (-46.3 ps of setup, +21.8 and -28.1 ps of hold at
SS and FF on estimated new nets, 1,337 new or changed cells, 1,463 nets and
the two violating nets torn up). Its router stopped at once with DRT-1231 on a
scan input (``u_tile_control.slot_tag[130]``), whose neighbours' 429 nets the
stage then tore up as well, and routed again:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4 to 16
     - 17
     - 18
   * - violations
     - 10,063
     - 1,320
     - 1,089
     - 722
     - 710
     - 729
     - 727

From round 4 the count stood still at 710, in round 4: 469 shorts (M2 112, M3 131, M4
101, M7 91), 191 end-of-line keep-outs, 31 spacing and 19 end-of-line misses.
Round 0 took about 40 minutes at 30 GB, the later rounds 1 to 8 minutes each.
The run was stopped in its last round (19) to keep the session's time, so its
database and report were not written, and the stuck violations have not been
traced to their nets. The incremental route therefore does not yet close an
ECO of this size, and the repair's 1,100 new cells (885 hold buffers and 218
delay cells) are most of it.

The final stage's report on run 28's routed database (without the ECO) reads
-175.6 ps at SS, worst from ``axi_arready`` to the read address registers, and
-48.7 ps of hold at FF.
