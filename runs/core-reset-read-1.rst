.. ----------------------------------------------------------------------------
.. core-reset-read-1.rst
.. Control read acknowledged across a core reset
.. ----------------------------------------------------------------------------

=======================================================
core-reset-read-1: Control Read Across a Core Reset
=======================================================

Before commit ``86d900b`` the read-data holding register of ``rast_regs``
was clocked by the configuration gate, which is open while the core is in
reset, so every ``clk`` edge of the reset loaded it with the register's
reset-state value. A read whose acknowledge was already on its way then
rose during the reset with that value instead of the one read. The bench
could not see it, because ``core_reset`` puts only a write in flight, whose
read data is 0 either way. The bench run ``core_reset_read`` was added at
commit ``5b3a420`` to cover it.

1. Sweep
========

Each point sets a register to a value other than its reset value and reads
it, with ``rst_n`` asserted at a swept time after ``ctrl_req`` rises. The
points are 2.5 ns apart, from 1.3 to 188.8 ns, 76 in all. The register
changes at every point (``PERSIST`` 0xE0, ``GAIN`` 0xA, ``CONTROL`` 0x2,
``STATUS`` 0 at rest and ``SAMPLES`` 3), so each is read at 15 or 16
points. The ``ctrl_clk`` phase against ``clk`` steps through 7 values and
the reset lasts 10 to 90 ns. The outcomes that the Interface
Specification, section 7.3, allows are given in the table below, with the
points that fell in each on main's RTL.

================= =============================================== =========================
rst_n after req   Allowed                                         Seen on main (points)
================= =============================================== =========================
1.3 to 18.8 ns    acknowledged after the clear, reset value       after the clear (8)
21.3 to 58.8 ns   before the clear ends with the value from       after the clear (16)
                  before the reset, or after it with the reset
                  value
61.3 to 158.8 ns  as above                                        in reset or clear (40)
161.3 to 188.8 ns as above (acknowledged before the reset)        before the reset (12)
================= =============================================== =========================

The first row is fixed because the host raises ``ctrl_req`` on a falling
edge of ``ctrl_clk`` and the port takes it on the next rising edge, 20 ns
later, so no access can precede the reset. Anything else fails, and so
does a ``STATUS`` read other than 0. Each point ends with a read of the
same register after the clear. On main's RTL ``ctrl_ack`` rises 140 ns
after ``ctrl_req``, and the bench sees it 20 ns later.

2. Results
==========

The RTL before the fix was the ``rast_regs.sv`` of ``db04be9``, swapped
into a scratch build of the bench for the simulation only. The builds and runs
used sign-off's Verilator command line. The results are given in the
table below.

=========================== ======== ============== ======================== ======
RTL                         LANES    Verilator seed Result                   Wall
=========================== ======== ============== ======================== ======
``db04be9`` ``rast_regs``   6, 10    1, 2, 3        BENCH FAIL, 30 errors    2 s
``86d900b`` (main)          6, 10    1, 2, 3        BENCH PASS               2 s
=========================== ======== ============== ======================== ======

That RTL fails at every point from 61.3 to 133.8 ns, 6 for each register,
with the same lines at both lane counts and all three seeds:

::

    ERROR 278529.4 ns, cycle 27853: read of register 4 with rst_n 61.3 ns after ctrl_req,
        acknowledged in reset or clear, reads 0x00000000, expected 0x00000003 from before the reset
    ERROR 289615.8 ns, cycle 28962: read of register 2 with rst_n 63.8 ns after ctrl_req,
        acknowledged in reset or clear, reads 0x000000ff, expected 0x000000e0 from before the reset
    ERROR 300702.3 ns, cycle 30070: read of register 1 with rst_n 66.3 ns after ctrl_req,
        acknowledged in reset or clear, reads 0x00000001, expected 0x0000000a from before the reset
    ERROR 311788.6 ns, cycle 31179: read of register 0 with rst_n 68.8 ns after ctrl_req,
        acknowledged in reset or clear, reads 0x00000007, expected 0x00000002 from before the reset
    ERROR 322917.2 ns, cycle 32292: read of register 3 with rst_n 71.3 ns after ctrl_req,
        acknowledged in reset or clear, reads 0x00000005, expected 0x00000000 from before the reset
    BENCH FAIL core_reset_read: 30 errors, first: read of register 4 with rst_n 61.3 ns after ...

The other 10 reads acknowledged in reset or clear passed on it. At 136.3
and 138.8 ns no ``clk`` edge falls between ``rst_n`` and the
``ctrl_clk`` edge that captures ``ctrl_rdata``, and from 141.3 ns the data
was captured before the reset. The sign-off run of the bench at
``5b3a420`` (``signoff run signoff/rast_top.toml --only lock,design,bench``)
passed every run, ``core_reset_read`` in 85,432 cycles and 1.9 s:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 22 s
    SIGNOFF PARTIAL rast_top (not signed off): 3 passed; not run: coverage, mutants, ...

3. What Was Not Run
===================

The bench draws its traffic from fixed seeds, so the Verilator seed
changes only the unknown initial values. The bench's ``ID`` check holds 6
lanes and the top's default is 6, so the 10-lane runs used a scratch copy
of ``rast_top.sv`` with ``LANES`` at 10, and only ``core_reset_read`` was
run on it. Coverage, mutants, gate-level simulation and the crossing check
were not run, and neither was Icarus Verilog. The specification allows a
late acknowledge but does not require one, so the run prints the count of
reads in each outcome and does not fail when none is acknowledged in reset.
