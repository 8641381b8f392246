Interface
=========

This is what you see at the ports and registers of ``ofe``. Arithmetic,
geometry and output order are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 100 MHz
   * - ``axil_clk``
     - in
     - 1
     -
     - north
     - Register clock, 50 MHz, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - north
     - Register reset, active low
   * - ``s_cur_tdata``
     - in
     - 64
     - ``clk``
     - west
     - Current frame, four columns of a row pair per beat
   * - ``s_cur_tvalid``, ``s_cur_tlast``, ``s_cur_tuser``
     - in
     - 1 each
     - ``clk``
     - west
     - Beat valid, last beat of a row pair, first beat of a stripe
   * - ``s_cur_tready``
     - out
     - 1
     - ``clk``
     - west
     - Beat taken
   * - ``s_prv_tdata`` and the other ``s_prv_`` signals
     - as ``s_cur_``
     -
     - ``clk``
     - west
     - Previous frame
   * - ``m_flow_tdata``
     - out
     - 64
     - ``clk``
     - east
     - Two flow vectors
   * - ``m_flow_tvalid``, ``m_flow_tlast``
     - out
     - 1 each
     - ``clk``
     - east
     - Beat valid, last beat of an output row
   * - ``m_flow_tuser``
     - out
     - 5
     - ``clk``
     - east
     - Job start, level, camera
   * - ``m_flow_tready``
     - in
     - 1
     - ``clk``
     - east
     - Beat taken
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 8 each
     - ``axil_clk``
     - north
     - Byte address; bits 1:0 are ignored
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1 each
     - ``axil_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1 each
     - ``axil_clk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - ``axil_clk``
     - north
     - Write data and byte strobes
   * - ``s_axil_rdata``
     - out
     - 32
     - ``axil_clk``
     - north
     - Read data
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2 each
     - ``axil_clk``
     - north
     - Always OKAY (0)
   * - ``irq``
     - out
     - 1
     - ``axil_clk``
     - north
     - Level interrupt
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 1 in scan modes: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - north
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - north
     - Scan chain outputs, tied low in the RTL until the chains are
       stitched

Streams follow AXI4-Stream: a beat moves on a rising ``clk`` edge where
``tvalid`` and ``tready`` are both high. The engine never makes ``tready``
depend on ``tvalid`` within a cycle, and never lowers ``m_flow_tvalid``
before its beat is taken. ``tready`` is low outside a job's input, and while
the core is in reset. The flow output depends only on the input data and the
registers, never on when ``m_flow_tready`` or the input ``tvalid`` signals
are high. The two input streams are independent: either may be
stalled while the other runs.

AXI4-Lite
---------

The slave takes one write and one read at a time. ``awready`` and ``wready``
rise together, once both ``awvalid`` and ``wvalid`` are high, for one cycle.
The response follows on the next cycle and waits for ``bready``. A read
raises ``arready`` for one cycle and returns data on the next, which waits for
``rready``. A write and a read that arrive in the same cycle are both
served; the read returns the value before the write. Read data stays on
``rdata`` until ``rready`` takes it, even if the register or ``araddr``
changes meanwhile. Unmapped addresses read
0 and ignore writes. Byte strobes select which bytes of a register are
written; a strobe-less write changes nothing, and a W1C bit is cleared only
where its byte's strobe is set. Nothing is accepted while ``axil_rst_n`` or
its synchronizer holds the register domain in reset.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4F464501
     - Block identifier and version 1
   * - 0x04
     - ``CTRL``
     - WO
     - 0
     - [0] START: write 1 to start a job. Reads 0.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - [0] BUSY: a job is running. It reads 1 from the first read handshaken
       after the write handshake of the START that starts the job.
       [1] CORE_RESET: the core domain is in reset. [10:8] CAMERA of the
       running or last job.
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] DONE: a job ended. [1] ERROR: input framing error or refused
       configuration. [2] OVERRUN: a START was ignored.
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables for the bits of ``IRQ_STATUS``
   * - 0x14
     - ``FRAME_ROWS``
     - RW
     - 1080
     - [10:0] H, full-resolution rows
   * - 0x18
     - ``STRIPE_COLS``
     - RW
     - 120
     - [6:0] K, coarse output columns per stripe
   * - 0x1C
     - ``STRIPES``
     - RW
     - 4
     - [3:0] S, stripes per frame
   * - 0x20
     - ``CAMERA``
     - RW
     - 0
     - [2:0] camera number of the next job
   * - 0x24
     - ``THRESHOLD``
     - RW
     - 16
     - [15:0] determinant threshold, in units of 65,536
   * - 0x28
     - ``FRAME_CYCLES``
     - RO
     - 0
     - [23:0] the number of ``clk`` cycles from the edge that takes the last
       job's first input beat, on either stream, to the edge that takes its
       last output beat (B - A), saturating. Cleared by a core reset.
   * - 0x2C
     - ``ERROR_INFO``
     - RO
     - 0
     - [0] ``s_cur_`` tlast, [1] ``s_cur_`` tuser, [2] ``s_prv_`` tlast,
       [3] ``s_prv_`` tuser, [4] CONFIG

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
enable. Unused bits read 0.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - START while BUSY
     - Ignored, whatever the geometry. OVERRUN is set; ERROR and ERROR_INFO
       are unchanged. The running job is unaffected.
   * - START while CORE_RESET
     - Ignored, whatever the geometry. OVERRUN is set; ERROR and ERROR_INFO
       are unchanged.
   * - Geometry, CAMERA or THRESHOLD written during a job
     - The running job keeps the values latched at its start. The new values
       serve the next job.
   * - Geometry written and START in consecutive writes
     - Writes complete in order, so START sees the new geometry.
   * - A hardware event and a W1C write to the same ``IRQ_STATUS`` bit in
       one cycle
     - The bit stays set. The event is never lost.
   * - A write and a read of one register in the same cycle
     - The read returns the value before the write.
   * - DONE of one job and START of the next
     - BUSY falls one ``axil_clk`` cycle before DONE is set. A START written
       after BUSY falls starts the next job; one that the core sees earlier is
       ignored with OVERRUN.
   * - ``rst_n`` alone during a job
     - The job is dropped, with no DONE. BUSY reads 0 and CORE_RESET 1 until
       the core leaves reset. No command is created or lost.
   * - ``axil_rst_n`` alone during a job
     - Registers reset, so STATUS.CAMERA reads 0 while BUSY still reads 1.
       The job runs to its end and its DONE is not reported. No command is
       created.
   * - ``s_cur_`` beat and ``s_prv_`` beat of the same column at different
       times
     - Both are taken when the pool has room; the engine pairs them by
       position, not by time.
   * - ``m_flow_tready`` low
     - The compute pipeline stops within two cycles. Input streams fill the
       pool while banks are free, and may be held until the output moves.
