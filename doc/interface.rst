Interface
=========

This page gives what is seen at the ports of ``esu`` and ``esu_beam``, the
registers and the link packets. Timing and arithmetic are in
:doc:`specification`.

Top ports
---------

================================ ===== ======= =================================
port                             dir   edge    timing
================================ ===== ======= =================================
``core_clk``                     in    west    1.111 ns
``scen_clk``                     in    west    3.2 ns, asynchronous
``core_rst_n``                   in    west    asynchronous, low, >= 4 core_clk
``scen_rst_n``                   in    west    asynchronous, low, >= 3 scen_clk
``ref_valid``                    in    west    input delay 0.722 ns
``ref_i[11:0]``, ``ref_q[11:0]`` in    west    input delay 0.722 ns
``scen_rx_valid``                in    west    input delay 1.44 ns
``scen_rx_data[31:0]``           in    west    input delay 1.44 ns
``scen_rx_last``                 in    west    input delay 1.44 ns
``scen_rx_ready``                out   west    output delay 1.44 ns
``scen_tx_valid``                out   west    output delay 1.44 ns
``scen_tx_data[31:0]``           out   west    output delay 1.44 ns
``scen_tx_last``                 out   west    output delay 1.44 ns
``scen_tx_ready``                in    west    input delay 1.44 ns
``beam_out[223:0]``              out   east    output delay 0.5 ns
``scan_en``                      in    west    shift mode
``scan_in[3:0]``                 in    west    shift mode
``scan_out[3:0]``                out   west    shift mode
================================ ===== ======= =================================

``beam_out[28*b+13:28*b]`` is beam b's I and ``beam_out[28*b+27:28*b+14]`` its
Q. Beam 0 is at the north end of the east edge.

Partition ports
---------------

================================ ===== ======= ===============================
port                             dir   edge
================================ ===== ======= ===============================
``core_clk``, ``rst_n``          in    south   ``rst_n`` synchronous, low
``bc_start``                     in    south
``bc_residual[15:0]``            in    south
``bc_cmd_valid``                 in    south
``bc_cmd_sel``                   in    south
``bc_cmd_type[1:0]``             in    south
``bc_cmd_addr[7:0]``             in    south
``bc_cmd_data[31:0]``            in    south
``status[3:0]``                  out   south
``out_i[13:0]``, ``out_q[13:0]`` out   north
``scan_en``, ``scan_in[1:0]``    in    south
``scan_out[1:0]``                out   north
================================ ===== ======= ===============================

Every partition input and output is registered at the partition edge.

Link packets
------------

Both directions are 32-bit valid/ready streams on ``scen_clk``. A word moves
in a cycle with valid and ready both high; ``last`` marks the final word of a
packet. The host may hold ``scen_tx_ready`` low for any time. The first word
of a request is its header:

========= ===========================================
bits      field
========= ===========================================
31:24     opcode
23:16     beam (list write and commit)
15:8      tag, returned in the response
7:0       address (list address or register address)
========= ===========================================

======= ============== ====== ===========================================
opcode  name           words  payload
======= ============== ====== ===========================================
0x01    LIST_WRITE     3      entry[31:0], entry[63:32]
0x02    COMMIT         1
0x03    CONFIG_WRITE   2      data
0x04    CONFIG_READ    1
0x05    STATUS_READ    1
======= ============== ====== ===========================================

Every request gets exactly one response packet, in request order:

* A write or commit gets ``{0x80 | opcode, beam, tag, address}`` with last.
* A read gets the same header, then the register's value with last.
* An error gets ``{0xFF, code, tag, opcode}`` with last.

Error codes: 1 unknown opcode, 2 word count does not match the opcode,
3 beam or register address out of range, 4 response aborted by a core reset.
A packet with several faults gets the lowest code. A packet with error 1 or 2
is dropped up to its ``last`` and counted in ``ERROR_COUNT``; error 3 is not
counted. ``ERROR_COUNT`` counts such a packet in its place in command order,
so a ``STATUS_READ`` that follows it sees it counted. Reserved header bits
are ignored and echoed in the response as received.

Configuration registers
-----------------------

Read by CONFIG_READ, written by CONFIG_WRITE. Fields not listed read 0.

======== ============ ================================== =====================
address  name         fields                             reset
======== ============ ================================== =====================
0x00     GAP_MIN      [5:0], written values clamp to      8
                      8 to 32
0x01     CHIRP_MIN    [15:0], values below 64 store 64   256
0x02     LOOP_GAIN    GP [3:0], GF [12:8], GK [20:16]    GP 4, GF 10, GK 18
0x03     TRACK_CTRL   ALT [0]                            0
0x04     BEAM_ENABLE  [7:0], one bit per beam            0
0x05     OUTPUT_GAIN  [2:0], every beam                  0
0x06     SCRATCH      [31:0], no function                0
0x08-0F  BEAM_BIN     bin [4:0], step [12:8] of beam      0
                      (address - 8)
0x10     CLEAR        write only, reads 0:                —
                      [0] STEP_LIMIT, [1] ERROR_COUNT,
                      [2] IGNORED_COUNT, [3] partitions'
                      sticky status, [4] LOCK_LOST
                      (from release 1.6)
======== ============ ================================== =====================

Clamping applies to the field's bits: writing 0x40 to GAP_MIN gives 8, and
0x10005 to CHIRP_MIN gives 64. BEAM_ENABLE, OUTPUT_GAIN and BEAM_BIN are
forwarded to the partitions and take effect at the next chirp start. A
BEAM_ENABLE write sends one word to each partition in beam order; OUTPUT_GAIN
and CLEAR bit 3 send one word with every select high. A BEAM_BIN write sets the bin used by the next
chirp; reading returns the value written, not the advanced bin. Other
addresses answer error 3.

Status registers
----------------

Read by STATUS_READ.

======== ============== ==================================================
address  name           fields
======== ============== ==================================================
0x00     TRACKER        [0] LOCKED,
                        [1] ACQUIRING (the loop is in ACQUIRE),
                        [2] STEP_LIMIT, [3] chirp active,
                        [4] LOCK_LOST (from release 1.6)
0x01     BEAM_STATUS    status[3:0] of beam b in [4b+3:4b]
0x02     ERROR_COUNT    [15:0], saturating
0x03     IGNORED_COUNT  [15:0], saturating
0x04     F0_LOW         est0 f0[31:0]
0x05     F0_HIGH        est0 f0[47:32], sign-extended
0x06     K_LOW          est0 k[31:0]
0x07     K_HIGH         est0 k[47:32], sign-extended
0x08     CHIRP_LENGTH   length of the last chirp [15:0]
======== ============== ==================================================

``STEP_LIMIT`` and ``LOCK_LOST`` are sticky. ``LOCK_LOST`` (from release 1.6)
is set in the cycle after ``LOCKED`` falls other than by a core reset and
cleared by ``CLEAR`` bit 4; a loss in the cycle of the clear leaves it set,
and a core reset clears it. ``LOCKED`` falls only when the tracker returns to
ACQUIRE, 64 bad usable samples after a loss, counted across chirps. A loss in
a chirp's last 64 usable samples is therefore flagged in a later chirp, and
not at all if the next chirp pulls in again before 64 bad samples. A host
that finds the bit set should also discard the chirp before the one in which
it was set. Before release 1.6 a loss showed only as ``LOCKED`` low, which
lasted 113 to 160 samples in the bench's relock windows, so a host that
polled less often than about every 80 samples could miss it.

Where requests meet
-------------------

Commit against chirp start and seeding
   A commit that reaches a partition before its seed read of a chirp starts
   swaps at once, and that chirp uses the new list. One that arrives during
   the eight-cycle seed read swaps in the cycle after it, and that chirp uses
   the old list. A commit never swaps during a read, so no chirp mixes lists.
   In a chirp that reads no entry (a disabled beam), a commit swaps at once.

List write against a pending commit
   A list write or commit to a beam that follows a commit to that beam is
   executed only after the swap and the copy, so it lands in the new shadow.
   Commands to other beams and register accesses also wait, since commands
   execute in order.

Copy after a swap
   The copy reads the new active bank and writes the new shadow, yielding to
   seed reads. No list write reaches the shadow during the copy.

Configuration write against read
   Commands execute in arrival order, so a read that follows a write returns
   the written value, and one that precedes it the old value. This holds for
   CLEAR as well. The executor takes the next command only once the cleared
   bits and counts have reached the status registers, so a STATUS_READ that
   follows a CLEAR returns them cleared unless a new event has set them again.

Response against execution
   A command's response leaves once the command has been executed (its words
   sent to the partitions), after any hold.

Chirp start against register writes
   Tracker registers (GAP_MIN, CHIRP_MIN, LOOP_GAIN, TRACK_CTRL) act from the
   cycle after the write. Partition registers act at the next seeding. The
   order within a cycle of a write and a chirp start is free.

Each reset against traffic in both FIFOs
   See the link handshake in :doc:`specification`. After a scenario reset the
   host receives no response to a request sent before it, and every command
   that the core had already received is executed once; in releases 1.2
   and 1.3, not those received in the last 32 ``core_clk`` cycles of a
   handshake. From release 1.4 every complete command accepted since the
   last completed handshake is executed, since the ports open only once the
   core side is open. After a core reset the commands not yet executed are
   discarded; a response packet that had started ends with the abort word;
   no other old response is sent. In both cases ``scen_rx_ready`` stays low
   until the scenario side has released, from release 1.4 until the core
   side is open as well, and no command is executed twice. In release 1.4
   ``scen_tx_last`` is 0 while the port is closed and no word is offered.

Reset values
------------

When ``core_rst_n`` is low on the pins from cycle a, ``beam_out`` is 0 from
cycle a + 6 (two synchronizer stages, the partitions' reset register, their
input and output registers and the output stage) until the first echo after
the beams are programmed again. After a core reset the outputs are 0, all
beams are disabled, both list banks
are cleared (with BUSY set for 256 cycles), the estimates are 0 and the
tracker is in ACQUIRE and IDLE.
