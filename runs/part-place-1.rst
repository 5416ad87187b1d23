.. ----------------------------------------------------------------------------
.. part-place-1.rst
.. First placement of the partition at 10 ns
.. ----------------------------------------------------------------------------

=====================================
part-place-1: Partition Placement
=====================================

The partition was synthesized and placed with 8 threads in 6 minutes 38
seconds. Its core is 1,963.7 x 1,307.9 um, with a stem of 592 um and a central
channel of 537 um, and utilization after placement is 52.7%. The four SRAMs
form the planned 2 x 2 array, the north pair R0 and the south pair MX, and
the flops that take SRAM read data are placed in the first row past each
halo, 24.9 to 25.1 um from their pins. The scan chains are 582, 582, 582 and
579 flops long. The TopMetal1 straps cover 7.7% of the layer for VDD and 8.1%
for VSS.

After detailed placement the slow corner gave WNS -2.10 ns and TNS -51.98 ns
over 90 endpoints. The worst path ran from the partition's clear-done flag
through the sort's grant logic into a bank's issue register, about 20 logic
levels with chains of small buffers. The flag fans into every grant request,
and the allocator's request vectors were formed in the same cycle as the
grant.

A trial clock tree on this database, with the SDC read again after the tree
and timing repaired, reached WNS +0.025 ns with 192 hold buffers. The last
endpoint to close was the root clock gate's enable, because ``upd_valid`` and
``frm_start`` reach it from the ports and lose the tree's insertion delay from
their 5 ns budget. That run is not part of the make flow.

The early sign-off of the placed database gave SIGNOFF PARTIAL with nothing
failing: lock, sdc (22 items), constrained (19) and exceptions (3) passed.
