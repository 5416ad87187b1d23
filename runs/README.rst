.. ----------------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

=================
Lairg-RAST Runs
=================

Every run that decided something is listed in the table below, failed ones
too, with a record of its own. Timing is at the slow corner (1.08 V, 125 C)
with ideal clocks and placement parasitics, as the flow reports it after
detailed placement, unless the record says otherwise. Hold, overflow and DRC
are given only for runs that reached them. The top's overflow is that of a
trial global route of the placed database (5 rip-up iterations), and its hold
figure is on ideal clocks before any hold repair.

=========================== ========= ========== ========== ========== ====== ======== ===== ====================== ========
Run                         Level     Stage      WNS (ns)   TNS (ns)   Hold   Overflow DRC   Area                   Commit
=========================== ========= ========== ========== ========== ====== ======== ===== ====================== ========
``synthesis-1``             both      synthesis  n/a        n/a        n/a    n/a      n/a   top 22,014 logic cells 1cbeb0d
``top-place-1``             top       placement  -6.45      -1,697     n/a    n/a      n/a   5,761 x 2,899 um die   1cbeb0d
``part-place-1``            partition placement  -2.10      -51.98     n/a    n/a      n/a   52.7% of 1,964 x 1,308 8a6c0ad
``part-place-2``            partition placement  0.00       0.00       n/a    n/a      n/a   53% of 1,964 x 1,308   9e9103c
``part-route-1``            partition GDS        +0.035     0.00       +0.066 0        0     55.3% of 1,963 x 1,308 90163ae
``top-place-2`` run 1       top       placement  -6.72      -673.52    n/a    1,289    n/a   5,761 x 2,899 um die   414db14
``top-place-2`` run 2       top       placement  -3.85      -45.05     n/a    n/a      n/a   5,761 x 2,899 um die   414db14
``top-place-2`` run 3       top       placement  -2.79      -15.54     n/a    39,233   n/a   5,761 x 2,899 um die   414db14
``top-place-2`` run 5       top       placement  +0.34      0.00       -0.63  10,304   n/a   5,761 x 2,899 um die   713e8f9
``top-place-3`` run 6       top       placement  +0.12      0.00       -0.64  0        n/a   5,761 x 2,899 um die   713e8f9
``top-place-3`` run 7       top       placement  -0.23      -0.23      -0.64  0        n/a   5,761 x 2,899 um die   f1f934f
``part-route-2``            partition GDS        -0.0018    -0.0034    +0.069 0        0     55.3% of 1,963 x 1,308 785310f
``part-eco-1``              partition ECO        +0.273     0.00       +0.070 0        0     55.3% of 1,963 x 1,308 f39abe9
``top-route-1``             top       GDS        -0.727     -5.781     -0.160 0        n/r   5,756 x 2,892 um die   cdefeb0
``top-route-2`` routed      top       GDS        -1.187     n/a        -0.028 0        0     5,756 x 2,892 um die   e77a292
``top-route-2`` ECO         top       ECO        -0.394     -1.088     +0.021 0        32    5,756 x 2,892 um die   e77a292
``part-route-3``            partition ECO        +0.295     0.00       +0.082 0        0     54.3% of 1,974 x 1,327 036c793
``top-route-3`` routed      top       GDS        +0.549     n/a        -0.270 0        0     5,738 x 2,884 um die   6f6da4f
``top-eco-1`` eco_3         top       ECO        -0.110     -0.110     +0.018 0        n/r   5,738 x 2,884 um die   74daa8c
``top-eco-1`` eco           top       ECO        +0.086     0.00       +0.052 0        n/r   5,738 x 2,884 um die   74daa8c
``part-route-4`` trial      partition ECO        +0.355     0.00       +0.046 0        0     53.3% of 1,974 x 1,327 0387709
``part-route-4`` in flow    partition ECO        +0.355     0.00       +0.046 0        0     53.3% of 1,974 x 1,327 f8549b4
``top-route-4`` routed      top       GDS        -0.17      -0.17      -0.315 0        0     5,738 x 2,884 um die   f8549b4
``top-route-4`` eco_4       top       ECO        -0.138     -0.222     n/r    0        n/r   5,738 x 2,884 um die   6f31170
``top-route-4`` ECO         top       ECO        +0.190     0.00       +0.051 0        0     5,738 x 2,884 um die   6f31170
``top-route-4`` rebuild     top       GDS        +0.001     n/a        -0.208 0        0     5,738 x 2,884 um die   9dacab4
``top-route-5`` A, ECO 1    top       ECO        +0.213     0.00       +0.050 0        0     5,738 x 2,884 um die   0efdd0e
``top-route-5`` A, ECO      top       ECO        +0.213     0.00       +0.050 0        0     5,738 x 2,884 um die   77ef06d
``top-route-5`` B routed    top       GDS        -0.340     n/a        -0.221 0        0     5,738 x 2,884 um die   0efdd0e
``top-route-6`` C routed    top       GDS        -1.012     n/a        -0.224 0        0     5,738 x 2,884 um die   9244bb2
``top-route-6`` C ECO       top       ECO        +0.081     n/a        +0.055 0        n/r   5,738 x 2,884 um die   9244bb2
``top-route-6`` D routed    top       GDS        -0.299     n/a        -0.196 0        0     5,738 x 2,884 um die   8aadcf0
``top-route-6`` D ECO 1     top       ECO        +0.119     n/a        +0.051 0        0     5,738 x 2,884 um die   8aadcf0
``top-route-6`` D ECO 2     top       ECO        +0.119     n/a        +0.053 0        0     5,738 x 2,884 um die   e92399e
``top-route-6`` D ECO 3     top       ECO        +0.056     n/a        +0.052 0        0     5,738 x 2,884 um die   626ce09
``top-route-7`` F groute    top       groute     n/r        n/r        n/r    0        n/r   5,738 x 2,884 um die   5bcf778
``top-route-7`` G routed    top       GDS        -0.035     n/a        -0.264 0        0     5,738 x 2,884 um die   18ff3b1
``top-route-7`` G ECO       top       ECO        +0.272     0.00       +0.049 0        0     5,738 x 2,884 um die   18ff3b1
``top-route-7`` H ECO       top       ECO        +0.262     0.00       +0.049 0        0     5,738 x 2,884 um die   220f531
``top-route-8`` I partition partition ECO        +0.355     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  d827680
``top-route-8`` I routed    top       GDS        -0.022     n/a        -0.277 0        0     5,738 x 2,884 um die   d827680
``top-route-8`` I ECO       top       ECO        +0.229     0.00       +0.051 0        0     5,738 x 2,884 um die   d827680
``top-route-8`` J routed    top       GDS        -0.022     n/a        -0.277 0        0     5,738 x 2,884 um die   d827680
``release-1`` K partition   partition ECO        +0.355     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  26a0d82
``release-1`` K ECO         top       ECO        +0.229     0.00       +0.051 0        0     5,738 x 2,884 um die   26a0d82
``scan-enable-1`` partition partition shift STA  +16.355    0.00       +0.046 n/a      n/a   53.3% of 1,974 x 1,327  4a57cef
``scan-enable-1`` top       top       shift STA  +1.602     0.00       +0.051 n/a      n/a   5,738 x 2,884 um die   4a57cef
``top-route-9`` L partition partition ECO        +0.348     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  8d91035
``top-route-9`` L ECO       top       ECO        -1.217     n/r        n/r    n/r      n/r   5,738 x 2,884 um die   8d91035
``top-route-9`` M routed    top       GDS        -0.31      -0.31      n/r    0        0     5,738 x 2,884 um die   1113fec
``top-route-9`` M ECO       top       ECO        +0.061     0.00       +0.055 0        n/r   5,738 x 2,884 um die   1113fec
``top-route-9`` N ECO       top       ECO        +0.193     0.00       +0.053 0        n/r   5,738 x 2,884 um die   1113fec
``release-1.1`` O partition partition ECO        +0.348     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  23cfc42
``release-1.1`` O routed    top       GDS        -0.23      -0.31      n/r    0        0     5,738 x 2,884 um die   23cfc42
``release-1.1`` O ECO 1     top       ECO        -1.20      n/r        n/r    n/r      n/r   5,738 x 2,884 um die   5e9b715
``release-1.1`` O ECO 2     top       ECO        -0.337     n/r        n/r    n/r      n/r   5,738 x 2,884 um die   d761fc0
``release-1.1`` O ECO 3     top       ECO        -0.140     n/r        n/r    n/r      n/r   5,738 x 2,884 um die   d948458
``release-1.1`` O ECO       top       ECO        +0.265     0.00       +0.062 0        0     5,738 x 2,884 um die   23cfc42
``release-1.1`` P partition partition ECO        +0.348     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  08f3816
``release-1.1`` P ECO       top       ECO        +0.265     0.00       +0.062 0        0     5,738 x 2,884 um die   08f3816
``release-1.2`` Q ECO try 1 top       ECO        n/r        n/r        n/r    n/r      n/r   5,738 x 2,884 um die   n/c
``release-1.2`` Q ECO try 2 top       ECO        +0.255     n/r        +0.052 0        0     5,738 x 2,884 um die   n/c
``release-1.2`` Q ECO       top       ECO        +0.266     0.00       +0.061 0        0     5,738 x 2,884 um die   7555970
``release-1.2`` R partition partition ECO        +0.348     0.00       +0.046 0        0     53.3% of 1,974 x 1,327  4438810
``release-1.2`` R ECO       top       ECO        +0.266     0.00       +0.061 0        0     5,738 x 2,884 um die   4438810
=========================== ========= ========== ========== ========== ====== ======== ===== ====================== ========

The figures of ``part-route-1``, ``part-route-2`` and ``part-eco-1`` are
those of the whole sign-off run on each database (extracted, every mode and
corner, worst of each).
The figures of ``top-route-1`` are those of its whole sign-off run, whose
DRC had not reported (n/r) when the record was written. Its global route
failed twice before it passed, and its record gives both failures.
The figures of the routed ``top-route-2`` are the ECO script's own, on the
same extraction as sign-off before any edit, with the router's DRC count.
Those of its ECO come from the ECO variant's whole sign-off run, whose DRC
count is 32 supply tap pin shapes off the drawing grid.
The top's WNS and TNS in ``top-place-1`` count only its own paths, because
the partition view it used put the whole partition clock tree into every
boundary arc.
The figures of ``part-route-3`` are those of the ECO variant's whole
sign-off run. Those of the routed ``top-route-3`` are the flow's own setup
figure on nominal parasitics and the hold figure of the base variant's
whole sign-off run; its detailed route and antenna check ended clean.
The figures of ``top-eco-1`` are those of the sign-off runs of its third
pass, stopped before its DRC had reported (n/r), and of its last pass.
``part-route-4`` is a trial of two settings that are not in the flow of
its commit; its figures are those of its ECO variant's whole sign-off run.
Its second row is the same partition built under make from an empty build
folder once the settings were in the flow, with its recorded sign-off run.
The figures of the routed ``top-route-4`` are the flow's own setup figure
on nominal parasitics and the ECO script's hold figure on the extraction of
its first pass; those of its ECO come from the ECO variant's whole sign-off
run, which times the partitions through views without wire delay (its
record, section 6). Its ``eco_4`` row is the sign-off run of the fourth
ECO pass, stopped after its timing checks (n/r), which called for the fifth
pass. The rebuild row is the top built again on the corrected views, with
the ECO script's figures on the extraction of its first pass; its ECO had
not finished (record, section 7).
The ``top-route-5`` rows are two builds of the same scripts. Build A is the
rebuild above, taken over from its second build folder up to the routed
GDS; its first ECO row is the sign-off run that failed on one pin's
capacitance (300.7 fF against 300), and its second the sign-off run of the
ECO with the capacitance headroom. Build B was made by ``make signoff``
from an empty build folder, with the ECO script's figures on the extraction
of its first pass; its ECO stopped on routing congestion.
The ``top-route-6`` rows are builds C and D, both made by ``make signoff``
from empty build folders. Their routed rows give the ECO script's figures on
the extraction of its first pass, with the router's DRC count. Their ECO
rows give the ECO script's figures on the extraction before its last pass
(the last pass only resizes), with the DRC count of its detailed route;
build C was stopped in that route (n/r).
Build C's ECO and build D's first ended with loads over their slew limit,
and build D's second with a clock net over its fanout limit; build D's
third ECO ran in the same folder (record, section 3). Its whole
sign-off run gave SIGNOFF FAIL on the top's VDD drop alone (1.345% against
1.2%), with setup +0.208 ns and hold +0.051 ns.
The ``top-route-7`` rows are builds F, G and H. Build F was stopped after
its global route, which its row gives as overflow only. Build G was made
by ``make signoff`` from an empty build folder; its routed row gives the
ECO script's figures on the extraction of its first pass with the router's
DRC count, and its ECO row the whole sign-off run, which failed on one
pin's capacitance (300.03 fF against 300) and a stale pending row. Build H
is build G's folder copied and taken on by ``make signoff`` at a later
commit, which redid the ECO and everything after it; its row is its whole
sign-off run.

The ``top-route-8`` rows are builds I and J, both made from empty build
folders in clean clones at commit ``d827680``. Build I ran ``make signoff
SIGNOFF_RECORD=--record``: its partition row and its top ECO row give the
whole sign-off runs, and its routed row the ECO script's figures on the
extraction of its first pass with the router's DRC count. Build J ran to the
top's ECO and wrote the same databases as build I at every stage but the
top's global route (record, section 1), so its routed row is build I's.

The ``release-1`` rows are build K, made by ``make signoff
SIGNOFF_RECORD=--record`` from an empty build folder in a clean clone at
the release commit ``26a0d82``; each gives its level's whole sign-off run,
and the release runs at both levels followed on the same build. Its
databases equal build I's at every stage but the top's global route.

The ``release-1.2`` rows of build Q are the top's ECO on build O's
routed database, the first two tries from uncommitted scripts (n/c): the
first stopped in its second pass on a diode name, and the second left one
slew miss at ``u_part_sw/upd_addr[12]``; their figures are the ECO's own
session. Build Q's last row and build R's rows are sign-off figures. Build
R is the release build of release 1.2, made from an empty folder.

The ``release-1.1`` rows of build O were built from an empty folder. Its
partition and ECO rows are the whole sign-off runs of each level, its
routed row the flow's final report, and the rows of the ECO attempts 1 to 3
the first pass's own session when it stopped on GRT-0703 (the reset
budget's figure in attempt 1, the worst setup endpoint's in the others),
at the commit whose ECO script each ran. Every stage input of build O
equals that of ``23cfc42``. Build P's rows are its sign-off runs at
``08f3816``, on the databases it built from an empty folder at
``23cfc42``, which equal build O's.

The ``top-route-9`` rows start from build K's folder. Build L's
partition row is its sign-off run, its top ECO row the first pass's
figure before it stopped (GRT-0703). Build M's routed row is the flow's
final report and its ECO row the last pass's own session. Build N's row
is sign-off timing of its ECO, without the ECO's reset budget, which was
not kept.

The ``scan-enable-1`` rows are sign-off's timing checks alone on build K's
ECO databases with the shift constraints of commit ``4a57cef``. Their
figures are those of mode ``shift``, worst over the corners.

Three records hold checks rather than builds, so they have no row.
``equivalence-1`` gives the proof of the hand-off netlists against release
1.0 and its trials, ``xbar-bound-1`` the crossbar's wait bound and the
round-robin mask mutant, and ``core-reset-read-1`` the bench run of a
control read across a core reset, before and after the read holding
register's fix.

The layout pictures are written by make from the build named beside each.
``rast_top_block.png`` (``make top-block-image``) and ``rast_part_final.png``
(``make part-image-final``) are drawn by ``flow/common/block_image.py`` from
the hand-off GDS of each level: the top's of build Q of ``release-1.2``,
whose hand-off GDS build R repeats, and the partition's of build O of
``release-1.1``, whose partition GDS builds P and R repeat.
``rast_top_final.png`` (``make top-image-final``) is build Q's routed top
database. The top's picture is drawn from its merged GDS, so every partition shows its
SRAMs (blue) and logic cells (orange). Fill cells are left out, and the
routing of the top (light colours) is drawn under the cells, while the
partitions' own routing is left out at the top.
