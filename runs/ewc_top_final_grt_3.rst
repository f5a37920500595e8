The final revision's tree stage beside runs 52 and 53
=====================================================

The final revision's top was built beside base runs 52 and 53 (record
``ewc_top_grt_50``) at 6 threads, with ``make final-cts THREADS=6`` after the
base floorplan of the same RTL, its floorplan held to that base floorplan.
Figures are the flow's own reports at SS, and the endpoint lists were read
again on the tree stage's setup database with placement parasitics. No global
or detailed route and no sign-off run are recorded here.

Trial a: RTL of 0249fba, flow of e8fb578
----------------------------------------

::

    strays: _65230_ (NOR2x1_ASAP7_75t_L) from 266.1 355.3 to 272.8 57.1, 30 neighbours
    strays: _71368_ (OA21x2_ASAP7_75t_L) from 293.8 355.9 to 286.3 57.9, 16 neighbours
    clock: after setup repair, setup -469.2 ps

The tree stage pulled two victim search cells back from the north band to the
south band, but the wire repeaters that placement had put on their nets in
the column and row channels stayed where they were, so the first stage's
worst path ran from a directory slot's in-use flag at y = 51 um up a column
channel to y = 165 um and back, and a second leg to y = 203 um and back::

    -465.1  u_tile_control.u_victim_search.level16_q[171]   17 of its cells are wire and placement buffers

The pull-back moved repeaters only out of the far band. From ``8922451`` on,
it moves every repeater of such a cell's paths that stands outside the
neighbours' band.

Trial b: the same RTL, flow of 8922451
--------------------------------------

The same two cells were pulled back, with their repeaters::

    clock: after setup repair, setup -84.6 ps

The worst endpoints are the scan outputs and, with 300 or more misses, the
directory slots' clock gate enables::

    -100.8  scan_out[14]
     -97.6  scan_out[15]
     -80.9  u_tile_control.u_directory.g_slot[42].u_clock_gate.u_icg/ENA

That enable path starts at the allocator's ``issue_valid`` register in the
south band (y = 23 um), which the fill engine in the north band reads. The
path runs through a buffer at y = 353 um (268 ps) and one at y = 191 um (121
ps) to an AND gate at y = 37 um that leads to the gate enables of the 64
slots. The gate's clock pin is reached 146 ps before the launch register's,
and the gate's setup takes 65.5 ps. Whether the north leg is the buffer tree of
a net with loads in both bands or logic of the fill engine was not traced, and
the path is not mended.

Both trials were stopped after the tree stage, because the RTL had changed
again (``12c4ea4``). On ``12c4ea4`` with the flow of ``d54010e`` the tree stage
read -153.5 ps after its setup repair; that run was stopped in its hold repair
and its endpoints were not read.
