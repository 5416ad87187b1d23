.. ----------------------------------------------------------------------------
.. synthesis-1.rst
.. First synthesis of both levels and the lane count
.. ----------------------------------------------------------------------------

=====================================
synthesis-1: Cell Counts and LANES
=====================================

Both levels were synthesized at full size with the flow's settings
(``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``, slow and fast corners), the
top with the partition as a black box. The flow's cell counts exclude the
ABC buffers, which the floorplan stage removes, and the ties.

The counts are given in the table below. The partition came to 14,553 logic
cells, close to the 15,000 planned, so nothing was changed there. The top's
own count grows by about 1,540 cells a lane.

============ ======= =========== ======= ===========
Level        LANES   Logic cells Flops   Clock gates
============ ======= =========== ======= ===========
partition    n/a     14,553      2,325   5
top          6       19,157      n/a     n/a
top          8       22,014      5,234   44
top          10      25,330      n/a     n/a
============ ======= =========== ======= ===========

Every lane count from 6 to 10 leaves the top above the 15,000 planned, and 6
is nearest, so ``LANES`` was set to 6. The model's throughput run gives 95.0%
of a step per lane per cycle at 6 lanes with queues of 8, against the 75%
required, so throughput did not constrain the choice. The partition's queue
depth stays at 8, because a depth of 4 lost up to a fifth of the step rate to
the credit loop in the same run.

The top is about 28% over its planned size at 6 lanes. Most of it is the
segment setup's 17-stage slope divider (about 3,600 cells, 1,557 flops, which
carry the segment's other fields alongside the quotient) and, after
``top-place-1``, the two-word buffers between lanes and crossbar. Neither is
padding, and no function was cut to shrink the count. The divider could
retire two quotient bits a stage, which would save about 575 flops; that has
not been tried, because its slack before placement (3.6 ns) leaves no clear
margin for wires.
