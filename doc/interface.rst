.. ---------------------------------------------------------------------------
.. interface.rst  Olearia-WARP ports, registers and ordering rules
.. ---------------------------------------------------------------------------

==============================
Olearia-WARP interface
==============================

1 Ports
=======

Every port name starts with its interface's prefix. Inputs are sampled and
outputs launched on the rising edge of the clock in the table.

.. table:: Ports

   ==================  ===  =====  ==============  ============================
   Port                Dir  Width  Clock           Function
   ==================  ===  =====  ==============  ============================
   ``clk_core``        in   1      -               core clock, 105 MHz
   ``rst_core_n``      in   1      ``clk_core``    core reset (AXI ARESETn)
   ``clk_fabric``      in   1      -               fabric clock, 50 MHz
   ``rst_fabric_n``    in   1      ``clk_fabric``  fabric reset (AHB HRESETn)
   ``axi_arvalid``     out  1      ``clk_core``    read address valid
   ``axi_arready``     in   1      ``clk_core``    read address ready
   ``axi_araddr``      out  32     ``clk_core``    byte address, 16-byte aligned
   ``axi_arlen``       out  8      ``clk_core``    beats minus one (0 to 2)
   ``axi_arsize``      out  3      ``clk_core``    always 4 (16 bytes)
   ``axi_arburst``     out  2      ``clk_core``    always 1 (INCR)
   ``axi_rvalid``      in   1      ``clk_core``    read data valid
   ``axi_rready``      out  1      ``clk_core``    high outside reset
   ``axi_rdata``       in   128    ``clk_core``    four pixels, lowest address
                                                   in bits 31:0
   ``axi_rresp``       in   2      ``clk_core``    response
   ``axi_rlast``       in   1      ``clk_core``    last beat of a burst
   ``ahb_hsel``        in   1      ``clk_fabric``  slave select
   ``ahb_haddr``       in   12     ``clk_fabric``  byte address
   ``ahb_htrans``      in   2      ``clk_fabric``  transfer type
   ``ahb_hwrite``      in   1      ``clk_fabric``  write
   ``ahb_hsize``       in   3      ``clk_fabric``  size, 2 (word) only
   ``ahb_hwdata``      in   32     ``clk_fabric``  write data
   ``ahb_hready``      in   1      ``clk_fabric``  bus ready
   ``ahb_hrdata``      out  32     ``clk_fabric``  read data
   ``ahb_hreadyout``   out  1      ``clk_fabric``  slave ready
   ``ahb_hresp``       out  1      ``clk_fabric``  0 OKAY, 1 ERROR
   ``pix_valid``       out  1      ``clk_core``    group valid
   ``pix_ready``       in   1      ``clk_core``    group accepted
   ``pix_data``        out  120    ``clk_core``    lane L in bits 30L + 29:30L
   ``pix_sof``         out  1      ``clk_core``    first group of a frame
   ``pix_eol``         out  1      ``clk_core``    last group of a line
   ``sync_frame``      in   1      ``clk_core``    panel frame sync, one cycle
   ``sync_line``       in   1      ``clk_core``    panel line sync, one cycle
   ``scan_en``         in   1      shift clock     scan shift enable
   ``scan_mode``       in   1      shift clock     test mode
   ``scan_in``         in   8      shift clock     chain inputs
   ``scan_out``        out  8      shift clock     chain outputs
   ==================  ===  =====  ==============  ============================

The AXI signals that a read-only master drives constant are not ports. The
integration ties them as follows: ARID 0, ARLOCK 0, ARCACHE 4'b0011,
ARPROT 3'b000, ARQOS 0. Each pixel is red, green and blue in 10 bits each,
red in the high bits. Each 32-bit memory word holds one pixel in bits 29:0.
A block built with ``LANES`` below 4 drives the ``pix_data`` bits above
lane ``LANES`` - 1 to zero.

2 Register map
==============

Registers are 32 bits wide at word addresses on the AHB-Lite port. Only word
transfers are accepted; a transfer with another ``ahb_hsize`` or an
unaligned address is answered with ERROR and changes nothing. An address
that the table does not list reads 0 and ignores writes. Every register is
held in the core domain, so each access waits for the crossing (section 3).

.. table:: Register map

   =======  =====================  ======  =====  ==============================
   Address  Name                   Access  Reset  Fields
   =======  =====================  ======  =====  ==============================
   0x000    ``CTRL``               rw      0      0 ENABLE, 1 COMMIT
   0x004    ``STATUS``             r/w1c   0      0 BUSY, 1 FRAME_PENDING,
                                                  8 AXI_ERROR, 9 UNDERFLOW,
                                                  10 OVERRUN
   0x008    ``PREFETCH``           rw      8      3:0 LINES
   0x010    ``SRC_BASE``           rw      0      31:4 base, 3:0 read 0
   0x014    ``SRC_STRIDE``         rw      0      15:4 stride, 3:0 read 0
   0x018    ``SRC_SIZE``           rw      0      11:0 width, 27:16 height
   0x01C    ``PANEL_SIZE``         rw      0      11:0 width, 27:16 height
   0x020    ``BORDER``             rw      0      29:0 colour
   0x024    ``COEF_A``             rw      0      Q8.24
   0x028    ``COEF_B``             rw      0      Q8.24
   0x02C    ``COEF_C``             rw      0      Q16.16
   0x030    ``COEF_D``             rw      0      Q8.24
   0x034    ``COEF_E``             rw      0      Q8.24
   0x038    ``COEF_F``             rw      0      Q16.16
   0x03C    ``COEF_G``             rw      0      Q8.24
   0x040    ``COEF_H``             rw      0      Q8.24
   0x044    ``COEF_I``             rw      0      Q16.16
   0x110    active set             r       0      copies of 0x010 to 0x044
                                                  at address + 0x100, up to
                                                  0x144
   0x200    ``FRAME_COUNT``        r       0      frames completed
   0x204    ``UNDERFLOW_COUNT``    r       0      underflows since reset
   0x208    ``MISS_COUNT``         r       0      demand requests, this frame
   0x20C    ``SPLIT_COUNT``        r       0      extra issue cycles, this frame
   0x210    ``HIT_LATENCY_MAX``    r       0      7:0 cycles, this frame, up to
                                                  255
   0x214    ``FRAME_CYCLES``       r       0      cycles of the last frame
   =======  =====================  ======  =====  ==============================

Bits that the table does not name read 0 and ignore writes (for example
``SRC_SIZE`` bits 15:12 and 31:28, ``PREFETCH`` 31:4, ``CTRL`` 31:2 and
``HIT_LATENCY_MAX`` 31:8). ``STATUS.BUSY`` is set from the cycle after a
frame starts through the cycle in which its last group leaves.

The registers 0x010 to 0x044 form the pending set. Source and panel widths
are multiples of 4 from 4 to 2048 and heights from 1 to 2048. Writing 1 to
``CTRL.COMMIT`` marks the pending set complete; writing 0 to it has no
effect. A write to any register of the pending set clears ``COMMIT``, so
only a set that was written whole and then committed is copied. The counters
marked "this frame" are cleared at each frame start and hold their values
after the frame ends. ``FRAME_CYCLES`` is the cycle in which the frame's
last group leaves less the frame-start cycle, so a border-only frame of G
groups reads G + 12 with ``pix_ready`` high. ``SPLIT_COUNT`` counts the
cycles in which a group that has already issued a part issues another part,
including parts that follow a wait for a row that is still being filled. The cycles of
that wait are not counted. ``HIT_LATENCY_MAX`` holds the longest hit latency
of the frame as the block specification defines it (section 4.3). An age of
255 cycles or more reads 255.

3 Register access across the clocks
===================================

The AHB slave takes an access in its address phase and holds the address,
the write data and the direction in registers that have no reset. It then
raises a request that the core domain synchronizes with two flops. The core
performs the access in one cycle and raises an acknowledge, which the fabric
synchronizes with two flops, and the data phase ends. The AHB slave drives
``ahb_hreadyout`` low for the wait states. At the clock periods of the block
specification (section 2.1) these are five for an isolated access, and about
eight fabric cycles an access back to back. Request and acknowledge return
to low, a four-phase handshake, before the next access starts. The first
access after a fabric reset has eight wait states at those periods. A write
takes effect at the end of the core cycle in which the core performs it, and
a read returns the register as it stood at the start of that cycle.

While the core domain is in reset, as seen through a synchronizer, an access
ends with the two-cycle ERROR response. An access that was waiting when the
core reset arrived ends in the same way, unless its acknowledge was already
on its way: the core had then performed it, and it ends OKAY (a read returns
the value from before the reset, which the reset then clears). After the
core reset ends, accesses are answered with ERROR until the fabric sees the
core running, two or three fabric cycles later.

4 Ordering rules
================

4.1 Register write and frame start
----------------------------------

A register write and a frame start in the same core cycle are ordered as
frame start first: the copy takes the pending set and ``COMMIT`` as they
were before the write, and the write then lands in the pending set and
clears ``COMMIT``. A write to ``CTRL`` that sets ``COMMIT`` in that cycle
therefore takes effect at the next frame start.

4.2 Demand miss and prefetch for one slot
-----------------------------------------

When a demand request and a prefetch want the same slot in one cycle, the
demand request is served and the prefetch waits and is looked up again in
the next cycle. A prefetch never re-assigns a slot whose old tile the lanes
may still read; it is dropped instead. No request re-assigns a slot while
one of its rows is pending (specification, section 5.5).

4.3 Fill write and read of one bank
-----------------------------------

A bank's read-write port takes fill writes and its read-only port takes
lane reads, so both can act in one cycle. They never meet on one word of a
valid row, because a row is read only after it is valid, and a valid row is
written again only after its slot has been re-assigned (specification,
section 5.5).

4.4 Frame and line syncs
------------------------

Each sync input is sampled at the end of the core cycle in which it is high
and acts in the next cycle. A ``sync_frame`` that arrives while a frame runs
is held pending and starts the next frame after the running frame's last
group has left. A second one while the first is pending is merged into it
and sets ``STATUS.OVERRUN`` if ``CTRL.ENABLE`` is set.

Every ``sync_line`` belongs to the frame of the last ``sync_frame`` before
it, and one in the same cycle as a ``sync_frame`` belongs to the frame
before. A ``sync_line`` before the first ``sync_frame`` after a core reset,
or in the same cycle as it, belongs to no frame and is ignored. The k-th
``sync_line`` of a frame requires line k - 1 of that frame to have left, its
last group taken on ``pix_data`` no later than the cycle in which the
``sync_line`` is high. If it has not, ``STATUS.UNDERFLOW`` is
set and ``UNDERFLOW_COUNT`` counts one. A frame that has not started has
left no line, so each of its sync_lines underflows. A ``sync_line`` with k
above the panel height, or one while ``CTRL.ENABLE`` is clear, is counted
but not checked. The sync_lines of a merged frame are counted from the last
``sync_frame`` merged into it. The panel height is that of the set that
the frame runs with. For a frame that still waits to start it is the
pending set's height while ``CTRL.COMMIT`` is set, since that set will be
copied at the start (section 4.1), and the active set's otherwise.

4.5 Requests in one core cycle
------------------------------

The table gives the outcome when two requests act on one register, counter
or frame in the same core cycle. Sync inputs act in the cycle that section
4.4 gives, and a register access in the cycle in which the core performs it
(section 3). Each outcome is checked by the cases named, in the testbench
run ``frames`` unless another run is given.

.. table:: Requests in one core cycle

   ==================================  ============================================  ========================
   Requests                            Outcome                                       Cases
   ==================================  ============================================  ========================
   ``sync_frame`` and ``sync_line``    the ``sync_line`` is checked for the frame    ``pair_before``,
                                       before, and the new frame's count leaves it   ``pair_after``,
                                       out                                           ``pair_past_height``,
                                                                                     ``pair_enable_clear``,
                                                                                     ``pair_waiting``
   ``sync_frame`` and the start of a   the frame starts, the new ``sync_frame`` is   ``start_sync_frame``
   pending frame                       merged into it and sets OVERRUN, so no
                                       frame stays pending
   ``sync_line`` and the start of a    the ``sync_line`` is the starting frame's,    ``start_sync_line``
   pending frame                       and underflows
   A STATUS flag set by its event      the flag stays set, and the underflow is      ``pair_status_write``,
   and cleared by a write of 1         counted                                       ``line_status_write``,
                                                                                     ``overrun_status_write``,
                                                                                     ``error_status_write``
   A STATUS write and the start of a   the frame starts, BUSY and FRAME_PENDING      ``status_write_start``
   pending frame                       follow the start, and the write clears only
                                       the flags that it names
   A ``CTRL`` write and the start of   the start takes ENABLE as it was before the   ``enable_start``,
   a pending frame                     write, so clearing it does not stop that      run ``r6_commit``
                                       frame, and COMMIT is ordered as in
                                       section 4.1
   A ``CTRL`` write and an underflow   the check takes ENABLE as it was before the   ``enable_line``
   check                               write
   A ``CTRL`` write and a              OVERRUN takes ENABLE as it was before the     ``overrun_enable``
   ``sync_frame`` merged into a        write, so a write that clears ENABLE in that
   pending frame                       cycle still lets it set the flag
   An underflow and a read of          the read returns the count before the         ``count_read``
   ``UNDERFLOW_COUNT``                 underflow
   An underflow and a write to         the write is ignored and the underflow is     ``count_write``
   ``UNDERFLOW_COUNT``                 counted
   A frame's last group leaving and a  the read returns the value before the frame   ``frame_end_read``
   read of ``FRAME_COUNT`` or          end
   ``FRAME_CYCLES``
   A frame's last group leaving and a  the write is ignored and the frame is         ``frame_end_write``
   write to ``FRAME_COUNT``            counted
   A ``sync_line`` of a frame that     the check takes the panel height of the set   ``waiting_height``,
   waits to start, with or without     that the frame will start with (section 4.4)  ``waiting_active_height``
   ``COMMIT`` set
   ==================================  ============================================  ========================

An error beat is taken in the cycle in which it is on the port and acts in
the next one, like a sync input. The RTL meets every row.

The per-frame counters, ``FRAME_COUNT`` and ``FRAME_CYCLES`` never meet a
frame start. A frame starts only in a cycle after the previous frame's last
group has left and while the fill unit is idle, so no miss, split, hit
latency or frame end can fall in the cycle that clears or restarts them.

4.6 Reset during a transfer
---------------------------

A core reset ends any AXI burst in progress: no new address is issued,
``axi_rready`` is low during the reset, and the beats still owed by the
memory must be discarded by the interconnect, which the AXI reset rules
require. A core reset during a stream transfer drops ``pix_valid`` at once.
A reset of either clock domain during a register access completes it whole
or drops it whole (specification, section 2.3).

4.7 Read responses
------------------

The block issues only normal reads, with ARLOCK tied to 0, so a correct
interconnect answers each beat with OKAY, SLVERR or DECERR. The fill unit
treats the beat alike whatever its response: its data is written to the
banks as returned, and the row completes as usual. The table gives what
each ``axi_rresp`` value does to ``STATUS.AXI_ERROR``.

.. table:: Read responses

   ===========  ======  =========================================  =======================
   Response     Value   Effect                                     Run
   ===========  ======  =========================================  =======================
   OKAY         2'b00   none                                       every run
   EXOKAY       2'b01   sets AXI_ERROR (a normal read answered as  ``backpressure``
                        exclusive)
   SLVERR       2'b10   sets AXI_ERROR                             ``backpressure``,
                                                                   ``frames``
   DECERR       2'b11   sets AXI_ERROR                             ``backpressure``
   ===========  ======  =========================================  =======================

The flag stays set until a write of 1 clears it (section 4.5). The pixels
made from an erroneous beat are those of its returned data, so they may be
wrong, and software that sees AXI_ERROR should treat the frame as damaged.
