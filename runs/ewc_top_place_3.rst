Top placement after re-pipelining the tile control
==================================================

Run ``ewc_top_place_1`` failed on the demand request's tag register reaching the
fill engine's address-issue register across the die, with the allocation, the
victim check and the directory update all in one cycle. The tile control was
re-pipelined so that every signal between the south band and the north band
leaves a register on one side and enters one on the other: the allocation loads
an issue register (ID, slot, address) in the south band, the fill engine loads its
address register from it, and the fill engine's reports (address taken, burst
written) are registered once more on the south side. The victim search, the
release of a waiting READ, the allocator's candidate and the counters were made
shallower. The top was then run twice with ``make top-place THREADS=4`` on the
slice views in ``build/ewc_slice/final`` as rebuilt at the time (32 lanes). Clocks
are ideal, timing is at SS with 5% OCV, and every slack is an estimate.

Run 2 (commit ``6ac6f7c``)
--------------------------

The tile control paths of run 1 became shorter, but the worst slack got worse::

    paths: input registers to compare         slack   -273.6 ps  levels 25  cells  1307.0 ps
    paths: column to output registers         slack    -65.9 ps  levels 15  cells  1112.1 ps
    report: setup_wns -1132.2

The worst path ran from the merge's input registers in the south band to its
first-level registers, which global placement had put in the north band, through
about 500 ps of wire buffers. The allocator's new issue register was placed in
the north band as well, so the allocation crossed the die again. The floorplan
had fixed only the old address-issue registers, which this revision no longer
has, and that step was removed for this run.

Run 3 (commit ``984ba72``)
--------------------------

The issue register, the south-side report registers and the merge's level and
prediction registers (708 in all) are fixed at the centre of the south band. The
counters' upper half takes its carry as a clock-gate enable, because synthesis had
folded the carry back into a 32-bit ripple.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ewc_top_place_1``
     - run 2
     - run 3
   * - top cells after synthesis
     - 38,543
     - 44,392
     - 44,658
   * - top cells after placement
     - 49,725
     - 53,671
     - 54,092
   * - setup WNS, functional mode (ps)
     - -443.7
     - -1132.2
     - -583.3
   * - setup TNS, functional mode (ps)
     - not read
     - -484,012
     - -347,529
   * - failing endpoints
     - not read
     - 2,867
     - 1,570
   * - hold WNS, functional mode (ps)
     - not read
     - +11.6
     - +11.5
   * - setup WNS, shift mode (ps)
     - +878.3
     - +921.6
     - +929.6

The merge now fails by 276 ps and the read return meets timing. The worst paths
all start at a directory state register and end at another one: the held
victim's check reduces the 64 slots' state, the allocation decision fans back out
to the 64 slots, and the slots are spread over about 250 um of the south band's
width::

     2    2.2   38.8   65.0   65.0 v u_tile_control.u_directory.g_slot[53].valid_q/QN
     1   26.7   25.1  109.9  233.6 v wire24390/Y (BUFx16f_ASAP7_75t_L)
     1   27.1   26.3  101.5  490.0 ^ wire23877/Y (BUFx16f_ASAP7_75t_L)
     1   28.0   25.4  111.4 1259.4 v wire23826/Y (BUFx16f_ASAP7_75t_L)
     1   31.8   27.1   97.4 1511.0 ^ wire23743/Y (BUFx16f_ASAP7_75t_L)
                            1638.2   data arrival time
                            -583.3   slack (VIOLATED)

About 800 ps of the 1,638 ps is wire. The logic of that loop is about 15 levels.
The next fix is in the floorplan rather than the logic: keep the directory, the
victim search and the allocator in one region of about 100 um at the centre of the
south band. The slice's ``rd_valid`` register to the fill engine (-201 ps) is the
next crossing with logic at its far end. The merge levels need a second register
stage or faster compares, and the cycle for it can be taken from the sketch front
end, whose input register can drive the slice sketch bus directly.

Global routing was stopped in both runs after the timing summary was written, so
no overflow figure and no picture exist for them. The clock tree, routing and the
typical and fast corners were not run.
