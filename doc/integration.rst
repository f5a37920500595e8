Toubkal-EWC integration notes
=============================

Toubkal-EWC is placed once beside each compute cluster. It connects to the
cluster on its south edge, to the HBM interconnect as an AXI4 read master on its
north edge, and to the configuration fabric as an AHB-Lite slave on its west edge.
It is delivered as one hard macro, ``ewc_top``, that already contains its eight
``ewc_slice`` partitions, in a base and a final revision with the same outline and
pins. The behaviour at the ports is specified in *Toubkal-EWC interface*, and the
design in *Toubkal-EWC specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
     - Pin
   * - ``core_clk``
     - 900 MHz, the cluster's clock
     - 100 MHz
     - centre of the south edge
   * - ``fabric_clk``
     - 400 MHz, asynchronous to ``core_clk``
     - 100 MHz
     - west edge

The two clocks need no phase relation. The block's clock trees are built inside
the macro, and its Liberty views carry the insertion delay from each clock pin
as ``min_clock_tree_path`` and ``max_clock_tree_path``. Port timing counts from
the mean clock arrival at all of the block's registers of that clock, so
balance the cluster's registers to that arrival when you build the SoC tree. On
the one-round route of run ``ewc_top_route_4`` the slow view gives ``core_clk``
485 to 986 ps of insertion and ``fabric_clk`` 217 to 251 ps (``make
top-handoff`` at commit ``11544f4``). Those figures come from a tree that fails sign-off, and the
delivered revisions will carry their own.

Port timing
~~~~~~~~~~~

Every port goes to or comes from a register inside the block, and no path runs
from an input pin to an output pin. The locked port budgets below are the input
and output delays of the block's SDC, that is, the share of the cycle that the
outside takes. Minimum delays are 0, so an input may change right after the
clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``req_*``
     - ``core_clk``
     - 722 ps in and out
     - 4 ns in and out
   * - ``rd_*``
     - ``core_clk``
     - 500 ps out
     - 4 ns out
   * - ``sk_*``
     - ``core_clk``
     - 450 ps in and out
     - 4 ns in and out
   * - ``axi_*``
     - ``core_clk``
     - 555 ps in and out
     - 4 ns in and out
   * - ``ahb_*``
     - ``fabric_clk``
     - 1250 ps in and out
     - 4 ns in and out
   * - ``scan_*``
     - the chain's clock
     - 40% of the period in and out
     - 4 ns in and out

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 10 fF load,
with 33 ps of setup and 8 ps of hold uncertainty. The resets and the crossings
between the domains are bounded to one core period (1111 ps). The delivered SDC
is in picoseconds and femtofarads, as the kit's libraries are.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. You may assert and release
them at any time, alone or together, because each is synchronized inside into
both domains. Hold each low for at least 20 ns, with both clocks running. What
each reset does is listed in *Toubkal-EWC interface*, section "Resets".

AXI subordinate reset
~~~~~~~~~~~~~~~~~~~~~

Reset the AXI subordinate's port, and any interconnect stage that can hold a burst
for this master, with ``core_rst_n``. A core reset forgets every outstanding burst
and frees its ID. If the subordinate kept such a burst, its beats could return
after the reset under an ID that a new burst is using, and they would be written
into the wrong slot. Beats under an ID with no burst outstanding are accepted and
discarded, so a stray beat never blocks the R channel, but only the shared reset
keeps a reused ID safe. While the core is in reset ``axi_arvalid`` and
``axi_rready`` are low.

After a reset
~~~~~~~~~~~~~

After a core reset alone the fabric side sends its configuration again, and the
block serves requests as soon as the copy has arrived with ``CTRL.ENABLE`` set.
The directory is empty and the counters read 0. After a fabric reset every
fabric-side register is back at its reset value, so software must write
``WEIGHT_BASE_LO``, ``WEIGHT_BASE_HI``, ``DECAY`` and ``CTRL`` again. Gate rows
are kept across either reset. Until the block is ready, ``req_stall`` is high and
``sk_ready`` is low, and the cluster simply waits.

Bring-up
--------

The SRAMs power up with unknown contents. Program the block in this order:

#. Write ``WEIGHT_BASE_LO``, ``WEIGHT_BASE_HI`` and ``DECAY``.
#. Write the gate rows of every layer that the cluster will send sketches for.
   Each row is eight ``GATE_DATA`` words and then ``GATE_ROW``. Expert ``e`` of
   layer ``L`` is row ``L * 8 + e % 8`` of slice ``e / 8``.
#. Write ``CTRL`` with ``ENABLE`` and ``PREDICT`` set.
#. Poll ``STATUS.READY`` if software must know when the core has the copy.

A change of ``WEIGHT_BASE`` does not invalidate tiles that are already held. If
the weights move, disable the block, write the new ``WEIGHT_BASE_LO`` and
``WEIGHT_BASE_HI``, pulse ``core_rst_n`` to empty the directory and enable it
again. Write the base before the ``core_rst_n`` pulse, because between the two
writes a fetch may use the new low word with the old high word, and clearing
``ENABLE`` does not stop prefetches. Note that the pulse also clears the
counters.

Cluster side
------------

The cluster must keep to the request rule in *Toubkal-EWC interface*, section
"Request rule". A request sent while ``req_stall`` is high is ignored, so the
cluster's sequencer must hold it. In the base revision opcode COMMIT is reserved.
The block ignores it, answers no stall and sets ``STATUS.RESERVED_OP``. The final
revision gives COMMIT its meaning on the same pins.

AXI side
--------

The block only reads. It has no write channels, so the interconnect sees a
read-only master. Every burst is INCR, 32 beats of 32 bytes, aligned to 1 KB, at
``WEIGHT_BASE + ((layer * 64 + expert) * 16 + tile) * 1024``. IDs 0 to 4 are in
use, one burst per ID, and the subordinate may return bursts in any order and
interleave their beats. A non-OKAY response is handled as *Toubkal-EWC interface*,
section "AXI error", states.

Pins
----

Every signal pin is 0.024 um wide and 0.2 um deep and stands on the die edge.
The spans below are the pin centres along each edge, measured from the
south-west corner. The south and north edges are as in the hand-off LEF of run
``ewc_top_route_4``; the west and east edges are read from the present flow's
floorplan (see below the table). The final revision keeps every pin, so they
hold for both revisions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um)
   * - south
     - M5
     - ``sk_valid``, ``sk_layer``, ``sk_data``, ``sk_ready``
     - 7.6 to 207.3
   * - south
     - M5
     - ``req_valid``, ``req_op``, ``req_layer``, ``req_data``, ``core_rst_n``
     - 208.0 to 231.1
   * - south
     - M5
     - ``core_clk``
     - 238.7
   * - south
     - M5
     - ``req_stall``, ``rd_valid``, ``rd_last``, ``rd_data``
     - 246.5 to 469.5
   * - north
     - M5
     - the first half of ``axi_rdata``, then ``axi_rvalid``, ``axi_rready``,
       ``axi_rid``, ``axi_rresp`` and ``axi_rlast`` (208.7 to 221.4), then the
       read address channel at the centre (``axi_ar*``, 227.6 to 249.9), then
       the rest of ``axi_rdata``
     - 6.0 to 473.4
   * - west
     - M4
     - ``fabric_clk``, ``fabric_rst_n``, the AHB-Lite slave
     - 2.6 to 48.5
   * - west
     - M4
     - ``scan_mode``, ``scan_en``, and ``scan_in`` and ``scan_out`` of slices
       0 and 1 (bits 3 to 0) and of the top (bits 24 to 16)
     - 49.1 to 63.3
   * - east
     - M4
     - ``scan_in`` and ``scan_out`` of slices 2 and 3 (bits 7 to 4)
     - 5.1 to 60.9
   * - west
     - M4
     - ``scan_in`` and ``scan_out`` of slices 4 and 5 (bits 11 to 8), at the
       channel between the rows
     - 203.5 to 209.6
   * - east
     - M4
     - ``scan_in`` and ``scan_out`` of slices 6 and 7 (bits 15 to 12), at the
       channel between the rows
     - 203.5 to 209.6

Every other west-edge pin stands in the south band (the lowest 66.96 um), and
the east edge has only the scan ports of the eastern slices. The spans above
are those of the floorplan that ``make top-floorplan`` builds from the present
flow; the hand-off LEF in the build folder was written from an earlier layout
with every scan port on the west edge and must be rebuilt before use.
``make check-revisions`` shows that the final revision keeps the base
revision's pins (see `Comparing the revisions`_).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and is fed from above
through a flip-chip bump array. The top's grid runs M7 and M8 straps over the
whole die and M9 straps on top, 1.6 um wide at a pitch of 10.8 um. Each rail has
44 vertical M9 straps from the south edge to the north edge, and these are the
supply pins of the hand-off LEF. The flow's own supply pins are only short stubs
where the straps meet the die edge, so the hand-off step adds every M9 strap of
each rail to its pin before it writes the LEF. The database itself is not
changed.

The IR-drop analysis of the top feeds each rail through its own bumps. They
stand on a lattice of 25 um centred on the die, ``VDD`` where both lattice
indices are even and ``VSS`` where both are odd, so each rail's bumps are 50 um
apart. Each bump is fed at three points on every strap of its rail under its
16 um pad. That gives 63 ``VDD`` bumps (273 points) and 80 ``VSS`` bumps (336
points), listed in ``signoff/ewc_top_bumps.toml`` and written by
``make top-bumps``. Your bump map must give each rail at least these bumps at
these places. If it is sparser, the drop figures do not hold and the analysis
must be run again with your bumps as its sources.

Static drop is limited to 3% per rail, shared as 2.4% for the top's grid and
0.6% inside a slice. The SRAMs are counted active at all times for this
analysis: 18 mW a slice and 144 mW for the block. Logic power comes from the
sustained workload run of the bench.

Using the abstracts
-------------------

``ewc_top.lef`` is a ``CLASS BLOCK`` macro of 477.36 x 367.2 um. Every layer
from M1 to M9 is obstructed over the whole block, so none of your wires can
cross it. Reach the signal pins from outside the die edge on their own layer, M5
on the south and north edges and M4 on the west and east edges. Connect the supplies only
through the bumps on the M9 straps.

Take the Liberty view of each corner for that corner alone. Each view was
written with only its own corner loaded, because with several corners loaded
the fast view takes the slow corner's clock-to-output and hides hold misses at
your level. The clock ports carry no driving cell in these views, because the
timing model would otherwise add that cell's delay to every arc. The data
inputs keep the ``BUFx4_ASAP7_75t_R`` driver of the block's SDC. SRAM paths in
every view rest on the kit's typical-only SRAM models with a 10% derate, so they
are estimates.

You need the slice views only to time or simulate below the macro level. A
timing run of the top alone reads ``ewc_top.v``, the kit's cell libraries, the
slice's Liberty of the same corner for the eight instances (``u_slice0`` to
``u_slice7``), one mode's SDC and the top's SPEF. This is how the block's own
sign-off times it. A flat run reads the slice's netlist for those instances
instead, with the slice's SPEF read into each of them by
``read_spef -path u_sliceN``. A gate-level simulation needs both netlists. The
layout in ``ewc_top.gds`` already holds the slice's layout, so you need the
slice GDS only if you merge the layout yourself. The kit has no layout for its
SRAMs, so they stay empty cells in both GDS files.

Each mode's SDC is written from the routed block. It names the register whose
clock arrival is nearest the mean as the ``-reference_pin`` of every port
delay, as chosen at the slow corner, so the SDC needs no procedure of its own.
Read in OpenSTA with the hand-off netlist and slow SPEF of run
``ewc_top_route_4``, the ``func`` SDC gave -373.2 ps of setup and -128.4 ps of
hold at SS, the figures of that database's sign-off run (``ewc_top_signoff_1``).

Building the final revision
---------------------------

The final revision's top is built by the base revision's top flow, with the
same scripts, settings and slice views. Only its RTL differs. ``make final-rtl``
applies the patches in ``eco/`` to copies of ``rtl/`` and ``tb/`` in
``build/final``, and the base RTL stays as it is. The flow then runs in a folder
of its own, ``build/final/layout``, which links to the checkout's ``flow``,
``scripts``, ``constraints``, ``designs`` and ``Makefile``, takes its ``rtl`` from
the patched copy and reads the slice views of ``build/ewc_slice/final``. Its
stages write under that folder's ``build/ewc_top``, and ``build/ewc_top_final``
links there, so ``signoff/ewc_top_final.toml``, ``make check-revisions`` and
``make top-handoff HANDOFF_REVISION=ewc_top_final`` find the final revision's
files.

.. list-table::
   :header-rows: 1

   * - Target
     - Stage of the final top
   * - ``final-synth``
     - synthesis of the patched RTL
   * - ``final-floorplan``
     - floorplan, then the frozen outline step
   * - ``final-place``
     - global placement, repair and legalisation, reports
   * - ``final-cts``
     - clock tree and hold repair
   * - ``final-route``
     - global routing with setup and slew repair, hold repair on the global
       route, detailed routing
   * - ``final-eco``
     - extraction and the ECO on the routed database
   * - ``final-layout``
     - final database, netlist, SPEF and GDS
   * - ``final-signoff``
     - ``signoff run`` of ``ewc_top_final``, into ``build/signoff/ewc_top_final``

Each target builds the stages before it, and as in the base flow a stage
reruns only when the content of its inputs or ``THREADS`` changes. ``make
signoff`` runs ``final-signoff`` after the base top's sign-off.

Frozen outline
~~~~~~~~~~~~~~

The floorplan scripts derive the outline, rows, pins and slice placements from
the slice outline and the top's settings, so the final floorplan comes out like
the base revision's. A second session after the floorplan
(``flow/ewc_top/frozen.tcl``) makes sure of it. It reads the base revision's
floorplan database and compares:

* the die and core area,
* every row, with its site, origin, orientation, direction, site count and
  spacing,
* every top pin, supply pins included, box by box with its layer,
* each slice instance's master, location and orientation.

Any difference stops the stage. The step does not copy the base's geometry
over a floorplan that differs, because the taps, the power grid, the column
buffers and the registers fixed under their pins were placed against the
floorplan's own geometry and would no longer line up with it. Look for the
cause in the floorplan scripts or in a stale base database. When everything
agrees, the step takes each pin's and slice's placement status from the base,
compares everything again with the statuses, and writes the floorplan database
that global placement reads. Until then the floorplan session's database stays
in ``floorplan/derived.odb``, where no later stage looks. Each item compared is
listed in ``floorplan/frozen.log``.

The base database is the base revision's floorplan,
``build/ewc_top/floorplan/ewc_top.odb``. No later stage of the base top moves
a row, a pin or a slice, so the final top can be laid out beside the base top
rather than after it. The base floorplan is a prerequisite of
``final-floorplan``, so on a clean checkout make builds it first. To try the
final flow against another top, set ``FINAL_BASE_ODB``, for example::

    make final-place FINAL_BASE_ODB=build/base_run28/ewc_top.odb THREADS=2

The base database's content is hashed into the floorplan stage's stamp, so a
new base database reruns the final top from its floorplan. After routing, ``make
check-revisions`` and sign-off's frozen check compare the two routed databases
once more.

The final flow has been run through synthesis, the floorplan, the frozen step
and global placement, at ``THREADS=2`` against a copy of run 28's routed top
(run ``ewc_top_final_place_1``). Every item agreed: the die and core, 5,404
rows, 1,018 pins and 8 slices. The stages took 96 s, 48 s, 39 s and 730 s.
Against a copy with ``req_stall`` moved by one pin pitch the stage stopped on
that pin. Repair, the clock tree, routing and the later stages have not been
run for the final revision.

Hand-off views
--------------

``make top-handoff`` writes the views of one top revision from that revision's
final database, and copies the slice views beside them. It reads files only and
never starts a layout run. It fails when an input is missing, and when the slice
views were not written from the slice's final database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``ewc_top.gds``
     - layout, slices merged
     - copy of the flow's GDS
   * - ``ewc_top.lef``
     - abstract, supply pins on the M9 straps
     - the slow session
   * - ``ewc_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner
     - one session a corner
   * - ``ewc_top.v``
     - netlist, scan inserted, without supply pins
     - copy of the flow's netlist
   * - ``ewc_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed top
     - one extraction, linked under each corner's name
   * - ``ewc_top_func.sdc``, ``ewc_top_shift.sdc``
     - the block's constraints in each mode
     - one session a mode
   * - ``ewc_slice/``
     - the slice's LEF, GDS, netlist, SPEF and Liberty of each corner
     - copies of the slice's final views

ASAP7 has one set of extraction rules, so the three SPEF files are one
extraction under three names. Sign-off uses the same single set at every
corner.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``HANDOFF_REVISION``
     - ``ewc_top``
     - the revision, ``ewc_top`` or ``ewc_top_final``
   * - ``HANDOFF_BUILD``
     - ``build/$(HANDOFF_REVISION)``
     - the revision's build folder, whose ``final/`` holds ``ewc_top.odb``,
       ``.spef``, ``.v`` and ``.gds``
   * - ``HANDOFF_SLICE``
     - ``build/ewc_slice/final``
     - the slice views
   * - ``HANDOFF_OUT``
     - ``build/handoff/$(HANDOFF_REVISION)``
     - the hand-off folder

For the base revision run ``make top-handoff``, and for the final revision
``make top-handoff HANDOFF_REVISION=ewc_top_final``. Both revisions keep the
module name ``ewc_top``, so their files carry the same names in two folders.
Logs and run times are in ``logs/`` of the hand-off folder.

The target was run on the database of run ``ewc_top_route_4`` through a scratch
build folder that links to its final files (commit ``11544f4``,
``THREADS=2``). It wrote every view. The sessions took these times, and the
whole target with its copies took 675 s.

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
   * - slow Liberty and LEF
     - 150
   * - typical Liberty
     - 129
   * - fast Liberty
     - 140
   * - ``func`` SDC
     - 128
   * - ``shift`` SDC
     - 123

Comparing the revisions
-----------------------

``make check-revisions`` reads the routed databases of both revisions and
compares, item by item:

* the die and core area of the top,
* each slice instance's master, location and orientation,
* the slice master's outline and every pin of it (name, layer and box), as the
  slice LEF in each database gives them,
* every top pin (name, layer and each box), supply pins included.

It prints each comparison as it runs, with each pin's line in
``build/checks/revisions/compare.log``, and ends with ``revisions: PASS`` or
``revisions: FAIL``. An item that one database lacks, a missing or unreadable
database, or a base database without slices or pins fails. The databases are
``CHECK_BASE_DB`` (default ``build/ewc_top/final/ewc_top.odb``) and
``CHECK_FINAL_DB`` (default ``build/ewc_top_final/final/ewc_top.odb``).
Results are listed in *Toubkal-EWC own sign-off checks*, section "Revisions".

Scan
----

The block has 25 chains, assigned as *Toubkal-EWC interface*, section "Scan",
lists them. In scan shift drive both clocks at 100 MHz and hold ``scan_en`` and
``scan_mode`` high. Every clock gate is then open. Change ``scan_en`` no
earlier than the rising edge of ``core_clk`` and no later than 40% of the shift
period after it, as the shift constraints assume. The chains are stitched during
layout, so their order and length come with the netlist of each revision.

What else you should know
-------------------------

* The block is built with 32 multiply lanes a slice (``LANES``), so it accepts
  a sketch every 8 cycles and its first prefetch address is due within 24
  cycles (see *Toubkal-EWC specification*, section "Sizing parameter").
* Figures that rest on the SRAMs, in timing and power alike, are estimates
  because the kit's SRAMs have only a typical view.
* The final revision is a drop-in replacement for the base revision. It adds
  COMMIT and a misprediction counter, and changes only the top.

Known misses
------------

The block is not signed off. The slice passes sign-off, and the top does not.
Until the top is routed clean, its hand-off views come from the best routed
database, which is the one-round route of run ``ewc_top_route_4``. Every miss
below is still open.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Miss
     - Figure
     - Run
   * - top detailed routing
     - run 28's route ended after 2.4 hours at 8 threads with 10 violations,
       the shorts of two sketch nets that its global route sent through cells
       cut by slice 2's edge. The present flow's first detailed route (run
       36) left one such short into slice 3; its ECO's route left 760
       violations on the nets of the ECO's own buffers in the column channels
     - ``ewc_top_signoff_4``, ``ewc_top_cts_28``, run 36 of
       ``ewc_top_grt_36``, run 39 of ``ewc_top_eco_39``
   * - top setup
     - -156.3 ps at SS on run 28's route (510 endpoints), worst into the
       directory slots' tag clock-gate enables. The ECO's repair takes it to
       -46.3 ps on estimated new nets. The present flow's route (run 36) reads
       -104.1 ps on its extracted wires, and -1,026.7 ps after an ECO whose
       route did not finish. Its next start (run 40) reads -114.4 ps on the
       global route, worst from ``axi_rid`` into the fill engine's burst
       table, then slice 7's scan output at -78.2 ps
     - ``ewc_top_signoff_4``, run 28 of ``ewc_top_cts_28``, run 36 of
       ``ewc_top_grt_36``, run 39 of ``ewc_top_eco_39``, run 40 of
       ``ewc_top_grt_38``
   * - top hold
     - -36.4, -38.7 and -48.7 ps at SS, TT and FF on run 28's route, worst
       from the slices' ``res_score`` pins into the merge. The ECO's repair
       takes FF to -28.1 ps on estimated new nets. On the present flow's route
       (run 36): -5.2, -19.6 and -30.1 ps at SS, TT and FF, and -34.0 ps at FF
       after its ECO
     - ``ewc_top_signoff_4``, run 28 of ``ewc_top_cts_28``, run 36 of
       ``ewc_top_grt_36``, run 39 of ``ewc_top_eco_39``
   * - flat timing
     - ``make check-flat-timing`` on routed SPEF of both levels: setup
       -373.2 ps at slow, hold -216.3 ps at slow and -155.8 ps at fast in
       ``func``, hold -91.5 ps in ``shift``, on the one-round route
     - ``ewc_top_flat_1``
   * - top clocks
     - registers arrive at 740.6 ps on average at SS against 525 ps. On run
       28's route, which predates the port register balance, four port
       registers lie up to 210 ps from the mean at SS, and 4 register clock
       pins read over 60 ps of slew at TT
     - ``ewc_top_signoff_4``, ``ewc_top_clock_2``
   * - top slew and capacitance
     - 899 pins over the 320 ps slew limit at SS (0.759 ns worst) and one over
       its capacitance limit on run 28's route. 833 of them are the upper
       row's slice outputs, whose wires cross the lower row. The present flow
       repairs them on the global route (410 misses to 1), which no detailed
       route has confirmed yet
     - ``ewc_top_signoff_4``, ``ewc_slice_signoff_7``, run 34 of
       ``ewc_top_cts_31``
   * - top size
     - 47,351 cells of the top's own logic against an estimate of about 16,000
       (the locked limit plans 32,000 and bars at 48,000)
     - ``ewc_top_cts_17``
   * - prefetch under load
     - the first prefetch address is due 24 cycles after the sketch at 32
       lanes. It is met while fewer than four prefetches are outstanding and no
       demand fetch is waiting, also when a READ hits the slot about to be the
       victim (bench ``replacement``), and missed behind a busy read channel: up to
       812 cycles in ``all_miss``, a prediction left queued when a stream of
       300 all-miss sketches stops, with 324 sketches of that run over the
       bound, most of them replaced before an address. The figures at other
       seeds and traffic differ
     - bench ``all_miss`` on commit ``1877ba1``
   * - sign-off record
     - the runs table has no sign-off row for the top, because no whole
       sign-off run of a routed top has been recorded
     - ``ewc_top_signoff_2``
   * - final revision
     - has been built through its tree, and its global route stopped in the
       setup repair with GRT-0229, so it has no routed database yet,
       ``make check-revisions`` fails on the missing database and its hand-off
       views cannot be built
     - ``ewc_top_final_place_1``, ``ewc_top_cts_31``, ``make check-revisions``
       at commit ``d224260``

Each row stands in ``signoff/pending``, a row each.
