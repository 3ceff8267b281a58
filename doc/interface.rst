Wesel-TRK interface
===================

Wesel-TRK is seen from outside through five interfaces: the pixel stream from
the ISP, the result stream to the gimbal controller, an AHB-Lite slave with an
interrupt, two clocks with their resets, and the scan ports. This document
gives every port, register and rule that a testbench needs. Sizes below are
for ``NUM_CHANNELS`` = 6, the block's setting, unless a formula is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.188 GHz (0.8417 ns) in functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous, taken through an internal
       two-flop synchronizer at both edges
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - fabric
     - Fabric reset, active low, both edges synchronous to ``fabric_clk``
       (AHB convention)
   * - ``pix_tdata``
     - in
     - 64
     - core
     - Eight 8-bit luma pixels, leftmost pixel in bits 7:0
   * - ``pix_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``pix_tuser``
     - in
     - 1
     - core
     - First beat of a search window
   * - ``pix_tlast``
     - in
     - 1
     - core
     - Last beat of the window and last beat of each scale patch
   * - ``pix_tready``
     - out
     - 1
     - core
     - Beat accepted at a rising edge where ``pix_tvalid`` and
       ``pix_tready`` are both 1
   * - ``res_tdata``
     - out
     - 64
     - core
     - Result beat (see `Result beat`_)
   * - ``res_tvalid``
     - out
     - 1
     - core
     - Result valid
   * - ``res_tready``
     - in
     - 1
     - core
     - Result accepted
   * - ``irq``
     - out
     - 1
     - fabric
     - Level interrupt, registered
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type; NONSEQ (2) and SEQ (3) start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size; only 2 (32 bits) is accepted
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - Ignored; every beat is decoded alone
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - Slave ready
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``scan_mode``
     - in
     - 1
     - static
     - Scan mode; 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable; 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs; held at 0 in functional operation
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs, held at 0 while ``scan_mode`` is 0

Every input goes straight into a register or into the next-state logic of one
register, and every output comes straight from a register. The only gate
between a register and a pin is the ``scan_mode`` gating of ``scan_out``.

Frame operation
---------------

Software configures the learning rates and regularizers, then writes CTRL
with START set. INIT set in the same write makes the frame an init frame,
which trains the model and reports nothing. A frame without INIT detects the
target's shift and scale, sends one result beat and updates the model. The
scale model's update may begin before the beat.

Once the core has taken the START, it raises ``pix_tready`` and accepts, in
this order:

1. The search window, 128 x 128 pixels in 2,048 beats. Beat *b* carries row
   ``b / 16`` and pixels ``x = 8 (b mod 16) + i`` in byte *i*. ``pix_tuser``
   is 1 on beat 0 only, and ``pix_tlast`` is 1 on beat 2,047 only.
2. 33 scale patches, each 16 x 16 pixels in 32 beats. Beat *b* of a patch
   carries row ``b / 2`` and pixels ``x = 8 (b mod 2) + i``. ``pix_tuser`` is
   0, and ``pix_tlast`` is 1 on beat 31 of each patch. Patch *s* (0 to 32) is
   the target resampled at scale step ``s - 16``.

The window is taken at up to one beat a cycle. The patches are taken at one
beat every ``ceil(NUM_CHANNELS / 2)`` cycles at most. ``pix_tready`` may fall
at any time, and the sender may leave gaps. After the last patch
``pix_tready`` stays 0 until the next START.

When the frame ends, STATUS.DONE is set, STATUS.CODE gives the outcome, and
``irq`` rises if enabled.

.. list-table:: Frame outcomes (STATUS.CODE)
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - NONE
     - No frame has ended since the fabric reset
   * - 1
     - TRACKED
     - Tracking frame completed: result beat sent, model updated
   * - 2
     - INITIALIZED
     - Init frame completed: model trained, no result beat
   * - 3
     - STREAM_ERROR
     - Malformed pixel stream; frame abandoned, model unchanged
   * - 4
     - NO_MODEL
     - START without INIT while the core holds no valid model; no beat taken
   * - 5
     - ABORTED
     - Frame abandoned or START dropped because a domain was in reset

A tracking frame takes at most 130,000 core cycles from its first window beat
to the end of its model update with the input at full rate. About 38,000 are
planned at 8 channels. The workload run of the bench measures 28,993 at 6
channels, 35,826 at 8 and 43,754 at 10 (``FIGURE track_cycles`` of ``make
-f tests/channels.mk CHANNELS=6`` and ``make channels``).

Malformed streams
~~~~~~~~~~~~~~~~~

The core checks the framing of every beat that it accepts. The first beat of
a frame must have ``pix_tuser`` = 1, and ``pix_tlast`` must be 1 exactly on the
last beat of the window and of each patch. ``pix_tuser`` = 1 on any other
beat is also an error. At the first beat that breaks a rule, the core drops
that beat, lowers ``pix_tready`` within two cycles and ends the frame with
STREAM_ERROR. Neither model is changed and the model-valid flag keeps its
value. The sender must then drop the rest of its frame. A stream that simply
stops early (no error in the beats that were sent) leaves the frame waiting;
a core reset ends it.

Result beat
-----------

One beat per tracking frame, sent after the peak and scale searches and
before the translation model's update. The core holds one beat. If the
previous frame's beat has not been accepted when the next result is ready,
the core waits until it is.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``dx``
     - Horizontal target shift, signed, in 1/16 cell (1/4 pixel)
   * - 23:12
     - ``dy``
     - Vertical target shift, signed, in 1/16 cell
   * - 35:24
     - ``scale``
     - Scale offset, signed, in 1/16 scale step
   * - 43:36
     - ``peak_exp``
     - Exponent of the response peak, signed
   * - 59:44
     - ``peak``
     - Mantissa of the response peak, signed; the peak is
       ``peak * 2^peak_exp``, with the units and the accuracy that the
       Algorithm section of the specification gives
   * - 63:60
     - ``seq``
     - Number of result beats sent since the core reset, modulo 16; the
       first is 0

Registers
---------

The AHB-Lite slave answers every transfer with zero wait states, except the
two-cycle ERROR response. Outside an ERROR response ``ahb_hreadyout`` is 1
and ``ahb_hresp`` is 0. Only word transfers (``ahb_hsize`` = 2) to aligned
addresses are accepted. Any other size or a misaligned address gets ERROR at
any offset, mapped or not, and has no effect. Unmapped addresses read 0 and
ignore writes, with OKAY. Bits outside the listed fields read 0 and ignore
writes. Writes to ID and to the RO fields of STATUS are ignored with OKAY.
``ahb_hburst`` and ``ahb_hprot`` are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5754_01NN
     - [31:16] 0x5754, [15:8] version 1, [7:0] ``NUM_CHANNELS``
   * - 0x004
     - CTRL
     - WO, reads 0
     - 0
     - [0] START, [1] INIT (taken with START)
   * - 0x008
     - STATUS
     - RO and W1C
     - 0
     - [0] BUSY (RO), [1] DONE (W1C), [2] BUSY_ERR (W1C), [6:4] CODE (RO),
       [8] MODEL_VALID (RO), [9] CORE_RESET (RO)
   * - 0x00C
     - IRQ_EN
     - RW
     - 0
     - [0] DONE_EN, [1] BUSY_ERR_EN
   * - 0x010
     - ETA
     - RW, locked while busy
     - 0x0666
     - [15:0] translation learning rate, eta = ETA / 65536
   * - 0x014
     - LAMBDA
     - RW, locked while busy
     - 0x0C_8000
     - [15:0] mantissa, [23:16] signed exponent of the translation
       regularizer
   * - 0x018
     - SCALE_ETA
     - RW, locked while busy
     - 0x0666
     - [15:0] scale learning rate, eta = SCALE_ETA / 65536
   * - 0x01C
     - SCALE_LAMBDA
     - RW, locked while busy
     - 0x0C_8000
     - [15:0] mantissa, [23:16] signed exponent of the scale regularizer

``irq`` is ``(DONE and DONE_EN) or (BUSY_ERR and BUSY_ERR_EN)``, registered.

BUSY is set by a write to CTRL with START = 1 and cleared when the frame's
outcome returns from the core. DONE and BUSY_ERR are cleared only by a W1C
write and by the fabric reset. BUSY_ERR is set at the start of the ERROR
response to a refused write. MODEL_VALID is the core's model-valid flag as
returned with the last outcome. It is cleared when the fabric sees the core in
reset. CORE_RESET is 1 while the fabric sees the core domain in reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to CTRL, ETA, LAMBDA, SCALE_ETA or SCALE_LAMBDA (the locked
       registers) while BUSY = 1
     - ERROR response, no effect, BUSY_ERR set. This includes START while
       busy and a configuration write in the cycle right after START
   * - Write to a locked register whose address phase ends at the edge at
       which the outcome clears BUSY
     - ERROR, BUSY_ERR set
   * - Write to STATUS or IRQ_EN while BUSY = 1
     - Served
   * - Write to CTRL with START = 0 while BUSY = 0
     - OKAY, no effect
   * - START while CORE_RESET = 1
     - OKAY; the frame ends at once with ABORTED (DONE set, BUSY stays 0)
   * - START without INIT while the core has no valid model
     - OKAY; the frame ends with NO_MODEL and no pixel beat is taken
   * - Frame outcome and a W1C write to DONE in the same cycle
     - DONE ends at 1 (the set wins)
   * - Stall on the pixel stream
     - The frame waits; nothing is lost
   * - Stall on the result stream
     - The beat waits; the model update goes on; the next frame waits at its
       result phase if the beat is still there
   * - Pixel beat offered while no frame runs
     - Not accepted (``pix_tready`` = 0)

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``fabric_clk`` cycles, whichever is
       longer, with both clocks running
     - Every core register returns to its reset state and any frame in
       progress is abandoned. ``pix_tready`` and ``res_tvalid`` fall right
       after the third rising edge of ``core_clk`` that follows the fall of
       ``core_rst_n`` (the fourth if the synchronizer goes metastable), and
       an unsent result beat is lost. The model-valid flag is cleared;
       model memories keep their contents but are not used until an init
       frame. The fabric sees CORE_RESET = 1 within 3 core cycles and 3
       fabric cycles (10.1 ns) of the fall, and CORE_RESET returns to 0
       within 3 core and 3 fabric cycles after ``core_rst_n`` rises. A
       frame in progress ends with ABORTED, DONE set and MODEL_VALID
       cleared at the same fabric edge at which CORE_RESET becomes 1, and a
       START written while CORE_RESET = 1 ends at once with ABORTED.
       At power-up every register holds an arbitrary value until the
       reset reaches it, so ``pix_tready`` and ``res_tvalid`` are undefined
       until that third (or fourth) rising edge of ``core_clk`` with
       ``core_rst_n`` low. The system holds both stream neighbours in reset,
       or ignores both ports, over those edges; the minimum length covers
       them.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles, with both clocks running
     - Every register of the AHB slave returns to its reset value, ``irq``
       falls, and the first transfer after the release is served. The core
       sees the fabric reset within 4 core cycles and abandons any frame in
       progress with no outcome. For an abandoned frame, a reset before the
       frame's last pixel beat keeps the model-valid flag, and one after a
       tracking frame's result beat clears it. Between the two, and after
       an init frame's last pixel beat, either can happen. An outcome that
       the core sends during the reset is dropped.
   * - Both
     - The longer of the two
     - Both of the above

A reset of one domain alone never creates a START or an outcome in the
other. No port accepts a transfer while the logic behind it is in reset.
``pix_tready`` and ``res_tvalid`` change only right after a rising edge of
``core_clk``, also when ``core_rst_n`` falls. A beat taken up to the edge at
which they fall is an ordinary transfer (a pixel beat then belongs to the
abandoned frame). After that both stay 0 through the reset. The AHB slave
answers no transfer in a cycle where ``fabric_rst_n`` is 0.

A fabric reset in mid-frame ends the frame in the core well before a
reset of the minimum length is released. BUSY is 0 after the release, and
a START written right away is served with OKAY and runs a new frame. The
abandoned frame reports nothing, and the ISP must drop the rest of it:
``pix_tready`` falls within 5 core cycles of the first fabric edge at which
``fabric_rst_n`` is 0.

Scan
----

``scan_mode`` = 1 bypasses the core reset synchronizer and enables
``scan_out``. ``scan_en`` = 1 shifts the 16 chains, each within one clock
domain, from ``scan_in[k]`` to ``scan_out[k]``. Both clocks run at 200 MHz in
shift. The chains' order is given in the hand-off files.
