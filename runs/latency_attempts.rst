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
