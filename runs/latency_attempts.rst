.. ---------------------------------------------------------------------------
.. latency_attempts.rst  Attempts at the 14-cycle hit latency
.. ---------------------------------------------------------------------------

=============================
Hit latency attempts
=============================

1 Cause
=======

The requirement allows a pixel whose tiles are resident at most 14 cycles
from stepping to leaving. The testbench's ``workload`` run measured 15 on the
horizontal keystone frame, so the sign-off goal on the hit-latency figure
failed:

.. code-block:: text

   fail bench_hit_latency_cycles: 15 (at most 14)

The first attempt had already shortened the nominal path from the plan's 13
cycles to 12, by letting the crossbar share a cycle with the horizontal
interpolation. A group then leaves 12 cycles after stepping plus one cycle
for every split cycle of its own and of the seven groups ahead of it in the
front end. On the horizontal keystone frame, sloping lines split groups
where neighbouring lanes straddle a source row, and the reference model
counts up to three split cycles in eight groups with every tile resident,
which gives 15.

2 Candidates
============

Two changes were weighed with the reference model's issue rule (block
specification, section 5.3) on every test frame, all tiles resident:

- A keeps 12 cycles and lets a part read two words of one bank, the second
  through the read-write port between fill writes. Its figure is 12 plus
  the split cycles of eight groups under that rule.
- B removes one front-end stage, so the nominal path is 11 cycles and six
  groups lie ahead of a group while it is in the front end. Its figure is
  11 plus the split cycles of seven groups under the present rule.

The table gives the worst hit latency of a resident group that waits on no
miss, per frame, as the model predicts it.

.. table:: Worst hit latency by the model (cycles)

   =====================  ======  =======  =====  =====
   Frame                  Step    Before   A      B
   =====================  ======  =======  =====  =====
   ``keystone_v80``       1.249   12       12     11
   ``keystone_h80``       1.248   15       12     13
   ``keystone_v90b``      1.234   12       12     11
   ``stride1280``         1.000   12       12     11
   ``split2``             1.430   15       12     14
   ``split2b``            1.360   13       12     12
   ``edges``              0.125   13       12     12
   ``mirror``             1.000   12       12     11
   ``mirror_split``       1.100   12       12     11
   ``mirror_right``       1.000   12       12     11
   ``restart``, frame 0   128.7   13       13     12
   ``restart``, frame 1   60.71   24       20     23
   ``wneg``               6.377   29       16     27
   ``commit``, frame 0    1.405   15       12     14
   ``commit``, frame 1    0.660   18       12     16
   ``frames2``, frames    0.998   12       12     11
   ``wide1920``           1.000   12       12     11
   ``smooth``             1.357   14       12     13
   ``border_only``        \-      12       12     11
   =====================  ======  =======  =====  =====

A removes more splits, but only when the read-write port is free. Fills
write four banks of one row parity in every beat cycle, and the AXI port is
busy for about 76% of a keystone frame, so a second read finds its port
taken most of the time unless it wins over the fill. ``axi_rready`` is high
outside reset, so a read that takes the port would need a beat buffer in
the fill unit, which it does not have. Without that priority the guaranteed
figure on ``keystone_h80`` stays at 15. A also puts a second capture register at
every ``dout0`` edge and brings up to 768 bits of read data to the crossbar
instead of 384, through the corner channels that already overflow (291
global-routing edges in run R5).

B needs only that one stage of the lane front disappears. The stepping
cycle already held a register copy for every group within a line, because
the pixel accumulator is loaded one group ahead. With a frame origin
register and a line accumulator that holds the next line's start, every
value that a lane can step to is held in a register, and stepping only
selects one. The leading one and the normalization of the reciprocal's
first stage then move into the stepping cycle, and the stepping register
(``current``, 480 flops) goes. B was chosen.

3 Merged stage
==============

The merged stage selects U, V and W from three registers by the sequencer's
frame-start and line-start flags (not by the stall), finds the leading one
of W and normalizes W, U and V. Beside it, the accumulators add 4A or B.

Its delay was taken from synthesis at ss_100C_1v60 with the project's cell
settings and 3% uncertainty, on one lane's stepping and reciprocal units
between registers, with the period left free and every path beyond the
stage cut, so that the period found is that of the stage alone. The same
was done on the units before the change, once for each of the two stages
that merged. The full block was then synthesized with ``make synth`` at
9.52 ns.

.. table:: Synthesis estimate of the lane front stages at ss

   ================================================  ===========  ===========
   Stage                                             Before (ns)  After (ns)
   ================================================  ===========  ===========
   Stepping (select, adders into the accumulators)   5.85         \-
   Leading one and normalization                     7.43         \-
   Merged stage, select to normalized registers      \-           8.01
   Merged stage with the accumulator adders          \-           8.13
   ================================================  ===========  ===========

The merged stage's latest path runs from the frame-start flag through the
select, the leading-one search of W and the normalizing shift of V:

.. code-block:: text

   Path from frame_first$_DFF_P_/Q to u_recip.norm_v[31]$_DFFE_PP_/D:
     starts at 0.000, arrives at 7.180, is needed at 7.198, slack 0.017
     (period found 8.01 ns)

In the whole block at 9.52 ns the estimate is met, and its latest path is
still the projection product, not the merged stage, so the merged stage has
at least 0.053 ns of slack by that estimate:

.. code-block:: text

   Path from u_lane[0].u_recip/recip[1]$_DFFE_PP_/Q to
     u_lane[0].u_project/coord_v[12]$_DFFE_PP_/D: starts at 0.000,
     arrives at 8.590, is needed at 8.643, slack 0.053

Synthesis's own timing of the netlist as written, with wires by fan-out and
high-fanout nets not yet buffered, is pessimistic for every path, but it
times the old and the new stage alike. The worst endpoint of the old
normalization stage read -2.77 ns, and that of the merged stage reads
-2.67 ns.

4 Results
=========

The bench was built by Verilator as the testbench notes give it, and each
of its twelve runs was run alone, the short ones first. All passed. Then
sign-off's bench group ran on the same sources:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 37 s
   SIGNOFF PARTIAL olearia_warp (not signed off): 3 passed

A second run with the goals check added judged the two bench goals. Its
third goal, the die area, failed because no layout was run:

.. code-block:: text

   bench_sustained_pct        pass   88.35 (at least 75)
   bench_hit_latency_cycles   pass   13 (at most 14)
   die_area_um2               error  this run measured no figure die_area_um2

The table compares the attempts. The first attempt's bench figures are
those of the sign-off run on run R5's sources, and its synthesis figures
come from ``make synth`` on the same sources. Candidate A was weighed on
the model only.

.. table:: Attempts, before and after

   ==================================  ===========  ===========  ===========
   Figure                              First        A (model)    B
   ==================================  ===========  ===========  ===========
   Nominal hit path (cycles)           12           12           11
   Hit latency, ``keystone_v80``       12           12           11
   Hit latency, ``keystone_h80``       15           12 to 15     13
   Hit latency, ``keystone_v90b``      12           12           11
   Sustained rate, lowest frame        88.36%       \-           88.35%
   Split count, ``keystone_h80``       \-           \-           1,442
   Synthesized cells                   96,984       \-           96,872
   Registers                           10,864       \-           10,840
   Standard-cell area (um2)            892,226      \-           873,877
   Worst slack by the estimate (ns)    +0.024       \-           +0.053
   Outcome                             missed       not built    met
   ==================================  ===========  ===========  ===========

Each bench figure of B is the model's prediction, so the block and the
model agree on every keystone frame. The mirrored frame at source step 1.1
still issues every line after the first at one group a cycle, and
``split2b`` measures 12 cycles for its lone splits. A border-only frame now
shows its first group 14 cycles after ``sync_frame``.

5 Mutants, coverage and equivalence
===================================

Sign-off's mutant check then failed on the control draw, 13 of 20 caught
against 14 before. The same draw on the sources before the change had
caught mutant 100, which keeps the prefetcher's walk going one step past
its last point:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 855 s
     fail control: 65 % (at least 70), 13 of 20 caught
     survivor 100 (control): rtl/warp_prefetch.v:420: bit 0 of a constant
       inverted in 'walk_points == 10'd1', in the logic of u_prefetch.walk_active

Before the change the ``backpressure`` run caught it only because a late
read into its SLVERR range came after the status had been cleared, which
depends on the pipeline's timing. A new frame, ``walk_end``, has lines that
fall by 0.75 row a pixel, so one more step of the walk reads about six rows
below the last line's windows. The ``r5_edges`` run answers those rows with
SLVERR and fails on any such beat. The run passes on the RTL and fails on a
copy with that mutant (21 beats). The check then passed:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 712 s
     all: 96.667 % (at least 85), 29 of 30 caught
     control: 75 % (at least 70), 15 of 20 caught

Line coverage is 99.6% and branch coverage 99.2%. The equivalence check
(``make eq``) proved the synthesized netlist equal to the RTL in 2 minutes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0)

6 Not run
=========

No layout was made from the new netlist, so setup, hold, routing and the
rest of sign-off stand as measured on run R5 and are not figures of this
RTL. The gate-level runs were not run. The Murphi models were not run
again: the pipeline model holds the front end as one register, and its
tables and stalls did not change. A mirrored frame at
source step 1.2 is not among the test cases, and the model gives it no
split with every tile resident.

The ``restart`` check depends on the pipeline's timing, so a scratch copy
of the bench that prints the prefetcher's walk state was run on the sources
before and after the change. In both, the lead frame ends five cycles into
the set-up of its last walk and the next frame start cancels it, in the
same cycle, because that frame's end waits on its fills and not on the
front end. The check still tests its case.
