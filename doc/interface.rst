Toubkal-EWC interface
=====================

This document describes what you see at the ports and registers of ``ewc_top`` in
the base revision. It is written so that you can verify the block from it. Cycle
numbers count ``core_clk`` periods. A request "in cycle 0" has ``req_valid`` high
during cycle 0 and is sampled at the rising edge that ends it (edge 1). An output
"in cycle n" is driven from a register that was loaded at edge n.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 900 MHz (1111 ps), enters at the centre of the south edge
   * - ``core_rst_n``
     - in
     - core domain reset, active low, asynchronous at the pin
   * - ``fabric_clk``
     - in
     - 400 MHz (2500 ps), asynchronous to ``core_clk``, west edge
   * - ``fabric_rst_n``
     - in
     - fabric domain reset, active low, asynchronous at the pin
   * - ``scan_en``, ``scan_mode``
     - in
     - both 0 in functional mode, both 1 in scan shift
   * - ``scan_in[24:0]``, ``scan_out[24:0]``
     - in, out
     - 25 scan chains (see `Scan`_)

Every register in the block has a synchronous reset or none. Each reset pin is
synchronized into both clock domains by two flip-flops, so a reset takes effect
two cycles of the receiving clock after the pin falls and ends two cycles after
it rises. In the core domain one more register stage follows the synchronizer,
so a core reset takes effect and ends three ``core_clk`` cycles after the pin.
Each reset must be held low for at least 20 ns, which is 18 ``core_clk`` cycles
and 8 ``fabric_clk`` cycles. Both clocks must run during a reset.

Sketch link (south)
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sk_valid``
     - in
     - a sketch is offered
   * - ``sk_layer[2:0]``
     - in
     - the layer whose experts are to be predicted
   * - ``sk_data[255:0]``
     - in
     - 32 signed INT8 values, value ``k`` in bits ``8k+7:8k``
   * - ``sk_ready``
     - out
     - the block takes the sketch in this cycle if ``sk_valid`` is high

A sketch is accepted in every cycle in which ``sk_valid`` and ``sk_ready`` are
both high. ``sk_ready`` comes from a register. It is high only while the core is
out of reset, the configuration copy is complete, ``CTRL.ENABLE`` and
``CTRL.PREDICT`` are both set and no gate-row write is waiting. The block accepts
at most one sketch every 256/``LANES`` cycles (16 at 16 lanes) and sustains that
rate while the conditions above hold. While no sketch is offered, ``sk_ready`` is
high in every other cycle, so an offered sketch may wait one cycle.

Scoring
~~~~~~~

Each of the 64 experts of a layer has a gate row of 32 signed INT8 weights. Expert
``e`` is held by slice ``e / 8`` at row ``layer * 8 + e % 8`` of its gate store.
The score of expert ``e`` is the signed sum over ``k`` of
``sketch[k] * weight[e][k]``, a 21-bit signed value that never overflows. The
prediction for the layer is the four experts with the highest scores, best first.
Equal scores are ordered by the lower expert number.

The result is visible in the ``PREDICTION`` register and acts on the directory
(`Prediction and prefetch`_).

Request and stall port (south)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - a request is sent in this cycle
   * - ``req_op[1:0]``
     - in
     - 0 READ, 1 COMMIT (reserved in the base revision), 2 and 3 reserved
   * - ``req_layer[2:0]``
     - in
     - layer of the tile
   * - ``req_data[23:0]``
     - in
     - READ: expert in bits 9:4, tile in bits 3:0, bits 23:10 ignored
   * - ``req_stall``
     - out
     - the cluster must wait, driven from a register

A tile is 1 KB of weights, returned as 32 beats of 256 bits. Each expert has 16
tiles in each of the 8 layers.

Request rule
~~~~~~~~~~~~

The cluster must obey these rules, and the block ignores a request sent in a
cycle in which ``req_stall`` is high.

* No request is sent in a cycle in which ``req_stall`` is high.
* After a request in cycle R, the next request is sent in cycle R + 32 or later.
* After a READ that stalled, the next request is also sent no earlier than 32
  cycles after the first cycle in which ``req_stall`` was low again.

The second rule does not bind two requests that both carry a reserved opcode.
Such a request may follow another in the next cycle, and each one that is sent
while ``req_stall`` is low counts once in ``RESERVED_OPS``. Between a request
with a reserved opcode and any other request the rule holds as written.

READ outcome
~~~~~~~~~~~~

For a READ in cycle 0:

* If the tile is held valid (a hit), ``req_stall`` stays low in cycle 3 and the
  32 beats leave in cycles 8 to 39 on ``rd_data`` with ``rd_valid`` high and
  ``rd_last`` high on the last beat.
* Otherwise (a miss, or a tile that is still filling), ``req_stall`` is high from
  cycle 3. A miss allocates a slot and issues a demand fetch. A READ of a filling
  tile fetches nothing and waits for that fill. When the tile has been written,
  ``req_stall`` falls in some cycle F and the beats leave in cycles F + 5 to
  F + 36.
* If the fill of the tile ends with an AXI error, ``req_stall`` falls in the same
  way and the 32 beats carry all-zero data (`AXI error`_).

The worst stall answer is therefore 3 cycles and a hit's first beat leaves 8
cycles after its request. Beats are returned in request order, one a cycle.

``req_stall`` is also high while the core is in reset, while the configuration
copy is incomplete, and while ``CTRL.ENABLE`` is clear. A READ accepted before
``req_stall`` rose for one of the last two reasons keeps its outcome, and its
beats are returned even while ``req_stall`` is high. A hit's beats leave in
cycles 8 to 39 and count in ``HITS``, although ``req_stall`` is high in cycle 3.
A stalled READ's beats leave in cycles F + 5 to F + 36, where F is the cycle in
which ``req_stall`` would have fallen.

A request with a reserved opcode is ignored. It raises no stall, sets
``STATUS.RESERVED_OP`` and counts in ``RESERVED_OPS``.

Read data (south)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rd_valid``
     - out
     - a beat is on ``rd_data``
   * - ``rd_last``
     - out
     - the last of the 32 beats of a tile
   * - ``rd_data[255:0]``
     - out
     - beat ``b`` holds bytes ``32b`` to ``32b + 31`` of the tile

``rd_data`` is zero in cycles in which ``rd_valid`` is low.

AXI4 read master (north)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - read address handshake
   * - ``axi_arid[3:0]``
     - out
     - 0 for a demand fetch, 1 to 4 for prefetches
   * - ``axi_araddr[39:0]``
     - out
     - ``WEIGHT_BASE + ((layer * 64 + expert) * 16 + tile) * 1024``, wrapping
       at 2^40
   * - ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``
     - out
     - constant 31, 5 and 1 (INCR): 32 beats of 32 bytes
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - read data handshake, ``axi_rready`` driven from a register
   * - ``axi_rid[3:0]``, ``axi_rdata[255:0]``, ``axi_rresp[1:0]``, ``axi_rlast``
     - in
     - read data

The AXI subordinate must be reset together with ``core_rst_n``. While the core is
in reset ``axi_arvalid`` and ``axi_rready`` are low.

``axi_arvalid`` stays high until ``axi_arready``, with the address held. At most
one demand fetch and at most four prefetches are outstanding, each under its own
ID, so the subordinate may return bursts in any order and may interleave their
beats. The beats of a burst are written to the slot in order. A burst is
outstanding from the cycle after its address is accepted (``axi_arvalid`` and
``axi_arready`` both high) until the cycle of its last beat, since AXI allows no
read data before the address handshake. A beat whose ID has no burst
outstanding is accepted, discarded, sets ``STATUS.ORPHAN_BEAT`` and counts in
``ORPHAN_BEATS``.

A demand fetch is presented ahead of every queued prefetch, but an address that
is already presented is never withdrawn. Queued means not yet allocated. Up to
three prefetch addresses allocated before the demand fetch, one presented and
two behind it, are presented first.

When a beat and a READ need the same slice in one cycle, the READ wins and the
beat waits, with ``axi_rready`` low if the block's two-entry buffer is full.

AXI error
~~~~~~~~~

A burst with any beat whose ``axi_rresp`` is not OKAY is taken whole. After its
last beat the slot becomes invalid with a use count of 0, ``STATUS.AXI_ERROR`` is
set and ``AXI_ERRORS`` counts once. A READ waiting for that tile is answered with
32 beats of zero data, and a later READ of the tile misses and fetches it again.
The slot stays in use, and so is never a victim, until those zero beats have
started.

Directory
---------

The block holds 64 slots of one tile each. Slot ``s`` lives in slice ``s / 8``
as its local slot ``s % 8``. Each slot has a state (invalid, filling or valid),
the tile's layer, expert and tile number, an 8-bit use count, a predicted flag and
an in-use count. No two slots ever hold the same tile in the filling or valid
state.

* Use count: rises by one, saturating at 255, each time a READ returns beats from
  the slot (a hit, or a stalled READ when its tile arrives). A new fill starts at
  0. All counts halve (rounded down) with every ``DECAY.TOKENS``-th accepted
  sketch, at edge 4 when that sketch is accepted in cycle 0. If a halving and an
  increment land at the same edge the count becomes ``count / 2 + 1``. A change
  of ``DECAY.TOKENS`` keeps the count of sketches since the last halving or core
  reset, and the next sketch that brings that count to the new value or above
  halves the counts. ``DECAY.TOKENS`` of 0 never halves, and sketches accepted
  while it is 0 are not counted.
* Predicted: set while the slot holds tile 0 of one of the four experts of the
  most recent prediction for its layer. At most 32 slots are predicted.
* In use: while the slot fills, and while a READ that hit it has not issued its
  last read to the slot store. That read leaves ``rd_data`` 5 cycles later, so
  a new fill of the slot never overtakes a beat still on its way out.

Replacement
~~~~~~~~~~~

A fill takes a victim slot. Invalid slots are taken first, lowest number first.
Otherwise the valid slot with the lowest use count is taken, ties to the lowest
slot number, among slots that are neither predicted nor in use. A demand fetch
that finds no such slot takes the predicted slot with the lowest use count that is
not in use. A prefetch that finds no victim is dropped and counts in
``PREFETCH_DROPS``.

The victim search runs all the time and takes four cycles over the 64 slots,
so it ranks use counts and states as they stood up to four cycles before an
allocation. The rule above holds exactly for slots whose count and state did not
change in those four cycles. A slot whose count or state changed in that window
may be taken instead of the slot that the rule names, even while an unchanged
invalid slot is free, but never a slot that is in use or, for a prefetch,
predicted.

Allocation looks the tile up again in the cycle it takes the victim, including
allocations made in earlier cycles. A prefetch whose tile is by then filling or
valid is cancelled without a count. A demand fetch whose tile is by then filling
or valid fetches nothing, and its READ is served from that slot once it is
valid.

Prediction and prefetch
~~~~~~~~~~~~~~~~~~~~~~~

When a sketch for layer L is accepted in cycle 0, the prediction for layer L
lands at edge 256 / ``LANES`` + 12 (edge 20 at 32 lanes, 44 at 8 lanes). At that
edge it replaces the previous prediction for layer L, which moves the predicted
flags, it is written to ``PREDICTION``, and each of the four experts whose tile 0
of layer L is neither filling nor valid gets a prefetch queued, best-ranked
expert first. A newer prediction for layer L removes every
prefetch of layer L that is still queued and counts each in
``PREFETCH_REPLACED``.

A queued prefetch issues its address as soon as fewer than four prefetches are
outstanding and no demand fetch is waiting. A prefetch ID is free again once its
burst's last beat is accepted, even while that beat waits for its slot, so a
prefetch that waits only for an ID presents its address in the fifth cycle after
that handshake.

The first read address for a prediction that needs a fetch is due at most 32
cycles after its sketch was accepted at 16 lanes, and 256 / ``LANES`` + 16
cycles at other lane counts (24 at 32 lanes). The block meets this while fewer
than four prefetches are outstanding and no demand fetch is waiting, and misses
it otherwise. A READ that hits the slot about to be taken as the prefetch's
victim keeps it, and the prefetch takes the next slot that the replacement rule
names, within the same bound.
Under a sustained stream of predictions that all miss, the AXI
read channel carries one tile every 32 cycles against a sketch every 256 /
``LANES`` cycles, so prefetches wait in the queue, and a prediction can be
replaced before any of its prefetches issues. *Toubkal-EWC integration notes*,
section "Known misses", gives the measured figures. The order in which queued
prefetches of different layers issue is free.

Requests that meet on one tile or slot
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A READ of a tile whose demand fetch or prefetch is in flight
     - answered as a miss, fetches nothing, its beats leave after the fill
   * - A prefetch of a tile that a demand fetch allocated after the prediction's
       lookup
     - the prefetch is cancelled at allocation
   * - A demand fetch of a tile that a prefetch allocated after the request's
       lookup
     - the READ waits for that fill
   * - A READ that hits the slot chosen as victim in the same cycle
     - the allocation is rejected and retried with a new victim, the READ hits
   * - A fill beat and a READ for one slice in one cycle
     - the READ goes first, the beat waits
   * - A halving and a use-count increment in one cycle
     - the count becomes ``count / 2 + 1``
   * - An AHB-Lite access to a core-side register during a core reset
     - ERROR response
   * - A COMMIT in the base revision
     - ignored, no stall, ``STATUS.RESERVED_OP`` set

AHB-Lite slave (west, ``fabric_clk``)
-------------------------------------

The slave follows AHB-Lite. Only 32-bit accesses at word addresses are supported.
Fabric-side registers answer without wait states. A read of a core-side register
inserts wait states while the value crosses into the fabric domain, 3 to 7
``fabric_clk`` cycles depending on the clock phases (4 at 1111 ps and 2500 ps). An access to a core-side register while the core domain is
in reset, as seen from the fabric domain, gets a two-cycle ERROR response. Apart
from that case, a write to a read-only register is ignored and answered OKAY
without wait states. An address that is not in the map reads as 0 and ignores
writes. While the fabric domain is in reset ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY and no transfer is taken.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - fabric
     - RO
     - 0x45574331
     - block identifier
   * - 0x004
     - CTRL
     - fabric
     - RW
     - 0
     - bit 0 ENABLE (serve requests), bit 1 PREDICT (accept sketches)
   * - 0x008
     - DECAY
     - fabric
     - RW
     - 0
     - bits 15:0 TOKENS, accepted sketches between halvings
   * - 0x00C
     - WEIGHT_BASE_LO
     - fabric
     - RW
     - 0
     - bits 31:10 of the weight base address, bits 9:0 read 0
   * - 0x010
     - WEIGHT_BASE_HI
     - fabric
     - RW
     - 0
     - bits 7:0 are address bits 39:32
   * - 0x014
     - GATE_ROW
     - fabric
     - RW
     - 0
     - bits 5:0 row, bits 10:8 slice; a write starts a gate-row write
   * - 0x018
     - GATE_STATUS
     - fabric
     - RO
     - 0
     - bit 0 BUSY, a gate-row write is waiting
   * - 0x020 to 0x03C
     - GATE_DATA0 to GATE_DATA7
     - fabric
     - RW
     - 0
     - word w holds bits 32w+31:32w of the gate row, and weight k of the row
       is in bits 8k+7:8k, as in ``sk_data``
   * - 0x100
     - STATUS
     - core
     - RO
     - 0
     - bit 0 READY, bit 1 RESERVED_OP, bit 2 AXI_ERROR, bit 3 ORPHAN_BEAT;
       bits 1 to 3 are sticky and clear when read
   * - 0x104
     - TOKENS
     - core
     - RO
     - 0
     - sketches accepted
   * - 0x108
     - READS
     - core
     - RO
     - 0
     - READ requests accepted
   * - 0x10C
     - HITS
     - core
     - RO
     - 0
     - READs answered without a stall
   * - 0x110
     - DEMAND_FETCHES
     - core
     - RO
     - 0
     - demand fetch addresses issued
   * - 0x114
     - PREFETCHES
     - core
     - RO
     - 0
     - prefetch addresses issued
   * - 0x118
     - PREFETCH_DROPS
     - core
     - RO
     - 0
     - prefetches dropped for want of a victim
   * - 0x11C
     - PREFETCH_REPLACED
     - core
     - RO
     - 0
     - queued prefetches removed by a newer prediction
   * - 0x120
     - AXI_ERRORS
     - core
     - RO
     - 0
     - bursts that carried an error response
   * - 0x124
     - ORPHAN_BEATS
     - core
     - RO
     - 0
     - beats discarded for an ID with no burst outstanding
   * - 0x128
     - RESERVED_OPS
     - core
     - RO
     - 0
     - requests with a reserved opcode
   * - 0x12C
     - PREDICTION
     - core
     - RO
     - 0
     - bits 5:0 first expert, 11:6 second, 17:12 third, 23:18 fourth,
       26:24 layer of the most recent prediction

Bits outside the listed fields read 0 and ignore writes. Counters are 32 bits
wide and wrap. ``STATUS.READY`` is set while the core has a complete
configuration copy with ``CTRL.ENABLE`` set.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works from its own copy of CTRL, DECAY and WEIGHT_BASE. The fabric side
sends the whole set after every write to one of these registers, and once after
either domain leaves reset. The core's copy is marked incomplete while the core or
the fabric domain is in reset, and complete when the next whole set arrives. A
fetch address is formed from the copy of WEIGHT_BASE at the fetch's allocation.
A later change does not move an address already allocated, and no change of
WEIGHT_BASE invalidates tiles that are already held.

Gate-row write
~~~~~~~~~~~~~~

Write GATE_DATA0 to GATE_DATA7, then GATE_ROW. The row is written into the gate
store of the named slice while ``sk_ready`` is held low between two sketches. A
write to GATE_ROW while GATE_STATUS.BUSY is set gets wait states until the
previous write has finished. A gate-row write that is waiting when either domain
enters reset is discarded, and so is a write to GATE_ROW while the core is in
reset as seen from the fabric domain. Gate rows are kept across a reset of either domain.

A gate-row write holds off the next sketch by at most 256 / ``LANES`` + 4 cycles
beyond the sketch interval, so after a sketch accepted in cycle 0 ``sk_ready``
is high again by cycle 2 x 256 / ``LANES`` + 4 (cycle 20 at 32 lanes). At 32
lanes a sketch can be accepted before the next gate-row write is taken. At fewer
lanes, gate-row writes that follow each other closely can hold off sketches for
as long as they continue.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` alone
     - The directory is emptied, all counts, counters, status bits, queues and
       outstanding bursts are cleared. ``req_stall`` is high, ``sk_ready``,
       ``rd_valid``, ``axi_arvalid`` and ``axi_rready`` are low. Core-side
       register accesses get ERROR. After the reset the fabric side sends the
       configuration again, and ``req_stall`` falls once it has arrived with
       ``CTRL.ENABLE`` set.
   * - ``fabric_rst_n`` alone
     - Fabric-side registers return to their reset values and a pending register
       access or gate-row write is abandoned. The core's configuration copy is
       marked incomplete, so ``req_stall`` rises and ``sk_ready`` falls. Fetches
       already allocated complete. After the reset the fabric side sends its
       configuration, with ``CTRL.ENABLE`` clear, so the block stays stalled
       until software enables it again. No fetch is allocated until a copy with
       ``CTRL.ENABLE`` set has arrived. Queued prefetches wait until then, and so
       does the demand fetch of a READ accepted before the reset that was not yet
       allocated. These fetches use the ``WEIGHT_BASE`` of that copy, so software
       must write ``WEIGHT_BASE`` before ``CTRL``. Every READ accepted before the
       reset completes.
   * - both
     - both of the above

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[2k]``, ``scan_in[2k+1]`` to ``scan_out[2k]``, ``scan_out[2k+1]``, k = 0 to 7
     - ``core_clk``
     - the flip-flops of slice k
   * - ``scan_in[23:16]`` to ``scan_out[23:16]``
     - ``core_clk``
     - the top's core-domain flip-flops
   * - ``scan_in[24]`` to ``scan_out[24]``
     - ``fabric_clk``
     - the top's fabric-domain flip-flops

No chain is longer than 1,200 flip-flops, mixes clock domains or ends on the first
stage of a synchronizer. In scan shift both clocks run at 100 MHz with
``scan_en`` and ``scan_mode`` high, and every clock gate is open.

Final revision: route commit
----------------------------

The final revision is the base revision with the COMMIT request added. Every
port, every timing and every rule above holds in it unless this section says
otherwise. A cluster that never sends a COMMIT sees exactly the base revision,
except that the register at 0x130 reads as ``MISPREDICTIONS`` instead of 0.

A COMMIT tells the block which four experts the router actually chose for a
layer. The block then drops the prefetches that it started for other experts
of that layer, frees their slots, counts how many of the four it had not
predicted, and from then on lets use counts rise only for committed experts.

COMMIT request
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Value for a COMMIT
   * - ``req_valid``
     - 1
   * - ``req_op[1:0]``
     - 1
   * - ``req_layer[2:0]``
     - the layer whose experts are committed
   * - ``req_data[23:0]``
     - four experts of 6 bits, bits 5:0, 11:6, 17:12 and 23:18

The order of the four experts carries no meaning. The cluster should send four
different experts. If it repeats one, every field still counts on its own in
``MISPREDICTIONS``.

A COMMIT is a request under `Request rule`_. It is taken only in a cycle in
which ``req_stall`` is low, the next request follows it no earlier than 32
cycles later, and it must not be sent while a READ is stalled. A COMMIT sent
while ``req_stall`` is high is ignored like any other request in that cycle.
It changes nothing and counts nowhere, so you must send it again once the
stall has fallen. A COMMIT never raises ``req_stall`` and returns no beats.
Opcodes 2 and 3 stay reserved.

The block carries no token number, so it pairs a COMMIT with the prediction of
its layer that has landed by edge 2 (see `Timing`_). You must therefore send the
COMMIT of layer L for a token before ``sk_valid`` rises for the sketch of layer L
of any later token. If you break this order, the COMMIT is counted against the
later token's prediction and drops that prediction's prefetches for experts off
the list. Slots, AXI IDs and data stay correct, but the later token's READs of
those experts miss.

Timing
~~~~~~

For a COMMIT of layer L in cycle 0:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - What you can see after it
   * - 2
     - The list is the latest COMMIT of layer L. A READ of layer L that is
       compared from here on raises use counts by this list.
   * - 3
     - Queued prefetches of layer L for experts off the list are removed.
       No prefetch address for such a tile is allocated from here on, unless a
       prediction queues it again.
   * - 4
     - The slots of dropped prefetches are invalid, with use count 0 and the
       predicted flag clear. Every such slot is taken ahead of any valid slot
       by the allocations that follow, while it stays invalid. Beats of
       dropped bursts that leave the block's register slice from here on are
       discarded.
       ``MISPREDICTIONS`` holds the new value.
   * - 5
     - An expert whose prefetch was dropped is queued again when a prediction
       of layer L that landed at edge 3 or 4 names it.

The COMMIT is judged against the state of the block at edge 2. A prediction
lands at one edge, at which ``PREDICTION`` is written, the predicted flags move
and its misses are queued. A prediction of layer L that has landed by edge 2 is
the one that the COMMIT is counted against. A prediction that lands at edge 3 or
later is handled after the COMMIT. It replaces the predicted flags and queues
prefetches for its own experts whose tile 0 is not held, experts off the list
included, and it is not counted against the COMMIT. One that lands at edge 3 or
4 has looked its experts up while a dropped prefetch's slot was still filling,
which is why the block queues such an expert again at edge 5.

A prediction that lands at edge 3 replaces every queued prefetch of layer L
before the COMMIT removes any, so each of them counts in ``PREFETCH_REPLACED``.
One that lands at edge 4 or later finds the entries off the list already
removed, and counts only those that are left.

What is dropped
~~~~~~~~~~~~~~~

A prefetch of layer L is dropped by a COMMIT of layer L when its expert is not
on the list and it is queued at edge 3 or allocated at or before edge 3, unless
its tile has become valid by edge 3. Demand fetches are never dropped. The
request rule leaves no READ waiting while a COMMIT is taken, so no READ holds a
dropped slot (its in-use count is 0). The slot is still filling, which
`Directory`_ counts as in use.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Prefetch at the COMMIT
     - Outcome
   * - queued, no slot yet
     - removed from the queue, no address is issued, counted in no register
   * - allocated, address presented and not yet accepted
     - the slot is freed, the address stays presented until it is accepted (an
       address is never withdrawn) and counts in ``PREFETCHES``, and every beat
       of the burst is discarded
   * - allocated, address not yet presented
     - the slot is freed, the address is still presented in its turn, ahead of
       any demand fetch allocated after it, and counts in ``PREFETCHES``, and
       every beat of the burst is discarded
   * - address accepted, beats arriving
     - the slot is freed, the remaining beats are accepted with the usual
       ``axi_rready`` and discarded
   * - every beat accepted, tile not yet valid
     - the slot is freed and the tile is not kept, although its beats may all
       have been written
   * - tile valid
     - not affected, the slot stays valid

A tile whose last beat is accepted in cycle c becomes valid at edge c + 5 at
the earliest, and later when a READ of the same slice holds its beats back (see
`AXI4 read master (north)`_). For a prefetch whose last beat is accepted in
cycle -1 or later, the tile is therefore always dropped. No earlier cycle makes
it certain to be kept, because hits one tile time apart can keep the slice's
port busy and hold the beats back without limit. A READ of the tile after edge 4
shows which happened: a hit if it was kept, a miss with a demand fetch if it was
dropped.

Beats of a dropped burst
~~~~~~~~~~~~~~~~~~~~~~~~

The burst of a dropped prefetch stays outstanding on AXI until its last beat.
Its beats are accepted like those of any burst and are never written into a
slot that turns valid with them. A beat accepted in cycle 2 or earlier may have
left the block's register slice before edge 4 and may still be written into the
freed slot. Every later
fill of that slot writes all 32 rows after it, so no read can see it. Beats of a
dropped burst are not orphan beats and do not count in ``ORPHAN_BEATS`` or set
``STATUS.ORPHAN_BEAT``.

An error response in a dropped burst can set ``STATUS.AXI_ERROR`` and count in
``AXI_ERRORS`` only when the burst's last beat is accepted in cycle 2 or
earlier, and then either outcome is allowed. For a last beat accepted in cycle
3 or later it never does.

The ID of a dropped burst stays busy until its last beat. It is not presented on
``axi_arid`` again before the cycle after the handshake of that last beat, so the
subordinate never holds two bursts under one ID and no beat of the old burst can
be taken for the new one. A beat under that ID that arrives after the last beat
and before a new address is accepted is an orphan beat, as in the base
revision.

A READ of a dropped tile after edge 4 misses and issues a demand fetch under ID
0. Its burst may be outstanding while the beats of the dropped burst are still
arriving. The two never mix, because they use different IDs.

Use counts
~~~~~~~~~~

In the final revision a READ raises its slot's use count, at the moment given in
`Directory`_, only if its expert is on the latest COMMIT list of its layer.
While a layer has had no COMMIT since the core reset, every READ of that layer
raises the count as in the base revision. A READ takes this decision from the
list as it stands at the READ's edge 2, and keeps it while it waits. Halving is
unchanged, and so is the rule for a halving and an increment in one cycle.

Misprediction counter
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x130
     - MISPREDICTIONS
     - core
     - RO
     - 0
     - committed experts that the latest prediction of their layer did not
       name

Each COMMIT that is taken adds the number of its four expert fields that are
not among the four experts of the latest prediction of its layer at edge 2.
For a layer with no prediction since the core reset it adds 4. A COMMIT that
is ignored adds nothing.

The counter is 32 bits wide and wraps like the other counters. At most 4 are
added every 32 core cycles, so it wraps no sooner than 2^30 x 32 cycles, about
38 s at 900 MHz. Software that reads it at least that often can take
differences modulo 2^32.

A read returns the value that the counter held in the cycle in which the core
side copied it for the read. An increment that lands in that cycle appears in
the next read, and no increment is ever lost or seen in part.

Resets in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Effect on route commit
   * - ``core_rst_n`` alone
     - The COMMIT lists, the stored predictions, ``MISPREDICTIONS`` and every
       dropped burst are cleared, and the AXI subordinate is reset with the
       core. Every layer counts use as in the base revision until its next
       COMMIT.
   * - a COMMIT in the first cycle after a core reset ends
     - ``req_stall`` is still high, because the configuration copy has not
       arrived, so the COMMIT is ignored
   * - ``fabric_rst_n`` alone
     - The core keeps its COMMIT lists, predictions, dropped bursts and
       ``MISPREDICTIONS``. A COMMIT sent while ``req_stall`` is still low is
       taken and acted on in full. Once ``req_stall`` has risen, a COMMIT is
       ignored. Dropped bursts go on being discarded. ``MISPREDICTIONS`` can
       be read again, with its kept value, once the fabric side is out of
       reset.

Requests that meet in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A COMMIT while a READ waits on a prefetch of the same tile
     - ``req_stall`` is high, so the COMMIT is ignored. The READ is served when
       the prefetch completes.
   * - A COMMIT in the cycle in which a dropped prefetch's address is accepted
     - the burst is dropped, its beats are discarded
   * - A COMMIT in the cycle in which a prefetch's last beat is accepted
     - the prefetch is dropped, because its tile could be valid no earlier
       than edge 5
   * - An allocation in the COMMIT's cycles 0 to 2 of a prefetch off the list
     - the prefetch is dropped with the others
   * - A freed slot chosen again while its dropped burst is still arriving
     - the new fill is written only by its own burst, under another ID
   * - A dropped burst's last beat and the allocation of its ID in one cycle
     - the allocation cannot take the ID before the cycle after the last beat
   * - A prediction of layer L landing at edge 2 or earlier, or at edge 3 or
       later
     - counted against the COMMIT, or handled after it
   * - A prediction of layer L landing at edge 3 or 4 that names an expert
       whose prefetch is dropped
     - the expert is queued again at edge 5 and fetched again
   * - A prediction's predicted flag and the free of the same slot at edge 4
     - the slot is invalid and not predicted
   * - A COMMIT of layer L sent after the sketch of layer L for a later token,
       against the rule in `COMMIT request`_
     - counted against that later prediction, whose prefetches off the list
       are dropped
   * - Two COMMITs of one layer
     - the second replaces the list and drops by its own list; a burst that is
       already dropped stays dropped and is not dropped again
   * - An increment of ``MISPREDICTIONS`` in the cycle of a register read
     - the read returns the value before the increment
   * - A COMMIT in the base revision
     - ignored, no stall, ``STATUS.RESERVED_OP`` set (see `READ outcome`_)
