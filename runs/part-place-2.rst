.. ----------------------------------------------------------------------------
.. part-place-2.rst
.. Partition placement after the grant pipeline change
.. ----------------------------------------------------------------------------

===========================================
part-place-2: Registered Grants and Hold
===========================================

``part-place-1`` missed 10 ns by 2.10 ns on paths from the clear-done flag
through the sort's grant logic into the banks' issue registers. The read-out
of that database showed where the cycle went:

::

    0.832 ^ u_frame.part_clear_done/Q      (fanout buf_1 chain)
    4.161 v _14016_/Y (nand3_1)            hold_grants
    5.039 v fanout4420/X                   into the requests

The grant hold was formed from the clear flag, the frame request, the frame
state and the drain counter in the allocation cycle and then fanned into all
16 requests, so 5 ns had gone before the allocator began. After the grant,
buffer chains to the corner banks and the 4:1 select of the slot data took
the path to 11.45 ns.

Three changes were made in the RTL. The hold is a flip-flop loaded from the
next state of its terms. The grant and the slot it names are registered, and
the entry is read out of its slot on the way to the bank's issue register. A
grant registered on the edge that registers ``frm_start`` is held in the sort
and issues when the frame's hold ends, so the first frame op still issues at
``E + 1``. Port behaviour is unchanged, and all 11 testbench runs pass.

The figures before and after are given in the table below, from the flow's
report of the placed database at the slow corner.

============================ ============== ==============
Figure                       part-place-1   part-place-2
============================ ============== ==============
WNS (ns)                     -2.10          0.00
TNS (ns)                     -51.98         0.00
Worst slack, all groups (ns) -2.33          +0.42
Cells (synthesis, total)     16,737         14,917
Logic cells                  14,553         13,690
Flops                        2,325          2,482
Utilization                  52.7%          53%
============================ ============== ==============

The worst remaining path is the reset's recovery through the flow's reset
buffer tree (+0.42 ns), and the worst path in the clock group is
``upd_valid`` into ``part_busy`` (+1.50 ns). The root clock gate's enable has
+2.12 ns with ideal clocks. The gate's clock pin is about 2.6 ns earlier than
the mean register arrival once the tree is built, so that path is expected
near zero after the tree and has not been run. Updates now take one more
cycle from the partition's input to the bank, and the credit loop is
unchanged.
