Victim search repaired for a re-predicted pair, and its first stage timed
=========================================================================

Runs 50 to 53 lay the top out again from synthesis after the victim search's
repair for a landing that predicts the held slot and the next-ranked one
(commits ``d25898b`` to ``12c4ea4``), with scan_en's shift minimum seen by the
hold repairs (``e8fb578``). Each was started with ``make top-grt THREADS=8``;
the final revision ran beside them at 6 threads (record
``ewc_top_final_grt_3``). Figures are the flow's own reports at SS unless a
corner is named; no sign-off run was made of any of these databases.

Runs 50 and 51: the tree stage
------------------------------

Run 50 (RTL of ``d25898b``: the search ranks the flags a landing leaves, the
result spare) read -139.3 ps after the tree stage's setup repair, 31
endpoints, none of them in the victim search::

    -141.0  scan_out[15]
     -98.8  scan_out[14]
     -31.6  pred_experts[18]
     -29.5  u_tile_control.u_fill_engine.burst_beat[9]

It was stopped in its hold repair, because the RTL had changed again.

Run 51 (``75fce16``: the spare's tag taken from the 64 slot tags) read -154.3
ps, and the victim search led, with the capture clocks 95 to 104 ps ahead of
the launch::

    -150.0  u_tile_control.u_victim_search.spare_tag[7]      held count, tie pick, 64-way tag select
    -119.1  u_tile_control.u_victim_search.level4_q[32]      first-stage register to second stage, long wires
    -102.3  u_tile_control.u_victim_search.level16_q[112]    pred_layer, layer match, predicted_next

So ``0249fba`` carries each candidate's tag through the stages and registers
the directory's match of the landing layer a cycle ahead. Run 51 was stopped
in its hold repair.

Run 52: tree stage and global route
-----------------------------------

RTL of ``0249fba``, 8,963 flip-flops::

    clock: after setup repair, setup -127.5 ps
    clock: after hold repair, setup -124.3 ps, hold 0.3 ps
    grt: overflow 4
    grt: setup -167.3 ps, hold -8.1 ps
    grt: after the setup repair, setup -125.7 ps, tns -1604.6 ps
    grt: 591 slew and 0 capacitance misses on the global route
    grt: 1 slew and 0 capacitance misses after the repair, 4999 slice nets freed for it
    grt: slow setup -143.8 ps, tns -11408.0 ps, hold -50.3 ps
    grt: after the hold repair's routes, slow setup -143.8 ps, hold 19.2 ps; typical setup -27.7 ps, hold 16.2 ps; fast setup 43.7 ps, hold 7.2 ps

After the tree stage only four endpoints missed, all scan outputs
(``scan_out[12]`` to ``[15]``), and no register clock pin was over 60 ps of
slew at TT on placement estimates. The tree stage's hold repair, which now
sees scan_en with its shift minimum, inserted 2,871 hold buffers (run 30 of
record ``ewc_top_cts_31``: 2,284). No guide of the saved global route lay
inside a slice, in the routing session's database nor after the hold repair.

On the global route after the hold repair (read again with global-route
parasitics), 300 or more endpoints miss, and after ``scan_out[15]`` (-142.7
ps) they are the search's first stage, many of them tag bits::

    -90.3  u_tile_control.u_victim_search.level16_q[430]   from pred_experts[18]
    -77.8  u_tile_control.u_victim_search.level16_q[5]     from a directory slot's filling flag

Both paths are clocked 144 to 175 ps later at their start (the directory's
slot registers and ``pred_experts``, 813 to 838 ps) than at their end (the
first stage, 663 to 669 ps). Carrying the tag had raised each first-stage
pick's fanout from 17 to 30 bits, and its buffer took 101 ps. So ``12c4ea4``
takes the tag only at the start of the second stage.

The detailed route of run 52 was started and stopped after 18 minutes, at 40%
of its first round (18,008 violations), since its RTL had been replaced.

Run 53: the present RTL
-----------------------

RTL of ``12c4ea4`` (8,755 flip-flops), flow of ``d54010e``::

    grt: overflow 5
    grt: setup -181.7 ps, hold -8.7 ps
    grt: after the setup repair, setup -67.5 ps, tns -340.4 ps
    grt: the incremental route warned of congestion (GRT-0115) and wrote no report of it
    grt: after the repair's routes, setup -175.5 ps, tns -4866.9 ps
    grt: 22 slew and 0 capacitance misses after the repair, 5007 slice nets freed for it
    grt: slow setup -168.1 ps, tns -4488.8 ps, hold -30.0 ps
    grt: after the hold repair's routes, slow setup -165.1 ps, hold 8.8 ps; typical setup -62.9 ps, hold 15.1 ps; fast setup 0.9 ps, hold 5.8 ps
    grt: 26 slew and 0 capacitance misses after the hold repair

Its endpoints, guides and clock pins were not read before the record was
written. The setup repair's incremental route warned of congestion, as run 49's
did, and the repair's gain (-67.5 ps) was lost on the rerouted nets.

Not done in this record: a detailed route of the present RTL, the ECO, any
sign-off run, and a change to the clock tree for the directory's slot
registers, which arrive about 150 ps after the first stage's.
