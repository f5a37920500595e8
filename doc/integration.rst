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
the macro, and its Liberty views carry the insertion delay from each clock pin.
Port timing counts from the mean clock arrival at the block's port registers, so
balance the cluster's registers to that arrival when you build the SoC tree.

Port timing
~~~~~~~~~~~

Every port goes to or comes from a register inside the block, and no path runs
from an input pin to an output pin. The outside share of each functional-mode
path is the budget below. Input minimum delays are 0, so an input may change right
after the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share of the cycle
   * - ``req_*``
     - ``core_clk``
     - 722 ps in and out
   * - ``rd_*``
     - ``core_clk``
     - 500 ps out
   * - ``sk_*``
     - ``core_clk``
     - 450 ps in and out
   * - ``axi_*``
     - ``core_clk``
     - 555 ps in and out
   * - ``ahb_*``
     - ``fabric_clk``
     - 1250 ps in and out
   * - ``scan_*``
     - both
     - 40% of the period in and out

The delivered SDC is in picoseconds and femtofarads, as the kit's libraries are.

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
the weights move, disable the block, pulse ``core_rst_n`` to empty the directory
and enable it again. Note that this also clears the counters.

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

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``core_clk`` (at the centre), ``core_rst_n``, sketch link, request and
       stall port, read data
   * - north
     - AXI4 read master
   * - west
     - ``fabric_clk``, ``fabric_rst_n``, AHB-Lite slave, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``

West-edge pins lie within the south band (the lowest 30 um of the edge), because
the horizontal layers over the slices belong to the slices and to the power grid.
Exact pin positions and layers are those of the hand-off LEF. The final revision
keeps every pin, and its sign-off holds ports, pins, pin order and outline to the
base revision's routed database.

Hand-off views
--------------

The Makefile builds these views for each level (``ewc_slice``, ``ewc_top`` and
``ewc_top_final``) under ``build/``, one folder a level. They are not kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - layout for the chip assembly
   * - LEF
     - abstract for placement and routing of the SoC
   * - Liberty, slow, typical and fast
     - timing of the macro at each corner
   * - Verilog netlist
     - gate-level simulation and equivalence, scan inserted
   * - SPEF
     - parasitics of the routed macro
   * - SDC
     - the block's own constraints in each mode, ``func`` and ``shift``

The slices' views are delivered too, because the top's views are built on them.
Timing views of both levels rest on typical-only SRAM models with a 10% derate,
so the SRAM paths in them are estimates.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, brought out on M9. Static IR
drop was budgeted for a flip-chip bump array over the block, with each rail's
bumps 50 um apart and a 16 um pad on the M9 straps. If your bump map over the
block is sparser than that, the block's drop analysis does not hold for it and
must be run again with your bumps. The SRAMs are counted active at all times for
this analysis: 18 mW a slice and 144 mW for the block. Logic power comes from the
sustained workload run and is recorded in the runs record.

Scan
----

The block has 25 chains, assigned as *Toubkal-EWC interface*, section "Scan",
lists them. In scan shift drive both clocks at 100 MHz and hold ``scan_en`` and
``scan_mode`` high. Every clock gate is then open. The chains are stitched during
layout, so their order and length come with the netlist of each revision.

What else you should know
-------------------------

* The number of multiply lanes a slice (``LANES``) is fixed when the block is
  built. It sets the sketch interval and the prefetch latency (see
  *Toubkal-EWC specification*, section "Sizing parameter"), and the built value
  is recorded in the runs record.
* Figures that rest on the SRAMs, in timing and power alike, are estimates
  because the kit's SRAMs have only a typical view.
* The final revision is a drop-in replacement for the base revision. It adds
  COMMIT and a misprediction counter, and changes only the top.
